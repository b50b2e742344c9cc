Renfrew-PDR integration notes
=============================

The block is handed to chip integration as one hard macro, ``pdr_top``, of
551.718 x 221.400 um with its eight tiles and sixteen SRAMs inside. Its
ports, registers and behaviour are given in the interface document
(Renfrew-PDR interface). This page gives what the chip must provide around
the macro and what it can expect from it.

Every measured figure below names the run that made it, as numbered in the
run table (Runs). Release 2.2 is commit b1fc693: its next patch's first pass
waits for the last result beat, and its shift constraints leave ``scan_en``
free. Every top was laid out again from that RTL (runs 74 and 75, signed
off in run 75) and its hand-off views were written and read back (run 76);
the tiles, the pins, the pin order and the outlines are release 2.1's.
Release 2.1 is commit 15deea5: run 68 built both speed
grades from a clean clone and signed off all four levels, and run 70 wrote
both grades' hand-off views from that build, read them back and found each
grade's abstract and pin order equal to release 2.0's byte for byte.
Release 2.1 changed only the top's clock tree inside the macro: the clock
pin, the ports and everything an integrator places against are release
2.0's, and what moves is in the figures (port registers' window, insertion
delay, power and drop in the speed grades' table). Release 2.0 is commit
2708f88: run 62 built both speed grades from a clean clone and signed off
all four levels, and run 63 wrote both grades' hand-off views from that
build and read them back (speed grades, below). Release 1.4.1 is commit 0073f28: run 51 built it from a
clean clone and signed off both levels, and run 52 wrote the hand-off views
from that build and read them back. Run 43 is the sign-off of release 1.3
(commit 873e1ce) and run 44 its hand-off; run 48 is the sign-off of release
1.4 (commit 3f8f013). Release 1.2 is commit 6419145, 1.1 is 7223930 and
1.0 is b49993b, and each release has its record in the run table (Runs). A
later sign-off replaces the figures row by row.

Release 1.4 added spare cells to both levels, and release 1.4.1 changed the
tile's ``ret_valid`` by a metal-only change of release 1.4's tile (spare
cells and metal-only changes, below). The ports, pins, outline, supply pins,
bumps and keep-out are release 1.3's, so nothing changes at the ports. The
tile's ``ret_valid`` is now 0 from the first clock edge of a reset; the
top's ports behave as before, and the top's four-state reset check passes
as it did.

Release 1.3 changed only the arrangement inside the middle band: where the
memories, their feeder channels and the fenced registers stand (Renfrew-PDR
specification, Floorplan). The outline, every port's place, layer and name,
the supply pins, the bumps and the keep-out's place are those of release
1.2, and the RTL and the tile are unchanged, so nothing changes at the ports.
What an integrator sees change is in the figures: the core clock's
insertion delay, which is shorter, and the fabric clock's, which is longer
(insertion delay), and the keep-out, which is now blocked on the bump layer
too.

Speed grades
------------

The macro comes in two speed grades, built from the same RTL: 1.067 GHz
(levels ``pdr_tile`` and ``pdr_top``) and 1.2 GHz (``pdr_tile_1200`` and
``pdr_top_1200``). They are drop-ins for each other. The outline, every
pin's place, layer and name, the pin order, the supply pins, the bumps,
the keep-out, the band's arrangement and the spare cells are the same, and
``make handoff-grades`` compares the two abstracts and pin-order files byte
for byte (run 63). The chip
picks a grade by its views, which ``make handoff`` writes into
``build/handoff`` for the 1.067 GHz grade and ``build/grade_1200/handoff``
for the 1.2 GHz grade, under the same file names. What differs is below.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.067 GHz
     - 1.2 GHz
   * - core clock period in ``func``
     - 937.5 ps
     - 833.3 ps
   * - histogram stream budget outside the macro
     - 420 ps
     - 373.3 ps
   * - result stream budget outside the macro
     - 375 ps
     - 333.3 ps
   * - AHB-Lite budgets, fabric clock, scan shift
     - 2.0 ns, 4.0 ns, 10 ns
     - the same
   * - core scan ports in ``func``
     - 234.4 ps
     - 208.3 ps
   * - port registers' window (5% of the period)
     - 46.9 ps; 23.4, 20.0 and 21.8 ps measured at SS, TT and FF (run 75)
     - 41.7 ps; 18.1, 16.7 and 17.3 ps measured (run 75)
   * - mean insertion delay of ``clk`` at SS, flat timing
     - 367.7 ps (run 74)
     - 343.6 ps (run 75)
   * - mean insertion delay of ``clk`` at FF, flat timing
     - 213.7 ps (run 74)
     - 205.1 ps (run 75)
   * - power on the workload, memories at their estimates
     - 99.64 mW (run 75)
     - 112.44 mW (run 75)
   * - static IR drop, top and tile
     - 1.19% and 0.29% (run 75)
     - 1.33% and 0.31% (run 75)
   * - timing views
     - ``pdr_top_slow.lib``, ``pdr_top_fast.lib`` of the grade
     - the same names, written at the grade's constraints

