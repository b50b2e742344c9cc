Release 1.2: power at its cause
===============================

Release 1.1 signed off at 117.07 mW (run 28, typical corner, the workload's
activity): eight tiles of 7.52 mW, the memories at 49.2 mW (their Liberty
power and stated estimates) and the top's own cells at 7.72 mW. Release 1.2
takes the tile's registers and clock network and the top's clock network at
their causes, and leaves out the memory reads that the schedule does not
need. Run 38 is the build on which both levels were signed off, made at
commit 8c32673, whose RTL and layout scripts are those of release 1.2; figures are the sign-off's unless a line names the
flow, flat timing, the power table (``make power-groups``) or the cell report
(``make pdr_top-cells``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28 (release 1.1)
     - Run 38
   * - power of the block
     - 117.07 mW
     - 99.50 mW
   * - a tile
     - 7.52 mW
     - 5.43 mW
   * - a tile's registers, logic, clock network
     - 3.97, 2.08, 1.46 mW
     - 2.55, 1.87, 1.01 mW
   * - a tile's register bits behind clock gates
     - 519 of 2,857 (18.2%)
     - 2,719 of 2,857 (95.2%)
   * - register clock edges removed by gating (power table)
     - 15.9%
     - 51.4%
   * - the top's own cells
     - 7.72 mW
     - 7.01 mW
   * - of them clock network, registers, logic, repair, hold buffers
     - 3.05, 2.46, 0.55, 1.29, 0.37 mW
     - 2.41, 2.51, 0.53, 1.24, 0.33 mW
   * - memories (Liberty power, without the stated 36.0 mW)
     - 13.21 mW
     - 13.05 mW
   * - state macro accesses a bank, workload (needed 12,288)
     - 12,672
     - 12,288
   * - tile setup, hold (sign-off)
     - +32.0, +11.2 ps
     - +40.9, +10.4 ps
   * - top setup, hold at FF (sign-off)
     - +72.0, +7.8 ps
     - +67.4, +10.0 ps
   * - port skew of ``clk`` (window 46.9 ps)
     - 23.7 ps
     - 35.2 ps
   * - insertion delay at SS, flat timing: least, mean, most
     - 309.5, 356.4, 406.9 ps
     - 343.2, 375.2, 424.5 ps
   * - insertion delay at FF, flat timing
     - 177.9, 205.1, 268.3 ps
     - 188.1, 214.6, 254.1 ps
   * - tile insertion from its view at 20 ps, SS and FF
     - 149, 85 ps
     - 148, 83 ps
   * - cells added by the layout to the top, of them hold buffers
     - 15,160, 4,899
     - 12,834, 4,739
   * - SLVT share, tile placed (layout check) and routed (flow)
     - 5.4%, 5.5%
     - 5.6%, 3.6%
   * - SLVT share, top placed (layout check) and routed (cell report)
     - 4.6%, 3.6%
     - 2.6%, 0.1%
   * - tile outline
     - 85.86 x 42.93 um
     - 85.32 x 42.66 um
   * - top outline
     - 552.31 x 221.94 um
     - 551.72 x 221.40 um
   * - global route overflow, before and after repair
     - 885, 569 tracks
     - 85, 75 tracks
   * - static IR drop, top (VDD, VSS)
     - 1.54%
     - 1.12%, 1.33%
   * - coverage, tile and top (lines, branches)
     - 99.2, 98.8%; 98.2, 97.8%
     - 99.1, 98.3%; 98.2, 97.6%
   * - mutants, tile and top (all, control)
     - 96.7, 100%; 93.3, 90%
     - 100, 100%; 90, 95%
   * - patch interval
     - 17,440 cycles
     - 17,440 cycles

Power by group
--------------

The power table (``scripts/power_groups.py``, run 28's and run 38's tables
under ``runs/power``) splits the sign-off's per-instance power by unit and
kind, lists each register group with the share of cycles in which its clock
pin is clocked and in which it loads a new value, and counts the memories'
accesses against what the schedule needs. In run 28, 2,338 of the tile's
2,857 register bits ran on the free clock and drew 3.85 mW, and 53 of their
groups, whose every bit loads in under a quarter of the cycles, held 733
bits and 0.98 mW: the best-candidate tree (457 bits, loaded every cycle and
read once a pixel), the input register (184 bits, loads in 4.6% of the
cycles), and the slot, smoother and output registers, whose load enables
were multiplexers in front of free-running flip-flops. The histogram banks
were accessed exactly as often as the schedule needs. The state banks were
read 384 times a bank and patch more often: the first pass reads every
pixel's state and ignores it.

Tile
----

Every group that loads in one step of a pixel now sits behind a gate on that
step's strobe (specification, tile clock gating). The enables come from the
schedule's own registers (``pixel_cycle``, ``in_valid``) and, for the input
register, from ``fwd_valid``; none compares a register with its input. The
correlator lanes, the penalty units and the weight pipeline are busy in every
cycle of a pass, so their gates save only between patches and in stalls,
where they hold the operands that kept switching before (about a tenth of
the workload's cycles). The plan was reviewed before the RTL changed; four
faults (G-1 to G-4) stand in the design review with their fixes.

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - Run 28
     - Run 38
   * - correlator
     - 3.605
     - 3.404
   * - depth select
     - 2.054
     - 0.848
   * - input
     - 0.872
     - 0.592
   * - line smoother
     - 0.415
     - 0.096
   * - weight generator
     - 0.316
     - 0.292
   * - output
     - 0.135
     - 0.036
   * - control
     - 0.120
     - 0.160
   * - tile
     - 7.518
     - 5.429

The depth select gained most, because its tree no longer loads seven cycles
in eight and its comparators above level 1 see held operands. Control rose,
as it now holds the three slot gates that the depth select and the smoother
share. The first layout of the gated tile (run 33) met setup at the sign-off
by only 27.1 ps, on the correlator's product registers: the lanes' gate
gives their leaves a clock about 40 ps earlier than the weight registers
that feed them (the tree builder does not pad the 858 gated lanes to the
rest). The tile's ECO stage now repairs setup to a 30 ps margin on its
extraction (run 34), which gave +40.9 ps at the sign-off with the SLVT share
of the routed tile at 3.6%.

The placed tile, on which the layout check counts threshold voltages, has
772 SLVT cells of 13,887 (5.6%), against 765 of 14,188 in release 1.1
(5.4%): the count is nearly the same, but the multiplexers of the old load
enables are gone. The routed tile's share fell from 5.5% to 3.6% (flow).

The outline follows the rule of 58% of the synthesized cells: removing the
enable multiplexers took the synthesized area from 1,969.7 to 1,931.1 um2,
and the tile from 85.86 x 42.93 to 85.32 x 42.66 um (3,639.8 um2, within
the goal of 3,700). The top's floorplan follows by query, and the top
shrank to 551.72 x 221.40 um.

Memories
--------

The sequencer no longer raises the state banks' read strobe in the first
pass, so the state macros, their output registers and the gates behind them
stay off there, and the tiles ignore what the state path last held. The
state macros' accesses fell from 12,672 to the 12,288 that the schedule
needs (run 38), and their Liberty power from 0.816 to 0.796 mW each. The
sign-off adds a stated 1.5 mW a macro on top, which does not follow the
activity, so the block's power gains only 0.16 mW from this. The histogram
banks were already accessed exactly as often as needed.

Top clock network
-----------------

Release 1.1's tree built a tree below each branch tap, over the tap's clock
gates and ungated registers. Read from run 28's per-instance power and its
routed layout, those tap trees held 202 buffers and 1.30 mW, many of them
chains that padded the earlier gates and registers to the latest, toggling
in every cycle; and the second call of the tree builder, over the taps,
resized the gates' own trees, which the first call had built of LVT x4 to
x12 cells, into SLVT x12 to x24 cells (1.18 mW). Trials on run 28's tile
(T1 to T9) led to the clock stage of release 1.2:

* a tap drives its clock gates directly and one buffer at the centre of its
  branch's ungated registers; no tree stands above a gate;
* where a tap's load comes earlier than its latest load at SS and FF,
  ``BUFx4_ASAP7_75t_R`` delay buffers go right below it, on the gate's
  output for a gate, so that they toggle only while the gate is enabled;
* the trees below gates and below the registers' buffer take x12 cells
  only at their roots, and a gate that clocks one memory alone drives its
  pin directly;
* a branch within 20 ps of the latest takes no delay buffer, and later
  rounds of the balance correct only branches that took buffers, since one
  buffer on the tile branches had moved the mean by 38 ps.

On run 28's tile these gave 7.14 mW for the top's own cells (T9). Trials
not kept: delay below the faster gates with the tap trees kept (latency
rose, stopped at the tree stage); a second balance of the tap loads on the
routed extraction (8 buffers moved, no hold buffer saved); branch stages
every 70 um instead of 100 so that long branches track SS to FF (tree
stage mean 417 ps, over the 380 ps bound). The long branches still come
late at FF.

With the gated tile (run 36) the top's own power was 7.08 mW, but the port
skew came to 37.4 ps, 9.5 ps inside the window: ``hist_tready``'s register
stands at the west edge and took its clock as a leaf of the west strip's
ungated registers, 37 ps after the mean. The stream input's branch now takes
the stream port registers' gate and the ungated stream port registers (run
37). The port skew was then 38.5 ps, set by a scan chain's end register,
``tile_rst_n[4]``, which the sign-off counts as a port register through
``scan_in``. The ECO stage now balances the scan ports' registers with the
stream ports', and moves a port register that is more than 35 ps late one
clock buffer up, to its leaf buffer's input below the same gate (run 38):

.. code-block:: text

   port registers: 346, mean arrival over all registers 369.5, 0 early and 1 late by over 35.0
   port registers: 1 late ones moved one clock buffer up
   port_skew/func/SS/clk 0.035211 ns (at most 0.046875), u_hist_ingress.load_second_data[84]$_DFF_P_/CLK at 0.4041, mean 0.3689

The west strip is the latest branch before balancing (403 ps at SS on the
placement estimate), since the stream input's hold registers behind one
gate spread over the strip; the others are padded toward it, and the mean
over all registers came to 375.2 ps at SS in flat timing, within the
380 ps bound. The top's registers drew 0.05 mW more than in run 28, which
was not examined further. One possible cause, not measured, is the slower
clock edge that LVT x6 leaves give the registers in place of SLVT x12
ones.

Function
--------

The locked testbench passes on every run (patch interval 17,440 cycles).
The sign-off proves the placed and routed tile equal to its synthesized
netlist and that to the RTL. ``make pdr_tile-equiv-release`` compares the new
tile RTL with release 1.1's, clock gates read as enables: the new RTL's
gates are first proved equal to its own RTL, then the release is compared
register by register and, failing that, at the outputs from a reset. It gave
no answer in either (run 38): 2,396 points differ one to one, as expected
for groups that no longer load in every cycle, and no run from reset was
found in which the designs part. The comparison with release 1.1 is
therefore unproved. The four-state reset check and the scan shift through
all chains pass with the new gates.

``make pdr_tile-enable-mutants`` sets each of the tile's 19 gate enables
stuck at 0 and at 1 and runs the locked benches. Every stuck-at-0 mutant
fails a bench. Twelve stuck-at-1 mutants survive:

* eight give a group that loaded in every cycle in release 1.1 its free
  clock back (input word and state, weight pipeline, lanes, penalty units,
  tree levels, result, smoothing stages), which changes only power;
* the high histogram half and the weights differ only in cycles in which
  nothing reads them;
* the candidate base copies a value that it already holds;
* ``ret_data`` follows the smoother between results, which the top and the
  benches read only with ``ret_valid``.

The sign-off's own draw of mutants passed on both levels (tile 100%,
control 100%; top 90%, control 95%). Its top survivors are a bit of the
smoother's consensus clamp, a bit of the weight pipeline and one of a
penalty unit's partial products in single tiles, and a feeder's state
enable held at 1, which only reads a bank more often.

