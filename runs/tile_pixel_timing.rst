Tile pixel timing
=================

The tile bench's ``short_gap`` run failed on the RTL of run 4: a patch whose
first pixel came 5 cycles after the last pixel's slot, off the slot grid,
delayed the three results still in flight by 5 cycles. The tile counted its
slot phase with one counter that every first word realigned, so the pixels in
flight saw a slot cut short and started again.

.. code-block:: text

   short_gap: ret_valid 5 cycles late for the last three pixels of the pass

Each pixel now carries its own timing. The first word's valid runs down a
31-stage delay line in ``pdr_tile_ctrl``, and every step of the pipeline takes
the bit of its own cycle, so a result leaves exactly ``TILE_LATENCY`` cycles
after its first word whatever the gap before it. Only the input slot keeps a
realigned phase, for the template taps and penalty steps in cycles 0 to 8.
The interface now states the rule that the smoothing imposes: first words come
8 cycles apart within a line, and any gap of 8 cycles or more may follow a
line's last pixel.

Run 7 rebuilt the tile at commit 93663f5 from synthesis to GDS at 8 threads
and ran the whole sign-off with ``--record``. It gave SIGNOFF PASS.

.. code-block:: text

   PASS  bench        12 of 12 items passed, 134 s
   PASS  coverage     3 of 3 items passed, 123 s
   PASS  mutants      2 of 2 items passed, 307 s
           note: survivor 28 (all): rtl/pdr_line_smoother.sv:80:
           u_smoother.current_position[1] inverted
   PASS  slack        30 of 30 items passed, 72 s
   PASS  drc          3 of 3 items passed, 278 s
           note: the deck ran on 36 of the die's 45 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 364 s
   SIGNOFF PASS pdr_tile: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 7
   * - synthesized cells
     - 12,996
     - 13,003
   * - setup slack, func SS (ps)
     - +13.8
     - +13.8
   * - hold slack, func FF (ps)
     - +9.5
     - +7.3
   * - clock latency SS / skew (ps)
     - 168 / 9.7
     - 169 / 12.0
   * - power, workload at TT (mW)
     - 7.60
     - 7.50
   * - static IR drop
     - 0.34%
     - 0.31% (2.2 mV)
   * - line and branch coverage
     - 95.2%, 92.7%
     - 99.2%, 98.8%
   * - mutants caught, all and control
     - 90%, 80%
     - 96.7%, 100%

Coverage and mutants now count the tile bench with the top's. The one line
pair that no run reaches is the clamp of ``d' + u`` below -32,768 in the line
smoother, which cannot occur because ``d'`` is never negative. The one
surviving mutant inverts a position bit of the smoother's current stage; the
register then toggles while it is not loaded, and its value is read exactly 4
cycles after each load, so only pixels closer than 8 cycles apart, which the
interface forbids, would show it. A copy of the bench with gaps of 0 to 33
cycles at every pass and line boundary passed on the new RTL and failed on the
old; it was a one-off and is not committed.