The tile inside each grade is laid out for its own period: the 1.067 GHz
grade's tile is release 1.4's with release 1.4.1's metal-only change, and
the 1.2 GHz grade's tile is synthesized at 833.3 ps with a faster clock tree.
The grades' netlists, parasitics and GDS therefore differ, and a metal-only
change made to one grade's tile applies to that grade alone. The figures
below the grade table are the 1.067 GHz grade's unless they say otherwise.

Compact derivative
------------------

A compact derivative of the 1.067 GHz macro, level ``pdr_top_compact``, is
laid out for a second SoC from the same RTL, tile and constraints. Its cell
name is ``pdr_top`` as well, and its views are written to a hand-off folder
of their own (``make OUTLINE=compact handoff``), so the two layouts never
share a folder. Its die is 458.568 x 221.400 um (101,527 um2, 2.07:1). The
west edge, its pins and the clock pin keep the 5:2 macro's coordinates. The
east edge stands 93.15 um further west, and its result pins keep their order
and their offsets along it (``make OUTLINE=compact handoff-edges``). Ports,
budgets, clocks, resets and scan are those of the 1.067 GHz macro, and the
TSV field of the SPAD die is the same 84.24 x 57.78 um field at the same
place. Release 2.2 signs it off with the two grades (run 75: setup +35.8
ps, hold +10.2 ps, port registers 12.0, 14.9 and 16.6 ps from the mean at
SS, TT and FF, mean insertion 366.2 ps at SS in the flat timing, 100.69 mW,
static IR drop 1.13%). Its metal-only stage passes its trial change, but two
of the stage's refusals are not shown on it (Release 2.2 record, failed or
unchecked).

Views
-----

``make handoff`` writes the views below into ``build/handoff``. They are
taken from the routed top after its ECO stage and from the routed tile, and
they are written again when the top is routed again or when a script, a
constraint or a setting behind them changes. The figures on this page that
come from the views were read from those written from run 43's routed top in
run 44, in which the hand-off check read them back without a fault (Hand-off
views read back).

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``pdr_top.gds``
   * - abstract
     - ``pdr_top.lef``
   * - netlist
     - ``pdr_top.v`` and ``pdr_tile.v``
   * - parasitics
     - ``pdr_top.spef`` and ``pdr_tile.spef``
   * - constraints
     - ``pdr_top_func.sdc`` and ``pdr_top_shift.sdc``, which source
       ``pdr_common.sdc``
   * - timing
     - ``pdr_top_slow.lib`` (SS, 0.63 V, 100 C) and ``pdr_top_fast.lib`` (FF)
   * - pin order
     - ``pdr_top_pins.csv``

The GDS holds the top with the tile's layout and the kit's standard cells
merged in. The kit has no layout for its memories, so ``fakeram_256x128``
and ``fakeram7_128x64`` are empty cells in it, where the memories' own
layouts belong.

The abstract closes the whole outline to the chip's wires with an
obstruction on M1 to M9, which covers the keep-out as well. ``pdr_top.v``
instantiates ``pdr_tile`` eight times and the memories by their kit names,
and ``pdr_tile.v`` holds the routed tile. Tap, filler and decap cells are
left out of both. There is one SPEF for each level, because the kit has a
single set of extraction rules for both corners. For timing across the
hierarchy, ``pdr_tile.spef`` is read once for each tile instance
(``read_spef -path u_tile0`` to ``u_tile7``).

Each timing view is written with only its own corner loaded, from the routed
top with extracted parasitics and the functional constraints. The scan enable
is left free, so that the views hold the arcs of both modes. The views were
written without the ports' driving cells, so the chip's own drivers are
timed once. The inputs that the macro does not read (``ahb_hburst``,
``ahb_hprot`` and ``ahb_htrans[0]``) have no arcs. The library comment of
both views begins with "Estimate" and names ``fakeram_256x128`` and
``fakeram7_128x64``, because the memories' Liberty has a typical corner only
(Open items and estimates).

