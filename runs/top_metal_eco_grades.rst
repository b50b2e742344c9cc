The top's metal-only stage in both speed grades
===============================================

Until this run ``make signoff`` ran the top's metal-only stage and its
refusals for the 1.067 GHz grade alone. The trial change and three of its
fault cases named the top's output buffers (``output422`` on
``res_tvalid``, ``output416`` on ``res_tdata[63]``, ``output356`` on
``hist_tready``), which the router's repair numbers as it lays the top out.
In release 2.0's routed tops these three happen to carry the same names in
both grades, but the cells around them do not: the inverter ahead of the
``res_tvalid`` buffer is ``_22171_`` at 1.067 GHz and ``_22143_`` at
1.2 GHz, the register's inverted output feeds a NOR2 only at 1.067 GHz,
and each scan chain passes through different registers. A new clock tree
renumbers the repair's buffers as well.

The change format now has ``cell`` lines, which find one cell of the base
as the driver or the single load of the net of a port, a pin or a net,
optionally of a master pattern, and ``@LABEL`` names that cell in the
change (Renfrew-PDR specification, Metal-only changes). The trial change
and the fault cases find the buffers as the drivers of their ports, with
``master:BUF*``, and three new fault cases try queries that must fail.
``PDR_TOP_SIGNOFF_CHECKS`` now names the stage and its refusals in both
grades.

Run 65
------

The stage and its refusals ran at commit 9f3732e on release 2.0's routed
tops of both grades (run 62's build), with 4 threads and one run at a
time; nothing upstream of the stage was laid out again. Both grades placed
the two inverters on the same spares and passed every check:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.067 GHz
     - 1.2 GHz
   * - cell found
     - ``output422`` (BUFx4, RVT)
     - ``output422`` (BUFx4, RVT)
   * - spares and distance
     - ``spare_east_1_inv_2`` 32.8 um, ``spare_east_1_inv_1`` 16.6 um
     - ``spare_east_1_inv_2`` 31.7 um, ``spare_east_1_inv_1`` 17.0 um
   * - instances unchanged
     - 269,953
     - 278,264
   * - frozen layers, differing
     - 21, 0
     - 21, 0
   * - equivalence
     - equivalent
     - equivalent
   * - setup WNS at SS, base and stage
     - +73.7, +66.8 ps
     - +65.8, +61.3 ps
   * - hold WNS at FF, base and stage
     - +13.0, +13.0 ps
     - +13.1, +13.1 ps
   * - time of ``make pdr_top-metal-eco``
     - 176 s
     - 175 s
   * - time of ``make pdr_top-metal-eco-faults``
     - 101 s
     - 100 s

The base figures are those of the route's ECO stage (``6_eco.figures``),
the stage's those of ``7_metal_eco.figures``. Each refusal failed at its
own check in both grades::

    PASS eco-check-faults equiv_inverted_valid refused: equivalence of build/grade_1200/checks/pdr_top_metal_eco_faults/inverted_valid/7_metal_eco.v: not equivalent
    PASS eco-check-faults inverters_beyond_reach refused: ... the nearest, spare_east_1_inv_2, is 99.2 um away
    PASS eco-check-faults routing_layers_cut refused: ... detailed routing left violations, see ...
    PASS eco-check-faults delay_on_tready refused: ... the change misses timing: setup -83.4 ps, hold 13.1 ps
    PASS eco-check-faults query_no_driver refused: ... cell ready_buffer, driver of port:res_tready of master BUF* on net res_tready, matches no cell
    PASS eco-check-faults query_no_port refused: ... cell valid_buffer, driver of port:res_valid of master BUF*: no port res_valid
    PASS eco-check-faults query_two_loads refused: ... cell valid_load, load of pin:u_result_egress.res_tvalid$_DFFE_PP_/QN on net _06861_, matches 2 cells: ...

At 1.067 GHz the nearest spare of the corner case was 97.5 um away, the
delay cells missed setup by 70.5 ps, and the register's output fed 3
cells. The tile's release 1.4.1 change, read by the new format, gave the
same netlist, DEF and figures as release 2.0's tile.

A first 1.067 GHz run read the top's synthesis stages through symbolic
links. The equivalence step copied the links and appended the boxes'
declarations through them, and it ended with no answer (exit 2, no
relation between the registers found). With the stages copied as files
it proved the netlist equal in 4 s.

Not run
-------

``make signoff`` as a whole was not run, nor ``make
pdr_top-eco-check-faults``. The sign-off of a changed top was not run in
either grade.
