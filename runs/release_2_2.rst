Release 2.2: the read-out's last beat, shift timing behind clock gates
======================================================================

Release 2.2 mends two faults and lays out every top again from the changed
RTL: the 1.067 GHz and 1.2 GHz 5:2 tops and the compact derivative. The
tiles, their layouts and the metal-only change of the 1.067 GHz tile are
release 2.1's; the flow, outlines, ports, pin order, keep-out, grid and
limits are unchanged.

1. The sequencer started the next patch's first pass when the last state
   word had been read from the banks, while up to nine result beats still
   waited in the egress. An apply made while the sink held those beats was
   then copied after the next patch had started, and that patch ran with the
   old configuration (Renfrew-PDR specification, Schedule). The first pass
   now also waits for the last beat to leave the port (commit f0aebb5).
2. The shift constraints of both levels held ``scan_en`` at 1 by case
   analysis. With a clock gate's test enable held high the timer passes no
   clock edge through the gate, so the sign-off's shift mode and the
   handed-off shift constraints timed no register behind a clock gate:
   6,250 of the top's 7,010 registers and 2,719 of the tile's 2,873. The
   shift constraints now leave ``scan_en`` free (ad228c6), and the core
   reset's crossing, which the shift mode then sees, is listed in both
   modes (a43690a).

Each fault was shown before its mend
------------------------------------

The locked testbench's apply run has a last step that applies a
configuration while the sink holds the last six beats of a read-out. On the
RTL before f0aebb5 the sign-off's bench group failed it (12 of 13 items):

::

    fail run/test=apply: BENCH FAIL cycle 44565 result stream: set 1 patch 0
    pixel 0 (row 0 column 0): expected f01012005b560600 ..., seen
    fd00000022d10000 ...

With the mend, 13 of 13 items pass and the 16-pass patch interval is 17,448
cycles against 17,440 before (limit 17,500); the 8 cycles are the egress's
latency up to the last beat. Coverage and mutants on the mended RTL: 3 of 3
and 2 of 2 items (top 90%, control 95%).

``make check-shift-clocks`` (scripts/shift_clocks.tcl) asks the timer, with
a level's shift constraints, for a hold and a setup path into a data pin of
every register whose clock comes through a clock gate, and prints the first
one's paths into its scan input. ``make check-shift-clocks-fault`` adds the
case analysis of ``scan_en`` at 1 to the top's shift constraints and passes
only if the check then fails. On the sign-off's routed netlist of the
1.067 GHz top (run 74, slow corner, without parasitics):

::

    shift constraints as committed:
    RECORD pdr_top shift_clocks shift 7010 edge-triggered registers, 6250 of
           them behind clock gates, 0 more there with tied data pins
    PASS pdr_top shift_clocks shift every register behind a clock gate has
         hold and setup paths
    with scan_en held at 1:
    FAIL pdr_top shift_clocks shift 12500 hold or setup checks of registers
         behind clock gates have no path
    FAIL pdr_top shift_clocks shift 0 hold and 0 setup paths into
         u_feeder0.hist_address_q[0]$_DFF_P_/SI behind
         u_feeder0.u_hist_address_gate.u_icg

The gated register's shift hold path that the old constraints left out
(the timer answered "No paths found" for it with ``scan_en`` held at 1):