The port budgets count from the mean clock arrival at the port registers. The
hand-off constraints name one register's clock pin as the reference of each
clock, the one nearest that mean at both corners on the routed top, and read
without the sign-off's own procedures.

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference pin of the port budgets
     - Run
   * - ``clk``
     - ``u_feeder1.hist_address_q[3]$_DFF_P_/CLK``
     - 40
   * - ``ahb_hclk``
     - ``u_ahb_regs.staged_penalty[0]$_DFFE_PP_/CLK``
     - 40

The shift constraints leave ``scan_en`` free: held high, it would let the
timer pass no rising clock edge through a clock gate and leave every
register behind one untimed. Free, it lets the shift mode time every
register, and the functional paths as well, at the 10 ns shift clock; the
check ``check-shift-clocks`` (Renfrew-PDR flow reference) asks for a hold
and a setup path into each register behind a clock gate.

Pins
----

Every signal pin but ``clk`` is a 0.192 x 0.024 um rectangle on M4 that
touches the west or the east edge of the die. ``clk`` is a 0.024 x 0.192 um
rectangle on M5 that touches the north edge in the 8 um channel between the
north tiles ``u_tile1`` and ``u_tile2``, on the die's centre line. The chip's
clock route must reach the north edge there. ``ahb_hclk`` is a west pin like
the other AHB-Lite ports. ``pdr_top_pins.csv`` has one row for each signal
port with its edge, its layer and the centre of its pin (``x_um``, ``y_um``)
in microns from the lower left corner of the die. Its rows run by edge in the
order west, north, east, south, and along each edge from south to north or
from west to east. The north edge holds ``clk`` alone and the south edge holds
no pin. Bus bits run upward from bit 0 unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, from south to north
     - y (um)
     - Pitch (um)
     - Run
   * - west
     - ``scan_en``
     - 1.020
     -
     - 40
   * - west
     - ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]`` and so on to
       ``scan_out[8]``
     - 3.276 to 41.628
     - 2.256
     - 40
   * - west
     - ``hist_tlast``, ``hist_tready``, ``hist_tvalid``, ``rst_n``
     - 43.692 to 45.228
     - 0.5
     - 40
   * - west
     - ``hist_tdata``, bit k beside bit k + 128: 0, 128, 1, 129 and so on to
       127, 255
     - 45.756 to 177.708
     - 0.5
     - 40
   * - west
     - ``ahb_hclk``, ``ahb_hresetn``, ``ahb_hsel``, ``ahb_hwrite``,
       ``ahb_hready``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hsize``,
       ``ahb_htrans``, ``ahb_haddr``, ``ahb_hwdata``, ``ahb_hrdata``,
       ``ahb_hreadyout``, ``ahb_hresp``
     - 179.772 to 220.380
     - 0.432
     - 40
   * - north
     - ``clk``
     - 221.304, at x = 275.868
     -
     - 40
   * - east
     - ``res_tdata[31:0]``, ``res_tvalid``, ``res_tready``, ``res_tlast``,
       ``res_tdata[63:32]``
     - 43.692 to 177.708
     - 2.0
     - 40

The supply pins are given in the abstract only (Power).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Uncertainty, setup and hold
     - Registers
   * - ``clk``
     - 937.5 ps (1.067 GHz)
     - 10 ns
     - 30 ps, 8 ps
     - tiles, banks, network, sequencer, streams, shadow configuration,
       chains 0 to 7
   * - ``ahb_hclk``
     - 4.0 ns (250 MHz)
     - 10 ns
     - 100 ps, 8 ps
     - AHB-Lite slave, staged configuration, patch count, chain 8

