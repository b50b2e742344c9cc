Top layout
==========

Runs 5 to 14 took the top from a rebuild that stopped at placement to a
routed, extracted database with its GDS. All ran at 8 threads, except run 5
(6 threads) and the trials 9 and 11, which ran in a copy of the build folder.
Figures marked "flow" are the router's own timing; from run 13 on it times the
routed repair on extracted wires, and before that it timed it on estimates,
which the sign-off of runs 6 and 10 showed to be up to 68 ps optimistic.

Stage checks
------------

The rebuild at commit 6367afd stopped at placement:

.. code-block:: text

   Warning: There is 1 input port missing set_input_delay.
     rst_n
   Error: place.tcl the constraints leave gaps

The core reset is asynchronous and bounded by a maximum delay into its
synchronizer, which is how the sign-off wants an asynchronous input, so the
stage check now lists each gap by name and accepts the inputs that the flow
names as asynchronous. Once clocks were propagated, the timer also listed
the unread AHB-Lite inputs (``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]``)
as unconstrained endpoints; inputs without a load are now passed. Both
failures are the check's own bad inputs, seen to stop the stage.

The GDS merge then stopped with "cells without layout: fakeram7_128x64
fakeram_256x128 pdr_tile": the tile's LEF and GDS were given by relative
paths, which KLayout takes from the DEF's folder, and the kit has no layout of
its memories. Paths are now absolute, every cell takes its layout from GDS
only, and the memories stay as abstracts, which the sign-off reads as black
boxes with LEF pins.

First whole sign-off (run 6)
----------------------------

.. code-block:: text

   FAIL  structure    fail latch: 8 latches not listed; fail unread_input: 8 unread inputs
   FAIL  electrical   fail port_buffers: 34 ports meet logic with no buffer or pad between
   FAIL  slack        fail hold/func/SS: -0.001205 ns, scan_in[5] to u_hist_ingress.pixel_q[7]/SI
   FAIL  equiv        fail macros: 16 of 4104 macro inputs differ: u_tile7/scan_in[0] ...
   FAIL  drc          fail rule/M7.W.2: 96; fail rule/V6.S.1-2-3: 1395
   FAIL  levels       fail pdr_tile: no run of its own has judged this GDS

The lockup latches and the unread inputs are listed with their reasons, and
the tiles' scan inputs are held at 0 in the comparison, as the synthesized
netlist ties them. Every port now gets a buffer, as the tile's do. The DRC
markers all lay over the tiles: the grid joined their M6 supply pins to the
M9 straps by via stacks whose M7 pads were 2.4 um wide (the deck allows
0.64 um) and whose V6 cuts stood too close. The tiles now have 0.544 um M7
straps every 10.8 um, joined to M6 and to the M8 mesh with a 78 nm cut pitch;
run 10's sign-off found no DRC marker in the 258 of 1,288 windows that it
drew. The tile's own sign-off (run 7) answered ``levels``.

Band congestion
---------------

The global router reports edges over the capacity left after its 25%
reduction, with free tracks on every one of them, and detailed routing has
ended with no violation in every run. The overflow lies along the memory
columns at x = 320 to 345 um and 200 to 220 um, where the wires between the
centre and the east channels cross the histogram banks on M6, and at the
keep-out's east edge. Cells placed in the 3 um gaps between the columns
reached their memory's pins only across the memory, so run 9 took the rows out
of those gaps, and run 10 out of the 4 um gap beside the keep-out too.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow before repair
     - After repair
   * - 5
     - rebuild
     - 476
     - 383
   * - 8
     - port buffers
     - 325
     - 303
   * - 9
     - no rows between the memory columns
     - 215
     - 269
   * - 10
     - and none beside the keep-out
     - 79
     - 282
   * - 11
     - chains ordered by clock gate (trial)
     - 466
     - 439
   * - 13
     - port register balancing, gate sizes
     - 131
     - 337

