Hand-off views read back
========================

``make handoff-check`` reads the top's hand-off views as the chip will read
them and fails on any disagreement between them. The router reads the kit's
technology LEF, the abstract, one Liberty view and the constraints of both
modes, in one session for each corner and without the flow's databases. The
constraints are read in a plain Tcl interpreter that knows only the
constraint commands, so an unknown command or option stops the check. A
script then compares what was read with the netlist, the pin order, both
Liberty views as text and the GDS. A missing view, a line that is not
understood or a warning from the router fails the check. The views are read
from ``build/handoff``, or from another folder given as ``HANDOFF_VIEWS``,
and are not written again first.

.. code-block:: text

   make handoff-check THREADS=4
   make handoff-check THREADS=4 HANDOFF_VIEWS=build/handoff_check/views

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - ``handoff_read``
     - all twelve views exist, and the abstract, the SS and FF Liberty and
       the func and shift constraints read with no error or warning
   * - ``handoff_ports``
     - the abstract's signal pins, the pins of both Liberty views (as the
       router read them and as text), the ports of the netlist's top module
       and the rows of the pin order are the same names, with the same
       direction where the view gives one, and the macro, cell, module and
       GDS top cell share one name
   * - ``handoff_supply_pins``
     - the abstract's power and ground pins are the Liberty views' supply
       pins
   * - ``handoff_pin_order``
     - every row's port has one pin shape in the abstract, on the row's
       layer, touching the row's edge of the outline only, with its centre
       within 0.0005 um of the row's, and the rows run west, north, east,
       south and along each edge from south to north or west to east
   * - ``handoff_budgets``
     - for each clock and corner, one clock arrival at the port registers
       within the view's insertion delay meets the budget of every
       ``hist_``, ``res_`` and ``ahb_`` port (below)
   * - ``handoff_outline``
     - the abstract is a BLOCK whose size equals the GDS die area, which
       lies at the origin
   * - ``handoff_keepout``
     - the abstract's obstructions close every metal routing layer of the
       technology (M1 to M9) over the keep-out, found in the GDS as the
       largest part of the die area without a cell or a metal shape, which
       must be 3.6% to 4.4% of the die
   * - ``handoff_estimate``
     - the library comment of both Liberty views begins with "Estimate" and
       names each memory (``fakeram_256x128``, ``fakeram7_128x64``), and the
       netlist instantiates them

The port budgets count from the clock arrival L at the port registers. The
hand-off constraints name the register whose arrival they count from, which
is one of the macro's registers, so L lies within the insertion delay that
each Liberty view carries on the clock port (``min_clock_tree_path`` to
``max_clock_tree_path``, rising). With the clock's period T and setup and
hold uncertainty Us and Uh from the func constraints, and a port's maximum
and minimum delay Dmax and Dmin, each port bounds L:

.. code-block:: text

   input    L <= T - Dmax - Us - S        L >= H + Uh - Dmin
   output   L >= Qlate - (T - Dmax - Us)  L <= Qearly + Dmin - Uh

S and H are the port's largest setup and hold over rising and falling data
and over every data transition of the table. Qlate is the largest late
clock-to-output at the Liberty pin capacitance plus the constraints' load of
5 fF, and Qearly the smallest early clock-to-output at the table's smallest
load. The views agree when the bounds of all the clock's ports leave a
non-empty range of L inside the insertion delay, at every clock transition
point of the tables. The check prints the narrowest range. The uncertainty
is added to the macro's side of each bound; should the Liberty arcs already
hold it, the check is stricter by that amount. An input without arcs passes
only when the netlist's top module uses it nowhere.

Run
---

Run 23 read the views that ``make handoff`` wrote from run 21's routed top
(commit 3d810c2, ``6_eco``), with both Liberty views marked as estimates in
their library comment, because the memories' Liberty has a typical corner
only. The check took 22 s at 4 threads.

