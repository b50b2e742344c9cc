Top sign-off
============

Run 13 rebuilt the top at commit 59785bf and ran its whole sign-off with
``--record``: SIGNOFF PASS. Run 14 rebuilt it at commit 148856d, with the
supply pins and the chain record corrected (top layout record), and gave the
same verdict and the same figures. Both ran at 8 threads on the tile of
run 7. The project's own checks then ran on run 14's build.

.. code-block:: text

   PASS  structure    7 of 7 items passed
           note: latches that are listed: 8
   PASS  crossings    5 of 5 items passed
   PASS  equiv        6 of 6 items passed
           note: compared only with scan_en = 0, u_tile*/scan_in* = 0
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  power        4 of 4 items passed
           note: each pdr_tile counts with the 7.498 mW of its own run
           note: the power of fakeram_256x128, fakeram7_128x64 is only what
           Liberty and power.macro_mw state, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed
           note: VDD at the 423 points of power.sources; VSS at the 423 points of power.sources
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 258 of the die's 1288 windows; --seed draws others
   PASS  lvs          7 of 7 items passed
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to
           the cells' pins, and no device was extracted
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS pdr_top: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
   * - die and core (um)
     - 552.312 x 221.940, core = die
   * - logic cells, placed cells
     - 20,184, 44,171
   * - setup slack, func SS (ps)
     - +38.5
   * - hold slack, worst corner (ps)
     - +12.7
   * - clock latency SS, skew (ps)
     - 579, 166.6
   * - port skew, SS (ps)
     - 43.9, limit 46.9
   * - largest clock slew (ps)
     - 48.2
   * - power, workload at TT (mW)
     - 117.9, of which 109.2 in the tiles and memories
   * - static IR drop
     - 1.54% (10.8 mV), limit 2%
   * - line and branch coverage
     - 98.2%, 97.8%
   * - mutants caught, all and control
     - 93.3%, 90%
   * - router violations, DRC markers judged
     - 0, 0

The project's own checks on run 14's build (``make check-layout check-scan
check-xprop check-flat``):

.. code-block:: text

   PASS pdr_top flat_timing func SS setup worst slack 13.8 ps
   PASS pdr_top flat_timing func FF hold worst slack 9.7 ps
   PASS pdr_top flat_timing shift SS hold worst slack 26.3 ps
   RECORD pdr_top flat_timing func SS clock clk insertion delay 529.0 to 695.6 ps,
          mean 582.7 ps, skew 166.6 ps over 29649 registers
   RECORD pdr_top flat_timing func FF clock clk insertion delay 307.0 to 406.7 ps,
          mean 342.5 ps, skew 99.7 ps over 29649 registers
   PASS pdr_top scan_shift chain 0: out on scan_out[0] after 3704 cycles true;
        traced 3704 flops, true; recorded 3704 flops
   PASS pdr_top scan_shift chain 8: out on scan_out[8] after 191 cycles true;
        traced 191 flops, true; recorded 191 flops
   PASS pdr_top keepout_area 3.99% of the die (84.564 x 57.780 um at 50.004
        82.080 134.568 139.860, 3.6% to 4.4%)
   PASS pdr_top supply_layers pins on M8,M9, grid on M1,...,M9, pins on M8-M9
        with straps on both
   PASS pdr_top xprop res_tvalid known in all 80 samples after reset

Flat timing reads both routed netlists with each level's extracted
parasitics, the tile's once for each of its eight instances, one mode and
corner a session. It is 24.7 ps worse in setup than the sign-off's timing of
the top on the tile's views (+13.8 against +38.5 ps), because the tile's views
come from the router's estimates, and it still meets the clock. The shift
mode is timed with ``scan_en`` free, because the timer passes no rising edge
through a clock gate held open by it. The flat skew of 166.6 ps spans the
tiles' registers as well as the top's; the sign-off's port skew, which the
specification bounds, is 43.9 ps. The flat timing script was seen to fail on a
missing tile SPEF:

.. code-block:: text

   FAIL pdr_top flat_timing func FF input is missing: build/signoff/pdr_tile/parasitics/missing.spef

The four-state check was seen to fail on a scratch copy of the RTL whose
``res_tvalid`` register kept its value at reset instead of clearing:

.. code-block:: text

   FAIL pdr_top xprop res_tvalid unknown in 4 of 80 samples after reset, first at 23.450 ns

and the layout and scan checks failed on run 13's build, on the supply pins
and the chain record (top layout record).

The mutants left four survivors among the draw over both levels, and the
tile's own draw one. No input sequence that the interface allows shows any of
them at a port, so no test was added:

- ``corrected_value[7]`` stuck at 1 in the smoother's comparison with 6,144
  gives the same result for every value: the only value it lifts over the
  limit is 6,144 itself, which is then clipped to 6,144. All 2^17 values were
  compared.
- The configuration copy's template kept through a core reset: after the
  reset the core is unconfigured, accepts no beat and starts no pass until a
  copy, and that copy loads the template in the same cycle.
- The smoother's line-start flag loaded while its load is low: it is read
  only in cycle 28 of its pixel, and the mutant then holds the flag of cycle
  26 instead of 27, which differs only for first words 7 cycles apart.
- Feeder 5's state enable stuck at 1: state bank 5 also reads in idle
  cycles, but its readers sample the output register only in the second cycle
  after a real read.
- The tile's ``current_position[1]`` inverted: the bit toggles while not
  loaded and is read three toggles after each load, so only first words 1 or
  3 cycles apart would show it.

For the two smoother mutants a k-induction proof on scratch copies of the
smoother, outside the repository, showed the mutated register equal to the
original in the cycle it is read when first words are at least 8 cycles
apart, and different at 2 and 4 cycles. The four top survivors also passed
bench runs with seeds that the sign-off does not use. The DRC deck judged 258 of the
1,288 windows that the sign-off drew; the rest of the die was not checked in
this run. Power and the IR drop rest on the memories' stated power and the
workload's activity without cell delays, so glitch power is left out.

Clean rebuild
-------------

Run 15 cloned the repository at commit 626d805 into an empty folder and ran
``make signoff`` with an empty home folder: synthesis, both layouts to GDS,
both sign-offs and the project's checks, in 32 min 49 s at 8 threads. Both
levels gave SIGNOFF PASS; the sign-off's ``record`` check found the figures
equal to ``runs/signoff.csv``, and the project's checks printed no FAIL
line.

.. code-block:: text

   SIGNOFF PASS pdr_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS pdr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` had nothing to compare in the clone; the limits files are the
committed ones.

Tile views on extraction (trials, not kept)
-------------------------------------------

The tile's flow times its routed repair and writes its timing views on the
router's estimates. Run 16 gave both the extraction for timing, as the
top's flow has it, on the build of run 14, as an uncommitted trial. The tile
came out better and passed its sign-off (setup +32.0 ps, hold +11.2 ps,
14,983 placed cells), and the top, synthesized and laid out again on the new
views, met timing (setup +58.3 ps, hold +9.6 ps) but failed the port skew:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.0569 ns (at most 0.046875),
        u_hist_ingress.beat_data_q[211]/CLK at 0.5211, mean 0.578; 207 of 341 port registers over

Run 17 added the port register balancing to the top's routed repair, on the
router's extraction. That step found no register more than 15 ps early
(mean 526.9 ps over the 322 registers that it traces), while the sign-off's
timing read the ingress registers 57 ps early, so nothing changed and the
port skew failed again. The flow's clock arrivals and the sign-off's disagree
by more than the window here, and the step's 20 ps tolerance is what kept run
14 within it (43.9 of 46.9 ps). Neither change was kept; the estimate-based
tile views stay as a listed weakness.