::

    Startpoint: u_feeder0.hist_address_q[2]$_DFF_P_
    Endpoint: u_feeder0.hist_address_q[0]$_DFF_P_
    Path Type: min
      16.94  114.26 ^ u_feeder0.u_hist_address_gate.u_icg/GCLK (ICGx3_ASAP7_75t_L)
      ...
       0.00  191.60 ^ u_feeder0.hist_address_q[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      70.97  262.57 v u_feeder0.hist_address_q[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       0.00  262.57 v u_feeder0.hist_address_q[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
             262.57   data arrival time
       0.00  223.77 ^ u_feeder0.hist_address_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
             201.62   data required time
              60.95   slack (MET)

On the synthesized netlists, which CI checks: tile 2,682 gated registers
(37 more with tied data pins), top 6,250, every one timed; with ``scan_en``
held at 1 all 12,500 of the top's checks have no path. The sign-off's own
shift mode now times every register: the top's timed endpoints went from
36,304 to 43,369 and the tile's from 11,532 to 14,411, and its worst shift
hold at FF is the functional mode's (below).

Runs
----

Run 74: ``make signoff`` (eight threads) on a clean clone of 763ff62, which
holds both mends and the check. It built the 1.067 GHz grade from nothing
in 5,058 s, sign-off runs included. The tile's run passed every item but
record (its exceptions and timed endpoints moved with the constraints); the
top's passed every item but record (cell area -2.2%, exceptions, timed and
excepted endpoints), crossings (``unlisted/shift``: ``rst_n`` into
``u_reset_sync.stage1`` and ``rst_sync_n``, seen in the shift mode once
``scan_en`` was free) and levels (the tile's report said FAIL). Every
project check of the grade passed: layout of both levels, scan shift through
all 2 + 9 chains, four-state, flat timing in both modes at SS and FF, rail
vias, check-shift-clocks of both levels, and the metal-only stages of tile
and top with all their refusals. The run was then stopped before the
compact and 1.2 GHz levels.

Commit a43690a lists the reset crossing in both modes; on run 74's top the
crossing group then passed 7 of 7. The clone was checked out at b1fc693,
which differs from 763ff62 only in documents, the sign-off configuration
and a comment of the flat timing script, so no layout input changed, and the
compact and 1.2 GHz levels were built there by their make targets
(``pdr_top-final pdr_top-power-sources``, and the tile's final stage and
views for 1.2 GHz), at eight threads.

Run 75, in that clone at b1fc693: for each level a run of the checks whose
figures the record holds (bench, size, placement, slack, constrained,
exceptions) with ``--record``, then a whole ``signoff run --release``. The
project checks of the compact and 1.2 GHz tops ran after their release
runs, on those runs' netlists and parasitics (the 1.067 GHz grade's ran in
run 74 on the same layout).

Run 76: ``make handoff handoff-check`` for the three tops, ``handoff-edges``
and its fault for the compact top, ``handoff-grades`` and its fault.

Results
-------

.. list-table:: Run 75, whole ``signoff run --release`` of each level at b1fc693
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Power
     - IR drop
   * - ``pdr_tile``
     - PASS, 28 items
     - +34.4 ps
     - +11.8 ps
     - 5.43 mW
     - 0.29%
   * - ``pdr_top``
     - PASS, 29 items
     - +46.8 ps
     - +5.4 ps
     - 99.64 mW
     - 1.19%
   * - ``pdr_tile_1200``
     - PASS, 27 items
     - +33.7 ps
     - +10.3 ps
     - 6.18 mW
     - 0.31%
   * - ``pdr_top_1200``
     - PASS, 29 items
     - +105.6 ps
     - +7.1 ps
     - 112.44 mW
     - 1.33%
   * - ``pdr_top_compact``
     - PASS, 29 items
     - +35.8 ps
     - +10.2 ps
     - 100.69 mW
     - 1.13%

Before them, the runs with ``--record`` renewed in ``runs/signoff.csv`` what
the change moved: the patch interval (17,440 to 17,448) on every level; the
exceptions (one case analysis fewer: tile 2 to 1, tops 14 to 13), timed
endpoints (tile 11,532 to 14,411, tops 36,304 to 43,369) and excepted
endpoints (tops 460 to 842) with the shift constraints; and the tops' cell
area, synthesized cells and slack with the new layouts (1.067 GHz top: cell
area 4,997.8 to 4,888.0 um2, -2.2%, setup +59.6 to +46.8 ps, hold +10.4 to
+5.4 ps; 1.2 GHz top: 5,098.7 to 5,179.1 um2, +63.6 to +105.6 ps, +10.8 to
+7.1 ps; compact: 6,798.8 to 6,824.2 um2, +35.8 and +35.8 ps, +7.7 to +10.2
ps). The tiles' layouts did not change, and neither did their slack.

Two release runs failed and were run again:

- The 1.067 GHz top's first release run started while the tile's release
  run was writing the tile's sign-off folder, which a run empties first. It
  read no tile report: levels failed ("no run of its own has judged this
  GDS") and power read 56.20 mW, the tiles' 43.4 mW missing. Run again
  alone after the tile's run, it gave SIGNOFF PASS (29 items).
- The 1.2 GHz top's first release run failed only record: its wire length
  was 997,730 um against the recorded 1,049,000 (-4.9%), a figure that the
  record runs had not renewed. A run of the routing check with ``--record``
  renewed it, and the release run after it gave SIGNOFF PASS (29 items).

Project checks, all on the layouts of run 75's levels:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.067 GHz (run 74)
     - 1.2 GHz
     - Compact
   * - layout
     - both levels pass; top SLVT 4.1% placed
     - both levels pass; tile SLVT 4.0%, top 6.7%
     - passes; aspect 2.071, keep-out 4.79%, SLVT 9.7%
   * - scan shift
     - 2 + 9 chains shift true
     - 2 + 9 chains
     - 9 chains
   * - four-state (RTL top, tile RTL and netlist)
     - pass
     - pass
     - the same RTL and tile
   * - flat timing, both modes, SS and FF
     - setup +34.4 ps, hold +5.4 ps
     - setup +33.7 ps, hold +7.1 ps
     - setup +34.4 ps, hold +10.2 ps
   * - rail vias
     - 2,647 pieces pass
     - 2,661 pass
     - 2,684 pass
   * - shift clocks
     - tile 2,719, top 6,250 gated registers timed
     - the same counts
     - top 6,250
   * - metal-only stage and refusals
     - tile and top: change equivalent, frozen layers equal, every refusal
     - top: the same
     - change equivalent (setup +22.6 ps, hold +13.1 ps in the stage),
       frozen layers equal; 5 of 7 refusals, 2 not refused (below)

Sign-off lines
--------------

The last line of each release run of run 75 (the first runs of the two
5:2 tops below them):

::

    SIGNOFF PASS pdr_tile: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pdr_tile_1200: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pdr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS pdr_top_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS pdr_top_compact: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

    SIGNOFF FAIL pdr_top (not signed off): 27 passed; failed: levels, record; ...
    SIGNOFF FAIL pdr_top_1200 (not signed off): 28 passed; failed: record; ...

Run 74's top, before the reset crossing was listed in the shift mode:

::

    FAIL  crossings    6 of 7 items passed
        fail unlisted/shift: 2 crossings with no [[crossing]] entry: rst_n
        (asynchronous) to u_reset_sync.stage1 (clk).

Hand-off
--------

``handoff-check`` passed 11 of 11 for each top (1.067 GHz, 1.2 GHz,
compact). Each handed-off ``pdr_top_shift.sdc`` leaves ``scan_en`` free. The
two grades' abstracts and pin orders are byte-equal (``handoff-grades``, its
fault refused); the compact top keeps the 5:2 top's west and east pins
(``handoff-edges``: west 374, north 1, east 67; refused on a copy with
``res_tvalid`` moved by 0.048 um). The abstracts were not compared with
release 2.1's, whose hand-off was not built again on this machine.

Band routing
------------

Global route of seed 1 on each new top, before and after repair: 83 and 87
tracks (1.067 GHz), 65 and 75 (1.2 GHz), 319 and 322 (compact), all with
free tracks; detailed routing of each ended with no violation. Seeds 2 and 3
were not run on this release.

Failed or unchecked
-------------------

- Run 74 was stopped after the 1.067 GHz grade; the compact and 1.2 GHz
  levels had no ``make signoff`` of their own, but the make targets and
  checks that it calls, at a commit with the same layout inputs.
- The records were renewed by runs of the checks that hold the recorded
  figures, not by whole runs; each whole release run then compared all
  figures with them.
- The 1.067 GHz top's hold at FF is +5.4 ps in the sign-off and in the flat
  timing (goal +5 ps), against +10.4 ps on release 2.1's layout: a scan link
  from ``u_hist_ingress.pixel_q[3]`` in the west strip into
  ``u_hist_ingress.beat_data_q[233]``'s scan input, whose clock comes 56 ps
  later through the stream input's branch and clock gate. The flow's ECO
  stage read the top's worst hold at +13.0 ps, against its margin of 10 ps;
  the 7.6 ps between the two exceed the up to 5 ps by which the flow's
  extraction reads long clock wires early (integration notes, Weaknesses).
  No ECO was made for it, since the goal is met.
- The compact top's metal-only stage did not refuse two of the faults that
  it refuses on the 5:2 tops, because their premises do not hold on the
  compact layout: ``inverters_beyond_reach`` places its change at
  ``res_tdata[63]``'s buffer, where the compact's east spares stand within
  the 80 um reach; ``query_two_loads`` names the load of
  ``u_result_egress.res_tvalid``'s register output, which has one load in
  the compact netlist and two in the 5:2 ones. The stage accepted both
  changes; the refusals stay shown only on the 5:2 tops, and both cases stay
  in as listed misses of the compact.
- Seeds 2 and 3 at global route, the spares' reach and the added cells by
  cause were not run on the new tops.
- CI ran beside three top sign-off runs and took 1,545 s, over its aim of
  20 minutes; the shift clock check adds about 2 minutes to it. On a clean
  clone of 9b47f4f (documents changed since b1fc693), with nothing else
  running, it took 1,324 s, also over the aim; the rest of the rise from
  737 s before this release (Compact derivative record) was not traced.

Pictures
--------

``runs/images/pdr_top_route.png``, ``pdr_top_1200_route.png`` and
``pdr_top_compact_route.png`` (routed, from ``make pictures`` on the layouts
of runs 74 and 75), and the placements beside them.