The two clocks are asynchronous and need no relation of phase. The fabric
clock has a lowest frequency, which the patch done handshake sets: from one
request to the next it takes at most eight fabric and eight core cycles (a
two-stage synchronizer and a register each way, and the phase of each
crossing), and the core holds one raised request and one more finished
patch, so every patch is counted while a handshake fits into the shortest
patch interval. At one pass a patch, with neither stream stalling, patches
end 17,448 - 15 x 1,024 = 2,088 core cycles apart, so every patch is counted
while 8 fabric periods + 8 core periods <= 2,088 core periods, that is with
a fabric clock of at least 4.11 MHz at 1.067 GHz and 4.62 MHz at 1.2 GHz
(derived from the RTL, not simulated). A slower or stopped fabric clock
loses counts: of the patches that end meanwhile, at most two are counted.
Every signal that crosses between them passes a two-stage
synchronizer (the apply and patch done handshakes and the status bits), or is
a staged configuration value that stays still while the synchronized apply
request is high. The constraints bound each crossing to one core period with
``set_max_delay`` and cut its hold check, and the hand-off constraints carry
these bounds, so the chip needs no exception of its own between the two
clocks.

``clk`` must come from the same source as the histogram stream and the
result sink, because the stream budgets count from the clock at the macro's
port registers.

Insertion delay
~~~~~~~~~~~~~~~

The core clock runs from its north pin down a trunk to the band's centre, and
twelve branches leave the trunk for the tiles, the top's registers and the
SRAMs, with their means balanced at SS and FF together (Renfrew-PDR
specification, Core clock tree). The figures below are the delay from the
clock pin to the clock pins of the registers. The flat timing figures are
taken over every register of both levels, midway between early and late
arrival, with the constraints' driver (``BUFx4_ASAP7_75t_R``) on the clock
port. The timing views give the same delay as the minimum and maximum clock
tree paths, from the pin itself, with the early and late derates, as a table
over the transition at the pin. The view figures below are at a 20 ps rising
transition. The flat timing figures are from run 43, and the view figures from
the views written in run 44.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Flat timing, first to last register (mean)
     - Timing view, minimum and maximum path
     - Run
   * - ``clk``
     - SS
     - 336.7 to 393.6 ps (366.6 ps), 29,649 registers
     - 297.6 ps, 376.4 ps
     - 43, 44
   * - ``clk``
     - FF
     - 191.3 to 245.7 ps (212.2 ps), 29,649 registers
     - 179.0 ps, 231.6 ps
     - 43, 44
   * - ``ahb_hclk``
     - SS
     - 164.7 to 170.9 ps (165.7 ps), 191 registers
     - 129.7 ps, 138.7 ps
     - 43, 44
   * - ``ahb_hclk``
     - FF
     - 94.5 to 101.7 ps (95.8 ps), 191 registers
     - 79.3 ps, 84.6 ps
     - 43, 44

The port registers of the core clock lie within 26.5 ps of the clock's mean
arrival at SS and 28.0 ps at FF, where the specification allows 5% of the
period (46.9 ps), in run 43.

The fabric clock's insertion delay nearly doubled in release 1.3 (88.0 to
165.7 ps at SS), because the fabric side of the configuration crossing now
stands with the shadow configuration in the centre's north strip, about
250 um from the west edge where ``ahb_hclk`` enters. Its port budgets
(2.0 ns) still hold at both corners (run 44).

Port budgets
------------

The budgets are the delay allowed outside the macro, counted from the mean
clock arrival at the macro's port registers, for inputs and outputs alike.
The minimum outside delay is 0 on every port. The constraints drive every
input from ``BUFx4_ASAP7_75t_R``, load every port with 5 fF and derate cells
and wires by 5% early and late.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``, max
     - ``shift``, max
   * - ``hist_tvalid``, ``hist_tlast``, ``hist_tdata``, ``hist_tready``
     - ``clk``
     - 420 ps
     - 2.5 ns
   * - ``res_tvalid``, ``res_tlast``, ``res_tdata``, ``res_tready``
     - ``clk``
     - 375 ps
     - 2.5 ns
   * - every ``ahb_`` port, ``ahb_hresetn`` included
     - ``ahb_hclk``
     - 2.0 ns
     - 2.5 ns
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 234.4 ps
     - 2.5 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ahb_hclk``
     - 1.0 ns
     - 2.5 ns
   * - ``rst_n``
     - asynchronous
     - 937.5 ps to its synchronizer, no hold check
     - 10 ns to its synchronizer, no hold check