Checks of run 38
----------------

.. code-block:: text

   SIGNOFF PASS pdr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pdr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   RECORD pdr_top flat_timing func SS clock clk insertion delay 343.2 to 424.5 ps, mean 375.2 ps, skew 81.3 ps over 29649 registers
   PASS pdr_top flat_timing func SS setup worst slack 40.9 ps
   PASS pdr_top flat_timing func FF hold worst slack 10.0 ps
   PASS pdr_tile slvt_share 5.6% (772 of 13887 standard cells, at most 32%)
   PASS pdr_top slvt_share 2.6% (715 of 27309 standard cells, at most 32%)

The project's checks passed 52 items and failed none. The hand-off views
written from run 38 read back without a fault (run 40).

The whole sign-off of run 38 read the bump feed points that
``signoff/pdr_top.power.toml`` held for release 1.1's die, 0.6 um wider and
0.5 um taller, since ``make pdr_top-power-sources``, which compares them with
the build, runs only in ``make signoff``. The clean clone's ``make signoff``
failed there first; the points were written again for the new die, and the
top's IR group was run once more on run 38's build with them (IR figures
below).

Release
-------

Release 1.2 is commit 6419145. In a clean clone of it, ``make signoff``
built both levels from nothing, ran the whole sign-off and the project's
checks in 33 minutes at 8 threads (run 39), and gave SIGNOFF PASS on both
levels with every figure of run 38, which the ``record`` check compares;
the project's checks passed 58 items and failed none. The release bars were
then run there with ``signoff run --release`` (run 41), and passed on both
levels.

.. code-block:: text

   run 39  SIGNOFF PASS pdr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   run 39  SIGNOFF PASS pdr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   run 39  PASS  record       16 of 16 items passed, 0 s
   run 41  SIGNOFF PASS pdr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   run 41  SIGNOFF PASS pdr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Release 1.1 still builds from its commit: the test command of its README
(``make ci``) passed in a clean clone of 7223930 with an empty HOME, in
about 8 minutes; its whole ``make signoff`` was not run again.

The clone lies outside the specification's folder, so ``lock`` had nothing to
compare there; in the project's own checkout it passes (run 38).

Missed and open
---------------

* The SLVT share of the placed tile is 5.6%, 0.2 points over release 1.1's
  5.4% by the layout check's count, for the reason given above; the routed
  tile's share fell.
* The comparison with release 1.1 is unproved: the equivalence tool finds
  no pairing of registers that no longer load in every cycle.
* The band's global route still reports overflow (85 and 75 tracks), the
  best after repair so far, but not zero (``signoff/pending``).
* The tile bench, run in four states, reports ``ret_valid`` unknown in the
  first cycle, because the tile registers its own reset with no reset of
  that register; the sign-off's two-state runs and the top's four-state
  check pass. This is unchanged from release 1.1.
