Release 1.4: spare cells in both levels
=======================================

Release 1.3 signed off both levels without a spare cell, so a fix found
after the base layers were frozen would have needed a new placement, new
closure and a full mask set. Release 1.4 keeps release 1.3's RTL, outline,
ports, keep-out and band arrangement and adds spare cells to both levels
(Renfrew-PDR specification, Spare cells and metal-only changes), with a
metal-only ECO stage that maps a written change onto them. The plan was
reviewed before it was built (design review, spare cells and metal-only
changes). Run 48 is the build on which both levels were signed off, made at
commit 8c3f1e2, whose RTL and layout scripts are those of release 1.4;
figures are the sign-off's unless a line names the flow, flat timing, the
layout check or the cell report (``make pdr_top-cells``).

Spares
------

The tile holds sixteen groups of 15 cells on a 4 x 4 grid, the top eighteen
at its sequencer, AHB-Lite slave, stream input, network strips, feeder
channels, result path and east band. The tables under ``runs/spares`` are
written by ``scripts/spare_report.py`` from run 48's sign-off power (TT):

.. list-table::
   :header-rows: 1

   * - Level
     - Spare cells
     - Share of placed cells
     - Area
     - Share of cell area
     - Leakage
     - Power
   * - tile
     - 240
     - 1.56% of 15,364
     - 21.7 um2
     - 0.91%
     - 184 nW (2.1% of the tile's)
     - 20.3 uW (0.37%)
   * - top, its own cells
     - 270
     - 0.83% of 32,618
     - 24.4 um2
     - 0.49%
     - 207 nW
     - 21.1 uW (0.02%)

Almost all of the spares' power is the clock pins of their flip-flops (20.1
uW for the tile's 16), which the plan accepts so that a used flip-flop is
already on a balanced tree. The tile's utilization over its synthesized
cells and spares is 58.0% (57.3% without the spares, layout check).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 43 (release 1.3)
     - Run 48
   * - setup slack, tile and top
     - +40.9, +53.8 ps
     - +34.4, +52.0 ps
   * - hold slack at FF, tile and top
     - +10.4, +10.0 ps
     - +11.8, +9.5 ps
   * - flat timing, setup at SS and hold at FF, func and shift
     - +40.9, +10.0 ps
     - +34.4 ps; +5.8 (func), +5.3 (shift) ps
   * - mean insertion delay at SS over all registers (flat timing)
     - 366.6 ps
     - 368.2 ps (339.1 to 412.1)
   * - port skew of the core clock at SS, window 46.9 ps
     - 28.0 ps
     - 11.9 ps
   * - static IR drop, tile and top
     - 0.28%, 1.19%
     - 0.29%, 1.46%
   * - power, tile and whole
     - 5.43, 99.55 mW
     - 5.43, 99.33 mW
   * - SLVT share placed and routed, tile (flow)
     - 5.6%, 3.6%
     - 2.6%, 3.1%
   * - SLVT share placed and routed, top (flow)
     - 6.4%, 1.4%
     - 3.8%, 0.1%
   * - cells added by the top's layout, hold buffers (cell report)
     - 16,283, 5,381
     - 12,620, 4,610
   * - top's own power (cell report)
     - 7.10 mW
     - 6.86 mW
   * - band overflow before/after repair, placer seeds 1, 2, 3 (flow)
     - 63/63, 43/71, 81/92
     - 29/28, 65/63, 39/51
   * - router violations after detailed routing, three seeds
     - 0, 0, 0
     - 0, 0, 0
   * - coverage of lines and branches, tile and top
     - 99.1/98.3, 98.2/97.6%
     - 99.1/98.3, 98.2/97.6%
   * - mutants, tile and top (control)
     - 100 (100), 90 (95)%
     - 100 (100), 90 (95)%

The tile's setup slack fell by 6.5 ps. The spares sit on the grid before
the placer runs, and after the clock tree nine endpoints missed; the
router's setup repair then sized every cell of the tile together and
swapped some 1,200 to SLVT (6.9% of the cells at that stage). The tree
stage now repairs only the cells of failing paths, which left the routed
tile at 3.1% SLVT and +34.4 ps, above the 30 ps that the tile keeps.

The top's figures moved the other way: fewer added cells, less SLVT and
less overflow at seeds 1 and 3. The spares change the first placement
little, but every later step follows it, so these gains are a different
draw rather than something the spares bought; seed 2 gives 65 tracks
before repair against 43 in release 1.3, the one band figure above its
release 1.3 value. The worst flat hold at FF, 5.3 ps in shift and 5.8 ps
in func, is on the stream input ports (``hist_tdata[204]`` into
``u_hist_ingress.beat_data_q[204]``), where the sign-off gives 9.5 ps; it
is the figure that the spares spent, against 10.0 ps in release 1.3.

Sign-off excerpts (run 48)::

    SIGNOFF PASS pdr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS pdr_tile utilization 58.0% (12683 synthesized cells, 1931.1 um2, and 240 spare cells, 21.7 um2, ...)
    PASS pdr_tile scan_chains ... 2857 scan flops, 0 off the chains, 0 on two, 0 flops or latches without scan, 16 spare flops outside the chains
    PASS pdr_top flat_timing shift FF hold worst slack 5.3 ps

The record check was not applicable in run 48, which wrote the new rows of
``runs/signoff.csv`` (``--record``). The project's layout, scan shift,
four-state and flat timing checks passed on the build, and the placed
tile's netlist with its spares was proved equal to the RTL.

Pictures: ``runs/images/pdr_tile_place.png`` and
``runs/images/pdr_top_route.png`` (run 48).

Not done in this release: no clean-clone build of release 1.4 on its own;
its tile is rebuilt from its commit by release 1.4.1's build (Release 1.4.1
record).
