Renfrew-PDR integration notes
=============================

The block is handed to chip integration as one hard macro, ``pdr_top``, with
its eight tiles and sixteen SRAMs inside. The ports, registers and
behaviour are given in the interface document (Renfrew-PDR interface). This
page gives what the SoC must provide around the macro.

Views
-----

The hand-off views listed below are planned and not yet built; ``make
handoff`` has no recipe for them so far.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``pdr_top.gds``, with the tile's and the kit's cells merged
   * - abstract
     - ``pdr_top.lef``
   * - netlist
     - ``pdr_top.v`` and ``pdr_tile.v``
   * - parasitics
     - ``pdr_top.spef`` and ``pdr_tile.spef``
   * - constraints
     - ``pdr_top_func.sdc``, ``pdr_top_shift.sdc``
   * - timing
     - ``pdr_top_slow.lib`` (SS, 0.63 V, 100 C) and ``pdr_top_fast.lib`` (FF),
       each written in a session of its own
   * - pin order
     - ``pdr_top_pins.csv``: port, edge, layer and position

The timing views carry the macro's own insertion delay on ``clk`` and
``ahb_hclk``. They were written from constraints without the ports' driving
cells, so the SoC's own drivers are timed once.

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
``build/pdr_top/bump_sources.txt``.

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