In the shift mode every budget is a quarter of the 10 ns period. ``scan_en``
is held at 0 in the functional constraints, where its budget times no path,
and is free in the shift constraints, where its budget times its paths to
the scan inputs' selects and the clock gates.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Assertion and release
     - In the macro
   * - ``rst_n``, active low
     - ``clk``
     - asynchronous, at any time
     - a two-stage synchronizer, whose two flip-flops are the only ones with
       an asynchronous clear, then one registered stage for the stream port
       registers and one more for the logic and the tiles
   * - ``ahb_hresetn``, active low
     - ``ahb_hclk``
     - asserted at any time, released synchronously to ``ahb_hclk``; the
       release is timed as an ``ahb_`` input
     - no synchronizer; it resets the fabric registers at the next rising
       edge of ``ahb_hclk``

Every other flip-flop has a synchronous reset or none, so each clock must
run while its reset is low. The stream ports stop at least one cycle before
the logic behind them enters reset and restart only after it has left, so no
transfer is accepted while that logic is in reset. A reset of one domain
leaves the other domain running: the core keeps its configuration and
finishes its patch through a fabric reset, and the AHB-Lite slave answers
through a core reset. The interface document (Renfrew-PDR interface,
Resets) gives what each reset clears.

.. list-table::
   :header-rows: 1

   * - Output
     - During a core reset
     - During a fabric reset
   * - ``hist_tready``
     - 0 after the second rising edge of ``clk`` after ``rst_n`` falls; after
       the release it stays 0 until the core has copied a configuration
     - unchanged
   * - ``res_tvalid``
     - 0 after the second rising edge of ``clk`` after ``rst_n`` falls, until
       the logic has left reset
     - unchanged
   * - ``res_tlast``
     - 0 from the fourth rising edge of ``clk`` after ``rst_n`` falls until
       the next beat; like ``res_tdata``, to be ignored while ``res_tvalid``
       is 0
     - unchanged
   * - ``res_tdata``
     - no defined value, to be ignored while ``res_tvalid`` is 0
     - unchanged
   * - ``ahb_hreadyout``
     - unchanged
     - 1 from the first rising edge of ``ahb_hclk`` with ``ahb_hresetn`` low
   * - ``ahb_hresp``
     - unchanged
     - 0 from the same edge
   * - ``ahb_hrdata``
     - unchanged
     - 0 from the same edge
   * - ``scan_out``
     - the last flip-flop of each chain, with no function outside shift
     - the same

A four-state simulation of the RTL finds ``hist_tready``, ``res_tvalid``,
``res_tlast``, ``ahb_hreadyout`` and ``ahb_hresp`` known in every sample
after reset (run 43).

Scan
----

The macro has no test mode pin. ``scan_en`` selects the scan input of every
scan flip-flop and is the test enable of every clock gate, so while it is
high every gated clock runs. It is static in each mode: 0 in the functional
mode and 1 in the shift mode, in which both clock pins run at 100 MHz. The
shift constraints still leave it free, as Views gives.
Every flip-flop is in a chain except the two stages of the core reset
synchronizer. Each chain shifts its data out true on its ``scan_out``.

Core chain t (0 to 7) runs from ``scan_in[t]`` through a share of the top's
core flip-flops to tile t, through both chains of that tile (tile chain 0,
then chain 1), out of the tile through a lockup latch that is open while
``clk`` is low, and back through the rest of its share to ``scan_out[t]``.
The latch adds no shift cycle. Chain 8 holds the fabric flip-flops. The
layout flow stitches the chains by location after the first global
placement (``flow/pdr_top/chains.tcl``) and lists every chain position in
``build/pdr_top/scan_chains.txt``, which is not among the hand-off views.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Top flip-flops before the tile
     - Tile
     - Top flip-flops after the tile
     - Length (flip-flops and shift cycles)
     - Run
   * - 0
     - ``clk``
     - 423
     - ``u_tile0``, 1,428 + 1,429
     - 423
     - 3,703
     - 43
   * - 1
     - ``clk``
     - 423
     - ``u_tile1``, 1,428 + 1,429
     - 425
     - 3,705
     - 43
   * - 2
     - ``clk``
     - 423
     - ``u_tile2``, 1,428 + 1,429
     - 423
     - 3,703
     - 43
   * - 3
     - ``clk``
     - 424
     - ``u_tile3``, 1,428 + 1,429
     - 424
     - 3,705
     - 43
   * - 4
     - ``clk``
     - 423
     - ``u_tile4``, 1,428 + 1,429
     - 424
     - 3,704
     - 43
   * - 5
     - ``clk``
     - 423
     - ``u_tile5``, 1,428 + 1,429
     - 423
     - 3,703
     - 43
   * - 6
     - ``clk``
     - 424
     - ``u_tile6``, 1,428 + 1,429
     - 423
     - 3,704
     - 43
   * - 7
     - ``clk``
     - 423
     - ``u_tile7``, 1,428 + 1,429
     - 424
     - 3,704
     - 43
   * - 8
     - ``ahb_hclk``
     - 191
     -
     -
     - 191
     - 43

