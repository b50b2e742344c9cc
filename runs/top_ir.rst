Top static IR drop: flow estimate 2.47%, sign-off 1.54%
=======================================================

Two figures exist for the top's static drop. The layout flow's estimate on
the placed top (``flow/pdr_top/ir.tcl``, report
``build/pdr_top/reports/ir.txt``) reads 2.47% on ``VDD`` and 1.79% on
``VSS``. The sign-off's ``ir`` check on the routed top of run 14 reads 1.53%
and 1.54% (``build/signoff/pdr_top/ir``). Run 18 ran the flow's script again
on a copy of run 14's placement, outside the repository, with the scripts of
commit 148856d, and got the same two figures and the same voltage file as
the report, which had been written on run 13's placement. It then ran two
trials on copies of the script, and one more copy that only printed the
powers that the script sets.

The sign-off's figure stands. It is the specification's check, it reads the
routed database with the workload's power and the tile's own, and its worst
points are the tiles' supply pins. The flow's worst points are local drops on
the M1 rails of a few clock gates, whose gated clocks it counts as running in
every cycle, and at the tiles' pins it reads half the sign-off's drop. It is
therefore neither the block's drop nor a bound on it, and it stays a check
of the grid at placement. The script's lines, and the sign-off's items from
its ``report.json``:

.. code-block:: text

   VDD worst drop 15.53 mV, 2.47% of 0.63 V, from 423 feed points
   VSS worst drop 11.26 mV, 1.79% of 0.63 V, from 423 feed points

   drop/VDD: 1.5269 % (at most 2), 10.7 mV at u_tile6 (323.094, 22.053)
   drop/VSS: 1.5386 % (at most 2), 10.8 mV at u_tile4 (135.378, 22.437)
   total: 117.9 mW on the run test=workload, mode func, corner TT

What each counts
----------------

The flow's powers are those that ``ir.tcl`` sets with
``set_pdnsim_inst_power`` and that the timer gives the other cells, as a
copy of its first steps printed them. The sign-off's are those of its
``power`` check (``build/signoff/pdr_top/power/instances.tsv``), with each
tile's own figure and the stated memory powers added.

.. list-table::
   :header-rows: 1

   * - Input
     - Flow estimate
     - Sign-off
   * - database
     - placed top (``3_place``), before the clock tree, hold buffers and
       routing
     - routed top after the ECO stage (the final DEF)
   * - corner and supply
     - SS libraries, 0.63 V, wires estimated from placement
     - TT libraries, 0.7 V, extracted TT parasitics
   * - activity
     - 10% on every signal net and input; every clock net, gated ones
       included, at the clock's rate
     - the workload on the final netlist, 146,809 pins annotated (100%)
   * - memories
     - a quarter of their own Liberty power plus the stated 3.0 and 1.5 mW:
       3.75 and 2.25 mW each, 48.1 mW
     - their own Liberty power at the workload's activity plus the same
       stated figures: 3.84 and 2.32 mW each, 49.2 mW
   * - tiles
     - 10 mW each, 80.0 mW
     - 7.498 mW each, from the tile's run 7, 60.0 mW
   * - the top's own cells
     - 14.5 mW, 1.4 mW of it in clock gates
     - 8.7 mW
   * - total, current
     - 142.6 mW, 226 mA
     - 117.9 mW, 168 mA
   * - feed points
     - the 423 points a rail of ``build/pdr_top/bump_sources.txt``, each a
       1 um source at its x and y
     - the 423 points a rail of ``power.sources`` in
       ``signoff/pdr_top.power.toml``, on M9
   * - resistances
     - the slow corner's ``set_layer_rc`` values: the platform's
       ``setRC.tcl`` for M1 to M7 and V1 to V8, ``rc.tcl`` for M8
       (8.4e-3 kOhm/um) and M9 (8.9e-3 kOhm/um)
     - the kit's own per square, whatever ``set_layer_rc`` says: M1 1.268,
       M2 0.832, M3 0.654, M4 0.487, M5 0.463, M6 0.380, M7 to M9 0.401
       Ohm/sq; V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8 and V9
       6.3 Ohm
   * - solver
     - the router's ``analyze_power_grid``
     - OpenROAD's ``analyze_power_grid``
   * - percentage of
     - 0.63 V
     - 0.7 V