The repairs on global routes add most of the overflow: hold buffering alone
put about 11,000 buffers into the top (11,249 in run 13), against 20,195
cells of logic. Most hold buffers sit on scan shift paths between registers
of different clock-gate branches, and on the stream inputs. Run 11 ordered
each chain by clock gate; it saved 1,800 hold buffers, but the longer chains
raised the overflow to 439, so it was not kept. The band target (no overflow
at global route) stays open with run 10's 79 tracks before repair as the
best figure.

Clock tree and port registers
-----------------------------

Run 10's sign-off found the port registers 52 ps apart from their mean
(limit 5% of the period, 46.9 ps) and 92 register clock pins over the 60 ps
slew limit at the typical corner, all in the ingress registers behind one
clock gate:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.052172 ns (at most 0.046875),
        u_result_egress.res_tdata[3]/CLK at 0.5174, mean 0.5696; 14 of 339 port registers over
   fail slew/func/TT: 63.832 ps (at most 60), u_hist_ingress.beat_data_q[191]/CLK

The tree builder balances the gated branches against the free ones only
coarsely, and the smallest clock gate took 94 ps with 123 ps of slew at the
ingress. Run 13 puts every clock gate at the x3 size before the tree is
built, bounds the slew at the registers to 100 ps, and after the tree gives
each port register that comes more than 20 ps early a clock buffer, one leaf
net at a time. The tree builder reported latencies of 439.4 to 660.1 ps, a
skew of 220.8 ps and at most 79.2 ps of slew at a register. The port
registers before and after the balance:

.. code-block:: text

   port registers: 322, mean arrival 611.4, 64 early by over 20.0
   port registers: 322, mean arrival 616.2, 0 early by over 20.0

The builder's latency range includes the tiles' clock pins, which it reaches
early by the tiles' own insertion delay; the registers of both levels are
measured by the flat timing script.

Margins
-------

Run 6's and run 10's sign-offs found input hold misses of 1 and 12 ps on the
scan inputs, where the flow read 10 ps or more. The sign-off picks the
reference register of the port budgets with one corner loaded, and the flow
with two, so the flow now repairs input hold against budgets 30 ps earlier.
The routed repair keeps 15% of the slew limit and 10 ps of setup in hand.

Run 13's first sign-off found a band net 52 ps late with 0.47 ns of slew,
where the flow read +16 ps: the router's extraction reaches the timer only
through a SPEF or when run for timing, so the routed repair and the hand-off
views had been timed on estimates. Both now take the extraction. The tile's
flow has the same gap, in its routed repair and in the timing views that the
top reads; the tile's sign-off passes, and flat timing checks the views
against the tile's own netlist and parasitics, so it was left as it is.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 10
     - Run 13
   * - placed cells
     - 44,285
     - 43,004
     - 44,195
   * - setup slack, SS (ps)
     - +54.2 flow
     - -0.04 sign-off
     - see the top's sign-off record
   * - hold slack (ps)
     - +10.7 FF flow
     - -12.4 SS sign-off
     - see the top's sign-off record
   * - router violations
     - 0
     - 0
     - 0

The static drop estimate on the placed top (OpenROAD, from the placement's
own power, not the sign-off's) reads 2.47% on VDD and 1.79% on VSS in run
13. The sign-off's IR check, with the workload's power and the stated
memory powers, is in the top's sign-off record.

Supply pins and chain record
----------------------------

The project's layout and scan checks on run 13's build failed twice. The
top's supply pins lay on M1, M2 and M7 as well as M8 and M9, because the core
fills the die and the grid makes a pin of every shape that ends on its edge:

.. code-block:: text

   FAIL pdr_top supply_layers pins on M1,M2,M7,M8,M9, grid on M1,...,M9, pins on M8-M9 with straps on both

and the flow wrote the tiles and lockup latches into the chain record as
numbered positions, which the checks count as flip-flops (recorded 3,706
against 3,704 traced). Run 14 keeps only the M8 and M9 shapes as pins and
writes the record as the checks read it. Placement, routing and timing came
out the same as run 13's, and every layout, scan and four-state check
passes.