The tile's chain lengths come from its own layout (run 43). A shift
simulation of the routed netlists passes every chain of the top with the
lengths above and both chains of the tile (run 43).

Power
-----

``VDD`` and ``VSS`` are fed from bumps straight above the macro. Their pins
are the M9 straps and the ends of the M8 straps. Below them the grid has
rails on M1 and M2 and straps on M5, M8 and M9, and it reaches the memories'
M4 pins through M5 straps and the tiles' M6 pins through M7 straps.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Pin shapes
   * - ``VDD``
     - M9
     - vertical straps 2.4 um wide over the whole height of the die, centred
       at x = 2.159 + 10k um, each stopping 1 um short of the keep-out
   * - ``VSS``
     - M9
     - the same, centred at x = 7.159 + 10k um
   * - ``VDD``, ``VSS``
     - M8
     - ends of the horizontal straps (0.3 um, a pair every 10.8 um) on the
       west and east edges

Bumps
~~~~~

The IR analysis assumes the bumps below. ``flow/pdr_top/power.tcl`` places
them with the grid and writes their feed points, and the sign-off reads them
from ``signoff/pdr_top.power.toml``, a committed copy of the generated list
that ``make signoff`` compares with the build. The chip's bumps must stand
where these feed points assume, or the IR analysis must be run again with
the chip's own.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - pads
     - 12 um, on a 20 um lattice from (15.859, 10.700) um, the two rails
       alternating along rows and columns, so each rail's bumps stand 40 um
       apart along a row or a column
     - 43
   * - bumps
     - 141 on ``VDD`` and 141 on ``VSS``; none over the keep-out
     - 43
   * - feed points
     - three on the rail's M9 strap under each pad, on the pad's centre line
       and 4 um either side of it: 423 on each rail
     - 43

Static IR drop
~~~~~~~~~~~~~~

The specification allows a static drop of 3% per rail, shared as 2% in the
top's grid and 1% inside each tile. The two drops add at a tile's cells. The
analyses hold the feed points at the ideal supply, so the drop ahead of the
bumps is not included. Both figures rest on the memories' stated power and
are estimates (Open items and estimates).

.. list-table::
   :header-rows: 1

   * - Part
     - Share
     - Measured at TT (0.7 V), workload activity
     - Run
   * - top's grid, feed points to the cells, memory and tile pins
     - 2%
     - ``VDD`` 1.19% (8.33 mV) at a state memory, ``VSS`` 1.10%
       (7.68 mV) at a tile
     - 43
   * - inside each tile
     - 1%
     - ``VDD`` 0.27% (1.87 mV), ``VSS`` 0.28% (1.98 mV)
     - 43
   * - both, at a tile's cells
     - 3%
     - at most 1.46% on ``VDD`` and 1.38% on ``VSS``, the sums of the worst
       drops
     - 43

The layout flow's own drop estimate on the placed top is not a sign-off
figure (top IR record in the runs).

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

The figures are the sign-off's, on the testbench's sustained workload (three
back-to-back 16-pass patches) in the functional mode at TT, with extracted
parasitics and activity from a simulation without cell delays.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
     - Basis
     - Run
   * - eight tiles
     - 43.4
     - 5.429 mW a tile, the tile's own sign-off
     - 43
   * - sixteen memories
     - 49.0
     - Liberty power at the workload's activity, 13.03 mW, plus the stated
       3.0 mW a 256x128 macro and 1.5 mW a 128x64 macro, 36.0 mW
     - 43
   * - the top's own cells, clock tree included
     - 7.1
     -
     - 43
   * - total
     - 99.6
     -
     - 43

Spare cells and metal-only changes
----------------------------------

Both levels carry spare cells for fixes made in metal alone (Renfrew-PDR
specification, Spare cells and metal-only changes). Each group is a run of
15 cells in one row: a flip-flop on its group's clock, two NAND2, two NOR2,
an AND2, an OR2, an AO22, two inverters, a buffer, a delay cell, a high tie
and two low ties that hold the group's inputs. Their places stand in the
spares report of each build (``build/pdr_*/reports/spares.txt``).

