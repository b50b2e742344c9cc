Renfrew-PDR integration notes
=============================

The block is handed to chip integration as one hard macro, ``pdr_top``, with
its eight tiles and sixteen SRAMs inside. The ports, registers and
behaviour are given in the interface document (Renfrew-PDR interface). This
page gives what the SoC must provide around the macro.

Views
-----

``make handoff`` writes the views below into ``build/handoff``. They are
taken from the routed top after its ECO stage and from the routed tile, and
they are written again when the top is routed again or when a script, a
constraint or a setting behind them changes.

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
merged in. The kit has no layout for its memories. ``fakeram_256x128`` and
``fakeram7_128x64`` are therefore empty cells in it, where the memories' own
layouts belong.

The abstract closes the whole outline to the chip's wires with an
obstruction on M1 to M9, which covers the keep-out as well. The signal pins
are on M4 at the west and east edges. The supply pins ``VDD`` and ``VSS`` are
the M8 and M9 straps alone.

``pdr_top.v`` instantiates ``pdr_tile`` eight times and the memories by
their kit names, and ``pdr_tile.v`` holds the routed tile. Tap, filler and
decap cells are left out of both. There is one SPEF for each level, because
the kit has a single set of extraction rules, which serves both corners. For
timing across the hierarchy, ``pdr_tile.spef`` is read once for each tile
instance (``read_spef -path u_tile0`` to ``u_tile7``).

Each timing view is written in a session of its own with only its corner
loaded, from the routed top with extracted parasitics and the functional
constraints. The scan enable is left free to keep the arcs of both modes in
the views. The views carry the macro's own insertion delay on ``clk`` and
``ahb_hclk``. They were written from constraints without the ports' driving
cells, so the SoC's own drivers are timed once. The inputs that the macro
does not read (``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]``) have no
arcs.

In the project the port budgets count from the mean clock arrival at the
registers. The sign-off's procedure ``at_mean_arrival`` finds the register
nearest that mean each time the constraints are read, and gives its clock
pin as the reference pin. The hand-off constraints name that pin directly
and read without the sign-off's procedures. It belongs to the register
nearest the mean at both corners on the routed top. With one corner loaded,
the procedure can choose another register. Note that OpenSTA passes no
rising clock edge through a clock gate whose test enable is held high, so
with the shift constraints it leaves the registers behind the clock gates
untimed. The project's flat timing therefore times the shift mode with
``scan_en`` free.

The pin order has one row for each signal port, with its edge, its layer and
the centre of its pin (``x_um``, ``y_um``) in microns from the lower left
corner of the die. Rows are sorted by edge in the order west, north, east,
south, and along each edge from south to north or from west to east. The
supply pins are given in the abstract only.

Clocks and resets
-----------------

``clk`` and ``ahb_hclk`` are asynchronous and enter on the west edge. The
core clock must come from the same source as the histogram stream, because
the stream's budgets count from the clock at the macro's port registers.
``rst_n`` may be asserted asynchronously. ``ahb_hresetn`` must be
deasserted synchronously to ``ahb_hclk``, as AHB-Lite requires.

Port budgets
------------

Outside the macro, a path may take 420 ps on the ``hist_*`` ports, 375 ps on
the ``res_*`` ports and 2.0 ns on the ``ahb_*`` ports, counted from the mean
clock arrival at the macro's port registers. Drivers are taken as
``BUFx4_ASAP7_75t_R`` and loads as 5 fF.

Power
-----

VDD and VSS are on M8 and M9 straps, fed from bumps at most 40 um apart.
The static drop inside the macro stays within 3% of the supply, shared as 2%
in the top's grid and 1% inside each tile. The feed points assumed for the
analysis are the straps under each bump, listed by the layout flow in
``build/pdr_top/bump_sources.txt`` and given to the sign-off in
``signoff/pdr_top.power.toml``.

Keep-out
--------

The stacked SPAD die's TSV field lies over a keep-out in the middle band,
west of centre, of 4% of the macro's area. It holds no cell and no shape on
M1 to M9, and the SoC must route nothing across it.

Scan
----

Nine chains run from ``scan_in[8:0]`` to ``scan_out[8:0]`` on the west edge.
Chains 0 to 7 are on ``clk`` and chain 8 is on ``ahb_hclk``. Each core chain
runs through a share of the top's core flip-flops and both chains of one
tile, with a lockup latch where it leaves the tile. ``scan_en`` is static in
each mode, and shift runs at 100 MHz on both clocks. The kit's scan
flip-flops have only an inverted output, so the data on ``scan_out``
is in true or inverted order as ``build/pdr_top/scan_chains.txt`` states for
each chain.