.. code-block:: text

   PASS pdr_top handoff_ports 442 signal ports (332 in, 110 out) agree by name and
        direction in the abstract, the netlist, the pin order and the SS and FF
        Liberty, cell pdr_top in each
   PASS pdr_top handoff_supply_pins VDD POWER, VSS GROUND in the abstract and both
        Liberty views
   PASS pdr_top handoff_pin_order 442 rows match the abstract's pin shapes in edge,
        layer and centre (within 0.0005 um); west 375, north 0, east 67, south 0
   PASS pdr_top handoff_budgets clk SS: the budgets of 326 ports hold for a reference
        arrival from 521.7 (hist_tdata[76] hold 513.7) to 740.8 (res_tready setup
        -208.2) ps, the view's insertion delay is 529.8 to 675.7 ps, so 529.8 to
        675.7 ps meets every budget (narrowest at a clock transition of 305.041 ps)
   PASS pdr_top handoff_outline abstract BLOCK 552.312 x 221.940 um, GDS die area
        552.312 x 221.940 um at 0.000 0.000
   RECORD pdr_top handoff_outline obstructions or pins reach 0.023 um outside the
        abstract's outline
   PASS pdr_top handoff_keepout closed on M1 to M9 over the keep-out 49.888 81.022
        134.640 140.224 (4.04% of the die, 3.6% to 4.4%), the largest area of the
        GDS without cells or metal
   PASS pdr_top handoff_estimate SS and FF views marked as estimates and name the
        typical-only memories (8 fakeram_256x128, 8 fakeram7_128x64 in the netlist)

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Ports
     - L allowed by the ports (ps)
     - Insertion delay (ps)
     - L meeting every budget (ps)
   * - ``clk`` SS
     - 326
     - 521.7 to 740.8
     - 529.8 to 675.7
     - 529.8 to 675.7
   * - ``ahb_hclk`` SS
     - 94
     - 116.9 to 290.6
     - 143.9 to 154.6
     - 143.9 to 154.6
   * - ``clk`` FF
     - 326
     - 305.5 to 411.3
     - 304.7 to 392.2
     - 305.5 to 392.2
   * - ``ahb_hclk`` FF
     - 94
     - 74.7 to 150.4
     - 80.9 to 89.0
     - 80.9 to 89.0

Each row is taken at the clock transition where the range is narrowest. The
eight AHB-Lite inputs that the macro does not read (``ahb_hburst``,
``ahb_hprot`` and ``ahb_htrans[0]``) have no arcs and are used nowhere in the
netlist.
The keep-out found in the GDS encloses the floorplan's keep-out (50.004
82.080 134.568 139.860 in the layout check) by up to 1.06 um, where the
rows stop short of it.

The ``RECORD`` line is a property of the layout, which the check notes and
does not fail on. Shapes on M5 reach 0.023 um below and above the die area in
the GDS, the abstract's obstructions follow the GDS, and the supply pins on
M9 reach 0.009 um past the outline.

Failing inputs
--------------

The check was run on the views of commit 315c0c2 in scratch folders that link the marked views and replace
one of them. With ``res_tvalid`` renamed in a copy of the abstract:

.. code-block:: text

   FAIL pdr_top handoff_ports netlist lacks the abstract's res_valid; netlist has
        res_tvalid, which the abstract lacks; pin order lacks the abstract's res_valid;
        ... FF Liberty as read has res_tvalid, which the abstract lacks
   FAIL pdr_top handoff_pin_order 1 faults: res_tvalid has 0 shapes in the abstract

With 300 ps added to the first row of the rising setup table of
``hist_tvalid`` in a copy of the SS view:

.. code-block:: text

   FAIL pdr_top handoff_budgets clk SS: the budgets of 326 ports hold for a reference
        arrival from 352.3 (hist_tdata[7] hold 344.3) to 368.6 (hist_tvalid setup
        118.9) ps, the view's insertion delay is 456.6 to 649.6 ps, and no arrival
        meets every budget (narrowest at a clock transition of 0 ps)

Without the pin order, and with a line added inside a table of the FF view:

.. code-block:: text

   FAIL pdr_top handoff_read build/handoff_check/bad_missing/pdr_top_pins.csv is missing
   FAIL pdr_top handoff_read build/handoff_check/bad_parse/pdr_top_fast.lib:5002:
        expected a value or ',' in an argument list, found '='

The router read the FF view with the added line without a warning, and the
text reader of the check stopped on it. On the views of commit 315c0c2,
written before the marking, the check failed on the marking only:

.. code-block:: text

   FAIL pdr_top handoff_estimate SS comment is ''; FF comment is ''

Not checked
-----------

The check compares the views with each other and times nothing again. The
mean arrival at the port registers is not in the views, so the check shows
that one arrival within the insertion delay meets every budget and not that
the sign-off's reference does. The budgets of the scan ports, ``scan_en`` and
``rst_n`` and the shift mode's budgets are not compared with the Liberty
views, and the shift constraints are only read. The tile's netlist and both
SPEF files are checked to exist, and neither the SPEF nor the GDS is compared
with the netlist. The check does not read the kit's memory Liberty to see that
it has one corner, and it does not check that the views are up to date with
the routed top. Pin sides against the specification's floorplan are left to
the layout check.
