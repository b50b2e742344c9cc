Tile sign-off
=============

Run 4 rebuilt the tile at commit 9207751 with the 2:1 die and the renamed
scan-enable nets, at 4 threads, and ran the whole sign-off with
``--record``. It gave SIGNOFF PASS.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        5 of 5 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 45 windows; --seed draws others
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS pdr_tile: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - die (um)
     - 84.078 x 43.470
     - 85.860 x 42.930
   * - utilization at the floorplan (synthesized cells over core)
     - 58.0%
     - 57.5%
   * - placed cells
     - 15,006
     - 14,897
   * - setup slack, func SS (ps)
     - +18.2
     - +13.8
   * - hold slack, func FF (ps)
     - +8.3
     - +9.5
   * - clock latency SS / skew (ps)
     -
     - 168 / 9.7
   * - power, workload at TT (mW)
     -
     - 7.60
   * - static IR drop
     -
     - 0.34% (2.4 mV), limit 1%
   * - line and branch coverage
     -
     - 95.2%, 92.7%
   * - mutants caught, all and control
     -
     - 90%, 80%

Mutants left seven survivors. Two are the penalty clamp at plus or minus
1,023, which no state written by a pass can reach (the dual stays within 16
times the correction limit). The others are a position bit and a shift
enable of the line smoother, the holding-register load of histogram word 1,
the output's load strobe, a reset value of the slot control, and the load
condition of the reflectivity register. None changes the top's ports. The
tile bench (``tb/pdr_tile_tb.sv``), which checks the tile's own ports in
every cycle, catches all of them but the smoother's position bit. Its
``short_gap`` run fails on the unchanged RTL: a patch that starts 5 cycles
after the last pixel, off the slot grid, delays the three results in flight
by 5 cycles. The top never starts a patch so soon, but the interface does
not forbid it, so the run stays in as a listed miss.

The DRC deck ran on 36 of the die's 45 windows, as sign-off draws them; the
other nine were not checked in this run. Power rests on the workload's
activity without cell delays, so glitch power is left out.