.. list-table::
   :header-rows: 1

   * - Level
     - Groups and places
     - Cells
     - Run
   * - each tile
     - 16, on a 4 x 4 grid over the core
     - 240 (21.7 um2, 184 nW leakage at TT)
     - 48
   * - top
     - 18: sequencer 4, AHB-Lite slave 2 (fabric clock), stream input 2,
       network strips 2, feeder channels 4, result path 2, east band 2
     - 270 (24.4 um2, 207 nW)
     - 48

A metal-only change may redraw V1 to V9, M2 to M9 and the bump layer; every
layer below V1 is frozen. In the macro as delivered, a change of a tile
redraws only the tile's own metal, inside its outline, and leaves its
abstract, pins and the top's layout as they were. A change is ordered as a
list of connections (``flow/pdr_tile/changes``) and applied by ``make
pdr_tile-metal-eco`` to the routed base. The stage fails on any instance
added, removed, moved, resized or turned, on a difference in the frozen
layers of the GDS, on a netlist that the equivalence tool does not prove
equal to the changed RTL, on a gate with no free spare of its kind within
30 um in the tile (80 um at the top), on a routing violation and on negative
slack. The level is then signed off again with the base as frozen
reference, and the top with the changed tile's views. A used spare
flip-flop is outside the scan chains and has no reset of its own.

The top has the same stage (``make pdr_top-metal-eco``). Its equivalence
step ties the tiles' ``scan_in`` pins to 0 in its copy of the netlist, as
the RTL does, and compares every other pin of the tiles and memories
(Renfrew-PDR specification, Metal-only changes). The trial change
``tests/eco/top_inverter_pair.txt``, two inverters in series ahead of the
``res_tvalid`` output buffer, passes every check of the stage in both
grades, and ``make signoff`` runs it in both (run 65). ``make
pdr_top-eco-check-faults`` and ``make pdr_top-metal-eco-faults`` show each
check refusing a bad input at the top: a resized and a moved cell, an added
M1 rectangle, a stream without the cells' layouts, a change that inverts
``res_tvalid``, an inverter pair in the north-east corner with no spare
within 80 um, the trial change routed on M2 and M3 alone, two delay cells
and two inverters on the ``hist_tready`` path, and queries that find no
cell or more than one.

The names of the buffers at the ports and of most logic cells are given by
synthesis and by the router's repair, so they differ between the grades and
change whenever a level is laid out again. A change therefore finds such a
cell by a query on names that every build keeps, the ports and the
registers. A ``cell`` line takes the net of a port, a pin or a net and
finds the one cell that drives it or the one cell that it feeds, of a
master pattern where one is given, and ``@LABEL`` then stands for that
cell's name. The trial change finds the buffer as the driver of its port::

   cell valid_buffer driver port:res_tvalid master:BUF*
   gate first inv A=pin:@valid_buffer/A
   gate second inv A=gate:first
   load second @valid_buffer/A

The stage fails before it edits anything where a query matches no cell, for
example the driver of the input ``res_tready``, or more than one, for
example the load of the ``res_tvalid`` register's ``QN`` pin, which also
feeds the next register of its scan chain.

Release 1.4.1 is the first such change: the tile's ``ret_valid`` now clears
on the pin reset too, so that it is 0 from the first clock edge of a reset
(Renfrew-PDR specification, Tile). It took one AND2 spare 8.8 um from the
register. Nothing changes at the top's ports, pins, outline or layout: the
hand-off's abstract and pin-order file of release 1.4.1 (run 52) equal
release 1.3's (run 44) byte for byte. The top's GDS changes inside the
tiles only, the handed-off tile netlist and parasitics are the changed
tile's, and the timing views change by the one path in each tile.

Keep-out
--------

The stacked SPAD die's TSV field lies over a keep-out in the middle band,
west of the memory cluster and centred vertically in the band. The macro
holds no cell, row, grid shape or signal wire inside it, blocks it to
routing on every layer of the kit (M1 to M9 and the bump layer above them)
and places no bump over it. The chip must leave it free
on every layer, bumps included.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - corners
     - (50.004, 81.810) um and (134.244, 139.590) um
     - 43
   * - size
     - 84.240 x 57.780 um, 3.98% of the die
     - 43

Weaknesses
----------