Both read the same grid, built by ``flow/pdr_top/power.tcl``, and the same
feed points, which that script writes to the build and which
``signoff/pdr_top.power.toml`` copies. The resistances agree on M1 to M7 and
on the vias, where the sign-off's value per square is the platform's value
per length times the layer's minimum width (M1: 70.4 Ohm/um x 0.018 um =
1.268 Ohm/sq). They differ on M8 and M9, which the platform leaves out:
``rc.tcl`` gives 0.336 and 0.356 Ohm/sq at the 0.04 um minimum width, against
the sign-off's 0.401.

Results
-------

.. list-table::
   :header-rows: 1

   * - Analysis
     - Run
     - ``VDD``
     - ``VSS``
     - Worst place
     - Worst at a tile's supply pin, ``VDD`` and ``VSS``
   * - flow estimate, placed top
     - 13; 18 on run 14's placement
     - 15.53 mV, 2.47%
     - 11.26 mV, 1.79%
     - network clock gates at the band centre, (280.0, 134.7) um
     - 5.4 mV, 5.6 mV
   * - trial: M8 and M9 at 0.401 Ohm/sq (1.0025e-2 kOhm/um)
     - 18
     - 15.70 mV, 2.49%
     - 11.42 mV, 1.81%
     - the same
     - 5.9 mV, 6.1 mV
   * - trial: the script on the routed top (``6_eco``)
     - 18
     - 18.17 mV, 2.88%
     - 25.37 mV, 4.03%
     - buffers of gated clock branches in the band, x 342 to 349 um, y 154 um
     - 5.5 mV, 5.6 mV
   * - sign-off, routed top
     - 14
     - 10.7 mV, 1.53%
     - 10.8 mV, 1.54%
     - supply pins of ``u_tile6`` and ``u_tile4``
     - 10.7 mV, 10.8 mV

The flow's 10% activity applies to signal nets only, and the timer keeps
every clock net at the clock's rate, the output of a clock gate included
(2.13e9 transitions a second on the network gate's ``GCLK`` against 1.07e8 on
its enable). Before the clock tree each gate drives its registers directly,
so the gate of network slice 0 (``u_rotator.gen_network[0].u_network_gate``),
with 194 clock pins, draws 37.8 uW in the
estimate against 1.19 uW in the sign-off. The eight network gates stand
together in the centre row, and the drop on their M1 rail is the estimate's
worst. It is local: 19 of the 42,615 ``VDD`` pins and 11 ``VSS`` pins are
over 10 mV. ``ir.tcl`` takes a quarter of the memories' own power for their
gated clocks, but no such share for the registers' gated clocks. On the
routed top the same count falls on the buffers of the gated branches
(``clkbuf_leaf_3__09121_``, 0.2 uW in the sign-off) and gives 4.03% on
``VSS``. The sign-off's workload keeps a branch still while its gate is
closed, and it reads about 2.0 mV at the band centre.

At the tiles the flow counts 10 mW a tile, the figure assumed before the
tile's own run, against 7.498 mW. With 1.5 times the current (15.9 mA a tile
against 10.7 mA) it still reads half the sign-off's drop at the tiles' supply
pins. The M8 and M9 resistances account for 0.5 mV of that (first trial).
Neither report shows the rest, which lies between two solvers on the same
grid and feed points.

The percentages also rest on different supplies: the sign-off's 10.8 mV is
1.54% of 0.7 V and would be 1.71% of 0.63 V.

Not changed or not checked
--------------------------

``ir.tcl`` was not changed. Its activity and tile power are still the
placeholders that its comment names for the time before the workload's
activity and the tile's own run. The current density of the grid is judged
by neither analysis. The sign-off writes the current of each segment to
``ir/VDD.current.csv`` and ``ir/VSS.current.csv``, and no check reads them.
The drop ahead of the feed points is outside both, and the drop inside the
tiles is the tile's own figure (0.31% in run 7). The cause of the difference
at the tiles' pins was not found.