Release 2.1 met its goals against release 2.0 only in part (Release 2.1
record, goals missed). The cells that the top's layout adds fell by 20.4% at
1.2 GHz and by 13.9% at 1.067 GHz, against a goal of 15% fewer. The top's
own power rose by 0.6% at 1.2 GHz and by 2.6% at 1.067 GHz, against a goal
of 5% less.

No check fails on the following weaknesses of release 2.1, which release
2.2 keeps:

- The flow's extraction reads long clock wires up to 5 ps earlier than the
  sign-off's, and up to 7.6 ps on a hold path (release 2.2's 1.067 GHz top:
  +13.0 ps in the flow, +5.4 ps in the sign-off). The port registers'
  balance to 0.6 of the window must cover that difference.
- The 1.067 GHz top of release 2.2 holds at FF with +5.4 ps in the sign-off
  and in the flat timing, 0.4 ps above the goal, on a scan link from the
  west strip into the stream input's gated registers (Release 2.2 record,
  failed or unchecked).
- The scan chains' ends can lie in any branch, and the port window holds
  them only because they are moved up their trees.
- A delay buffer is larger than half the port window, so a late clock fix
  at a port register may need a new layout.
- At 1.2 GHz, 102 of the tile's 2,820 register inputs cannot take an AND2
  spare from their nearest group and keep setup (11 at 1.067 GHz).
- A fix made by metal in one grade's tile applies to that grade alone.
- The 1.2 GHz tile fills 59.4% of the shared outline (58.0% at 1.067 GHz).
  Past 62%, the grade would need an outline of its own.
- A used spare flip-flop is outside the scan chains and has no reset of its
  own.
- The spares' ties have no load limit in the kit's Liberty.
- A change's gates are mapped one at a time.
- The DRC deck judges a random fifth of the top's windows in each draw.

The design holds 121,201 synthesized cells in all at 1.067 GHz and 125,749
at 1.2 GHz, eight tiles and the top's own cells (run 75).

Open items and estimates
------------------------

The figures on this page name their run. Those of runs 43 and 44 were
measured on release 1.3; release 1.4 moved the slack, insertion delay,
power and drop figures that its record lists, and kept the ports, outline
and keep-out. Release 1.4.1's top is release 1.4's layout.

Both levels give SIGNOFF PASS (run 43, commit ae0436c). The following rest
on estimates, stay open or were checked only in part:

- The kit's memories have typical-only Liberty views. Paths through them are
  timed at SS and FF on the typical view with a 10% derate, so their timing
  is an estimate. Their power is their Liberty power plus the stated figures
  above, so power and IR drop are estimates too. The GDS holds no memory
  layout, so no layout check covers them.
- The band target of no global-route overflow is open (``band_overflow`` in
  ``signoff/pending``): 63 tracks before repair and 63 after it in run 43,
  and 43/71 and 81/92 for two placements that differ only in the placer's
  seed, all on edges with free tracks, against 85/75, 134/125 and 698/556
  for release 1.2's floorplan. Detailed routing ends with no violation.
- The worst hold slack at FF is 10.0 ps in the sign-off (run 43). The layout
  flow repairs hold to 13 ps on its own extraction and once more after
  routing, because single endpoints read up to 7.2 ps worse in the sign-off
  than in the flow (hold correlation, run 21).
- The top holds 5,381 hold buffers (run 43). The stream inputs take about
  four and a half each (1,222 in all), because an input's hold is timed from
  the reference register's early arrival to the capturing register's late
  one (Renfrew-PDR specification, Core clock tree). Setup repair adds 4,417
  buffers and design repair for slew and capacitance 4,865 (run 43).
- The DRC deck judged a single draw of the die's windows in run 43,
  without a violation, and no further draw was run on this layout.
  The kit has no LVS deck, so the layout's metal and vias were traced to the
  cells' pins and no device was extracted.
- Most of the tile's registers (2,719 of 2,857 bits in run 38) stand behind
  clock gates that open in one step of each pixel (Renfrew-PDR
  specification, Tile clock gating). At the macro's ports this shows only as
  power.
- The equivalence tool gave no answer on the tile's RTL against release 1.1's
  (run 38), because the gated registers no longer load in every cycle and
  pair with none of release 1.1's, so that comparison is unproved. The locked
  testbench passes on both levels (run 38).
- Power leaves out glitches, because the activity comes from a simulation
  without cell delays.
- No test patterns were generated. The chains are checked by the shift
  simulation alone.
