Runs
====

Each run that decided something has a record beside this table. Figures are
at the slow corner (SS, 0.63 V, 100 C, 5% OCV) unless the column says
otherwise; hold is at the fast corner. WNS and TNS are setup slack in ps,
area is standard-cell area in um2. Overflow is in tracks of the top's global
route; where two figures stand, they are before and after its repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - a4d6964
     - pdr_tile
     - trial synthesis, 7 to 13 candidates
     - -48 to -84 (ideal clocks)
     -
     -
     -
     -
     -
     - first_synthesis.rst
   * - 2
     - d1ccd6d
     - both
     - synthesis, 13 candidates
     - -56.0 tile, -190.7 top (ideal clocks)
     - -932.5, -612.0
     -
     -
     -
     - 1,962.5 tile
     - first_synthesis.rst
   * - 3
     - c7d91fc
     - pdr_tile
     - routed, ECO, sign-off
     - +18.2
     - 0
     - +8.3
     - 0
     - 0
     - 2,343
     - tile_first_layout.rst
   * - 4
     - 9207751
     - pdr_tile
     - routed, ECO, sign-off PASS
     - +13.8
     - 0
     - +9.5
     - 0
     - 0
     - 2,347
     - tile_signoff.rst
   * - 5
     - 3469fb5
     - pdr_top
     - routed, ECO; GDS merge failed
     - +54.2 (flow)
     - 0
     - +10.7 (flow)
     - 383
     - 0
     - -
     - top_layout.rst
   * - 6
     - 69612eb
     - pdr_top
     - whole sign-off, FAIL
     - +59.2
     - 0
     - -1.2 (SS)
     - 383
     - 1,491
     - 5,872
     - top_layout.rst
   * - 7
     - 93663f5
     - pdr_tile
     - routed, ECO, sign-off PASS
     - +13.8
     - 0
     - +7.3
     - 0
     - 0
     - 2,341
     - tile_pixel_timing.rst
   * - 8
     - f6f13d3
     - pdr_top
     - routed, ECO (port buffers)
     - +59.4 (flow)
     - 0
     - +10.3 (flow)
     - 303
     - 0
     - -
     - top_layout.rst
   * - 9
     - f6f13d3, trial
     - pdr_top
     - routed (no rows between the memory columns)
     - +33.0 (flow)
     - 0
     - +10.8 (flow)
     - 269
     - 0
     - -
     - top_layout.rst
   * - 10
     - 2a0b47b
     - pdr_top
     - whole sign-off, FAIL
     - -0.04
     - -0.04
     - -12.4 (SS)
     - 282
     - 0
     - 5,658
     - top_layout.rst
   * - 11
     - 2a0b47b, trial
     - pdr_top
     - routed (chains by clock gate), rejected
     - +55.6 (flow)
     - 0
     - +10.0 (flow)
     - 439
     - 0
     - -
     - top_layout.rst
   * - 12
     - 9de919c
     - pdr_top
     - routed, ECO (input hold and slew margins)
     - +21.8 (flow)
     - 0
     - +10.0 (flow)
     - 191
     - 0
     - -
     - top_layout.rst
   * - 13
     - 59785bf
     - pdr_top
     - routed, ECO, sign-off PASS
     - +38.5
     - 0
     - +12.7
     - 337
     - 0
     - 5,944
     - top_signoff.rst
   * - 14
     - 148856d
     - pdr_top
     - routed, ECO, sign-off PASS; flat timing, scan shift and layout checks pass
     - +38.5
     - 0
     - +12.7
     - 337
     - 0
     - 5,944
     - top_signoff.rst
   * - 15
     - 626d805
     - both
     - clean clone, make signoff: SIGNOFF PASS at both levels, every project check passes
     - +13.8 tile, +38.5 top
     - 0
     - +7.3 tile, +12.7 top
     - 337
     - 0
     - 2,341 tile, 5,944 top
     - top_signoff.rst
   * - 16
     - 148856d, trial
     - both
     - tile repair and views on extraction; tile PASS, top FAIL on port skew (57 ps)
     - +32.0 tile, +58.3 top
     - 0
     - +11.2 tile, +9.6 top
     - 195
     - 0
     - 2,357 tile, 5,845 top
     - top_signoff.rst
   * - 17
     - 148856d, trial
     - pdr_top
     - port registers balanced on the routed top; port skew unchanged
     - +58.3 (run 16)
     - 0
     - -
     - 195
     - 0
     - -
     - top_signoff.rst
   * - 18
     - 148856d
     - pdr_top
     - static IR drop by the flow's script on run 14's placement: 2.47% VDD, 1.79% VSS; trials 2.49% VDD (M8 and M9 at the sign-off's resistance), 4.03% VSS (routed top); sign-off 1.54%
     -
     -
     -
     -
     -
     -
     - top_ir.rst
   * - 19
     - 315c0c2, trial
     - pdr_top
     - hold budgets against the fast corner's own reference, chains by clock gate, no hold repair at the tree; sign-off timing alone: FAIL on port skew (47.9 ps)
     - +43.6
     - 0
     - +5.4
     - 122, 328
     - 0
     - -
     - top_closure.rst
   * - 20
     - 315c0c2, trial
     - pdr_top
     - hold repaired on extraction alone, port registers balanced to the mean over all registers; sign-off timing alone: PASS, port skew 37.9 ps
     - +57.6
     - 0
     - +5.0
     - 131, 273
     - 0
     - -
     - top_closure.rst
   * - 21
     - 3d810c2
     - both
     - whole sign-off, tile PASS and top PASS: tile views on extraction, 4,875 hold buffers in the top, port skew 34.2 ps
     - +32.0 tile, +103.1 top
     - 0
     - +11.2 tile, +5.4 top
     - 70, 122
     - 0
     - 2,357 tile, 5,305 top
     - top_closure.rst
   * - 22
     - 3d810c2, trial
     - pdr_top
     - placement for routability as well as timing; not kept
     - +29.8 after the tree
     - -
     - -
     - 62, 422
     - -
     - -
     - top_closure.rst
   * - 23
     - 3d810c2
     - pdr_top
     - hand-off views read back by make handoff-check: PASS
     - -
     - -
     - -
     - -
     - -
     - -
     - handoff_views.rst
   * - 24
     - d3921d1, trial
     - pdr_top
     - soft placement blockages at the ends of the memory pairs; not kept
     - +125.5 flow
     - -
     - +4.0 flow
     - 896, 795
     - -
     - -
     - top_closure.rst
   * - 25
     - d3921d1
     - both
     - make signoff on a clean clone, 33 min: tile PASS, top PASS, figures as run 21, project checks pass
     - +32.0 tile, +103.1 top
     - 0
     - +11.2 tile, +5.4 top
     - 70, 122
     - 0
     - 2,357 tile, 5,305 top
     - top_closure.rst
   * - 26
     - 8586cb6
     - both
     - signoff run --release on a clean clone after run 25: tile PASS, top PASS
     - +32.0 tile, +103.1 top
     - 0
     - +11.2 tile, +5.4 top
     - 70, 122
     - 0
     - 2,357 tile, 5,305 top
     - release_1_0.rst
   * - 27
     - 0f774bd and before
     - pdr_top
     - trials of the designed clock tree, the placer's buffering, gate places, leaf cells, gated delay and the hold margin, to the ECO stage and a sign-off of timing, clocks, slew and power; not kept
     - +54.3 to +72.2
     - 0
     - +2.7 to +7.8
     - 101 to 885 before repair
     - -
     - -
     - top_clock.rst
   * - 28
     - 4b05dea
     - both
     - whole sign-off with --record: tile PASS, top PASS; project checks pass; mean insertion delay 356 ps at SS
     - +32.0 tile, +72.0 top
     - 0
     - +11.2 tile, +7.8 top
     - 885, 569
     - 0
     - 2,357 tile, 5,146 top
     - top_clock.rst
   * - 29
     - 4b05dea
     - pdr_top
     - hand-off views written from run 28 and read back: PASS
     - -
     - -
     - -
     - -
     - -
     - -
     - top_clock.rst
   * - 30
     - 7223930
     - both
     - make signoff on a clean clone, 34 min: tile PASS, top PASS, figures as run 28, project checks pass
     - +32.0 tile, +72.0 top
     - 0
     - +11.2 tile, +7.8 top
     - 885, 569
     - 0
     - 2,357 tile, 5,146 top
     - release_1_1.rst
   * - 31
     - 7223930
     - both
     - signoff run --release on the clone of run 30: tile PASS, top PASS
     - +32.0 tile, +72.0 top
     - 0
     - +11.2 tile, +7.8 top
     - 885, 569
     - 0
     - 2,357 tile, 5,146 top
     - release_1_1.rst
   * - 32
     - 7223930
     - pdr_top
     - DRC of run 28's GDS with --seed 2 and --seed 3: PASS each; 476 of 1,288 windows judged over three draws
     - -
     - -
     - -
     - -
     - 0
     - -
     - release_1_1.rst
   * - 33
     - 806749c
     - both
     - gated tile, first layout: tile setup +27.1 ps at the sign-off (slack group), 5.43 mW; top on release 1.1's clock stage, mean insertion 480 ps at SS in the flow; not kept
     - +27.1 tile
     - 0
     - +10.4 tile
     - -
     - -
     - -
     - release_1_2.rst
   * - 34
     - b7d20f5
     - both
     - tile ECO repairs setup to 30 ps; first pass reads no state; sign-off slack, power, clocks groups: tile 5.43 mW, top's own cells 7.61 mW, port skew 19.8 ps
     - +40.9 tile, +56.4 top
     - 0
     - +10.4 tile, +6.0 top
     - -
     - -
     - -
     - release_1_2.rst
   * - 35
     - ad96ecc
     - both
     - router's own options moved to a hook file: rebuilt, figures of the flow unchanged from run 34
     - +31.2 tile, +54.9 top (flow)
     - 0
     - -
     - -
     - -
     - -
     - release_1_2.rst
   * - 36
     - fd0f249
     - pdr_top
     - taps without trees, delay below the earlier loads: top's own cells 7.08 mW; port skew 37.4 ps, 9.5 ps inside the window
     - +72.0
     - 0
     - +7.3
     - -
     - -
     - -
     - release_1_2.rst
   * - 37
     - b6a36ad
     - pdr_top
     - stream port registers on the stream input's branch: port skew 38.5 ps (a scan port register), top's own cells 7.01 mW
     - +64.6
     - 0
     - +10.0
     - -
     - -
     - -
     - release_1_2.rst
   * - 38
     - 8c32673
     - both
     - whole sign-off with --record: tile PASS, top PASS; project checks pass; mean insertion delay 375 ps at SS; power 99.50 mW
     - +40.9 tile, +67.4 top
     - 0
     - +10.4 tile, +10.0 top
     - 85, 75
     - 0
     - 2,355 tile, 5,036 top
     - release_1_2.rst
   * - 40
     - e496d9e
     - pdr_top
     - hand-off views written from run 38 and read back: PASS
     - -
     - -
     - -
     - -
     - -
     - -
     - release_1_2.rst
   * - 39
     - 6419145
     - both
     - make signoff on a clean clone, 33 min: tile PASS, top PASS, figures as run 38, project checks pass
     - +40.9 tile, +67.4 top
     - 0
     - +10.4 tile, +10.0 top
     - 85, 75
     - 0
     - 2,355 tile, 5,036 top
     - release_1_2.rst
   * - 41
     - 6419145
     - both
     - signoff run --release on the clone of run 39: tile PASS, top PASS
     - +40.9 tile, +67.4 top
     - 0
     - +10.4 tile, +10.0 top
     - 85, 75
     - 0
     - 2,355 tile, 5,036 top
     - release_1_2.rst
   * - 42
     - 0533d48 to ae0436c
     - pdr_top
     - trials of the band's arrangement on release 1.2's tile, global route and whole layout at 4 threads, seeds 1 to 3
     - -
     - -
     - -
     - 29/29 to 812/529
     - 0 where routed
     - -
     - release_1_3.rst
   * - 43
     - ae0436c
     - both
     - whole sign-off with --record on one build: tile PASS, top PASS; project checks pass
     - +40.9 tile, +53.8 top
     - 0
     - +10.4 tile, +10.0 top
     - 63, 63
     - 0
     - 2,355 tile, 5,169 top
     - release_1_3.rst
   * - 44
     - 06029a9
     - pdr_top
     - hand-off views written from run 43 and read back: PASS
     - -
     - -
     - -
     - -
     - -
     - -
     - release_1_3.rst
   * - 45
     - ae0436c
     - pdr_top
     - layout of run 43's floorplan with placer seeds 2 and 3, 4 threads, to the ECO stage
     - +73.9, +78.7 (flow)
     - 0
     - +13.0, +13.0 (flow)
     - 43, 71; 81, 92
     - 0, 0
     - -
     - release_1_3.rst
   * - 46
     - 873e1ce
     - both
     - make signoff on a clean clone, 29 min: tile PASS, top PASS, figures as run 43, project checks pass
     - +40.9 tile, +53.8 top
     - 0
     - +10.4 tile, +10.0 top
     - 63, 63
     - 0
     - 2,355 tile, 5,169 top
     - release_1_3.rst
   * - 47
     - 873e1ce
     - both
     - signoff run --release on the clone of run 46
     - +40.9 tile, +53.8 top
     - 0
     - +10.4 tile, +10.0 top
     - 63, 63
     - 0
     - 2,355 tile, 5,169 top
     - release_1_3.rst
   * - 48
     - 8c3f1e2
     - both
     - whole sign-off with spare cells, --record: tile PASS, top PASS; project checks pass
     - +34.4 tile, +52.0 top
     - 0
     - +11.8 tile, +9.5 top
     - 29, 28
     - 0
     - 2,372 tile, 5,014 top
     - release_1_4.rst
   * - 49
     - 8c3f1e2
     - top
     - layout of run 48 with placer seeds 2 and 3, 4 threads, to detailed routing
     - +49.8, +115.5 (flow)
     - 0
     - before the ECO stage
     - 65, 63; 39, 51
     - 0, 0
     - -
     - release_1_4.rst
   * - 50
     - 3f8f013
     - both
     - signoff run --release on run 48's build: tile PASS, top PASS
     - +34.4 tile, +52.0 top
     - 0
     - +11.8 tile, +9.5 top
     - 29, 28
     - 0
     - 2,372 tile, 5,014 top
     - release_1_4.rst
   * - 51
     - 0073f28
     - both
     - make signoff on a clean clone, 38 min: release 1.4's tile from its commit, the metal-only change, the top; tile PASS, top PASS, project checks pass
     - +34.4 tile, +52.0 top
     - 0
     - +11.8 tile, +9.5 top
     - 29, 28 (release 1.4's layout)
     - 0
     - 2,372 tile, 5,014 top
     - release_1_4_1.rst
   * - 52
     - 0073f28
     - top
     - make handoff handoff-check on run 51's build: PASS; abstract and pin order equal to release 1.3's
     - -
     - -
     - -
     - -
     - -
     - -
     - release_1_4_1.rst
   * - 53
     - 0073f28
     - both
     - signoff run --release on the clone of run 51: tile PASS, top PASS
     - +34.4 tile, +52.0 top
     - 0
     - +11.8 tile, +9.5 top
     - 29, 28
     - 0
     - 2,372 tile, 5,014 top
     - release_1_4_1.rst
   * - 54
     - ec7b46e
     - both
     - 1.067 GHz grade, make signoff-grade: tile PASS, top PASS, project checks pass; figures equal run 51's
     - +34.4 tile, +52.0 top
     - 0
     - +11.8 tile, +9.5 top
     - 29, 28
     - 0
     - 2,372 tile, 5,014 top
     - release_2_0.rst
   * - 55
     - cb02e14
     - both
     - 1.2 GHz trial, 4 threads, RVT tile tree: tile sign-off FAIL (power period, record), top after its ECO stage in the flow
     - +33.9 tile, +30.7 top (flow)
     - 0
     - +8.1 tile, +12.6 top (flow)
     - -
     - 0
     - 2,416 tile
     - release_2_0.rst
   * - 56
     - b2c8888
     - both
     - 1.2 GHz trials of the tile's LVT clock tree, 4 threads: tile to its ECO stage, top to routing
     - +30.0 tile (flow), +55.4 top after routing (flow)
     - 0
     - -
     - 88, 78
     - 0
     - -
     - release_2_0.rst
   * - 57
     - 2131f2a
     - both
     - 1.2 GHz grade, make signoff-grade: tile PASS with --record, top FAIL (port window at TT and FF, 48.5 of 41.7 ps); project checks pass
     - +33.7 tile, +42.8 top
     - 0
     - +10.3 tile, +6.2 top
     - 88, 78
     - 0
     - 2,397 tile, 5,266 top
     - release_2_0.rst
   * - 58
     - b2c8888
     - top
     - 1.2 GHz top on placer seeds 2 and 3, to detailed routing
     - -
     - -
     - -
     - 85, 85; 69, 90
     - 0
     - -
     - release_2_0.rst
   * - 59
     - 02c3c1c
     - top
     - 1.2 GHz top, port registers balanced at SS and FF: sign-off FAIL (clock slew 71.1 of 60 ps at TT on the moved flop)
     - +42.5
     - 0
     - +6.2
     - 88, 78
     - 0
     - 5,265
     - release_2_0.rst
   * - 60
     - da350a2
     - top
     - 1.2 GHz top with the moved flop's own clock buffer: sign-off PASS with --record, flat timing passes
     - +42.5
     - 0
     - +6.2
     - 88, 78
     - 0
     - 5,265
     - release_2_0.rst
   * - 61
     - 2565f00
     - top
     - top's metal-only stage on the trial change (PASS, equivalence proved) and its refusals, 4 threads
     - +66.8 (stage)
     - 0
     - +13.0 (stage)
     - -
     - 0
     - -
     - release_2_0.rst
   * - 62
     - 2708f88
     - all four
     - make signoff on a clean clone, 75 min: both grades from nothing, all four levels PASS, project checks pass (the top's metal-only stage and its refusals among them)
     - +34.4, +52.0; +33.7, +42.5
     - 0
     - +11.8, +9.5; +10.3, +6.2
     - 29, 28; 88, 78
     - 0
     - 2,372, 5,014; 2,397, 5,265
     - release_2_0.rst
   * - 63
     - 2708f88
     - top
     - make handoff handoff-check of both grades and make handoff-grades on run 62's build: both grades read back without a fault (11 of 11 each); the top's abstract and pin order equal between grades; the comparison's fault case first stopped on an unmatched edit and refuses a moved pin with commit 275ac41
     - -
     - -
     - -
     - -
     - -
     - -
     - release_2_0.rst
   * - 64
     - 2708f88
     - all four
     - signoff run --release on the clone of run 62: all four levels PASS
     - +34.4, +52.0; +33.7, +42.5
     - 0
     - +11.8, +9.5; +10.3, +6.2
     - 29, 28; 88, 78
     - 0
     - -
     - release_2_0.rst
   * - 65
     - 9f3732e
     - top
     - top's metal-only stage on the trial change found by query, and its refusals, in both grades on run 62's routed tops, 4 threads: PASS (equivalence proved, instances and frozen layers unchanged), seven refusals each
     - +66.8 (stage); +61.3 (stage)
     - 0
     - +13.0 (stage); +13.1 (stage)
     - -
     - 0
     - -
     - top_metal_eco_grades.rst
   * - 66
     - a38a434 to 8a46e33
     - top
     - trials of the top's tree on release 2.0's placements, both grades, to the port window check: memory gates unpadded, the aim, the stream input's count, layers, a balance on global routes, late-register trials, far ungated registers, the 1.067 GHz tile on LVT clock buffers; the check failed four 1.2 GHz trials (up to +36.5 ps at FF)
     - -
     - -
     - -
     - -
     - -
     - -
     - release_2_1.rst
   * - 67
     - 8a46e33
     - top
     - placer seeds 2 and 3 of both grades to detailed routing, 4 threads
     - -
     - -
     - -
     - 74, 74 and 42, 43; 82, 97 and 52, 73
     - 0
     - -
     - release_2_1.rst
   * - 68
     - 15deea5
     - all four
     - make signoff on a clean clone, both grades, 4,682 s: all four levels SIGNOFF PASS, every project check passes, both grades' top metal-only stages and refusals included; port skew 17.5/8.6/6.8 and 29.9/26.0/25.3 ps at SS/TT/FF
     - +34.4, +66.4; +33.7, +63.6
     - 0
     - +11.8, +10.4; +10.3, +10.8
     - 48, 47; 126, 128
     - 0
     - 2,372, 4,859; 2,397, 5,099
     - release_2_1.rst
   * - 69
     - 15deea5
     - all four
     - signoff run --release on the clone of run 68: all four levels PASS
     - +34.4, +66.4; +33.7, +63.6
     - 0
     - +11.8, +10.4; +10.3, +10.8
     - 48, 47; 126, 128
     - 0
     - -
     - release_2_1.rst
   * - 70
     - 15deea5
     - top
     - make handoff handoff-check of both grades and make handoff-grades on run 68's build: 11 of 11 each, the grades' abstracts and pin order equal; each grade's abstract and pin-order file equal to release 2.0's byte for byte
     - -
     - -
     - -
     - -
     - -
     - -
     - release_2_1.rst
   * - 71
     - ce11cb2
     - pdr_top_compact
     - sign-off of the compact top (seed 1, eight threads), local build, SIGNOFF PASS with --record; trials of the ECO stage's slew repair before it
     - +35.8 ps
     - 0
     - +7.7 ps
     - 1,705, 1,234
     - 0
     - 101,527 um2
     - compact_outline.rst
   * - 72
     - c667974
     - pdr_top_compact
     - global route with placer seeds 2 and 3 (four threads)
     - -
     - -
     - -
     - 206, 196; 100, 113
     - -
     - 101,527 um2
     - compact_outline.rst
   * - 73
     - ce11cb2
     - top
     - both grades' 5:2 tops laid out again to the final DEF with the new grid and ECO stage (eight threads); rail check on them and on release 2.0's and 2.1's tops. The 1.067 GHz top then had two whole sign-off runs in a local build: every item passed but record (top cell area +2.8%), then SIGNOFF PASS with --record (setup +59.6 ps, hold +10.4 ps, 99.68 mW). No flat timing, scan shift or layout check was run on either layout, so neither top was signed off; the 1.2 GHz top had no sign-off run
     - +80.3 ps; +63.3 ps (flow)
     - 0
     - +13.0 ps; +13.0 ps (flow)
     - -
     - 0
     - 122,150 um2
     - compact_outline.rst
   * - 74
     - 763ff62
     - 1.067 GHz grade
     - make signoff on a clean clone (eight threads), stopped after the 1.067 GHz grade, 5,058 s: tile and top every item but record, the top also crossings (the core reset in shift) and levels; every project check of the grade passes (layout, scan shift, four-state, flat timing, rail vias, shift clocks, both metal-only stages and refusals)
     - +34.4, +46.8
     - 0
     - +11.8, +5.4 (flat +5.4 in both modes)
     - 83, 87
     - 0
     - 2,372, 4,888
     - release_2_2.rst
   * - 75
     - b1fc693
     - all five
     - in run 74's clone: the compact and 1.2 GHz levels built by their make targets; each level's recorded figures renewed with --record, then signoff run --release: SIGNOFF PASS on all five (the 1.067 GHz top's second run, after a first that read the tile's folder while it was written; the 1.2 GHz top's second run, after a first that failed record on wire length); the compact and 1.2 GHz tops' project checks (flat timing, scan shift, layout, rails, shift clocks, metal-only stage): all pass but two refusals of the compact's metal-only stage
     - +34.4, +46.8; +33.7, +105.6; +35.8
     - 0
     - +11.8, +5.4; +10.3, +7.1; +10.2
     - 83, 87; 65, 75; 319, 322
     - 0
     - 2,372, 4,888; 2,397, 5,179; 6,824
     - release_2_2.rst
   * - 76
     - b1fc693
     - tops
     - make handoff handoff-check of the three tops: 11 of 11 each; handoff-grades equal and its fault refused; handoff-edges of the compact kept and its fault refused
     - -
     - -
     - -
     - -
     - -
     - -
     - release_2_2.rst
   * - 77
     - aafbe21
     - RTL, both levels
     - test vectors for the log table: the model's new check fails on the old cases (44 of 128 moved entries unseen) and passes on the new smoke case; the bench with entry 47 = 88 passes on the old cases and fails smoke on the new (3 result errors); make checks passes with run 75's coverage and mutant figures; CI on a clean clone passed in 726 s; the gate-level group passes on the synthesized top (no routed netlist in that clone)
     - -
     - -
     - -
     - -
     - -
     - -
     - log_table_vectors.rst
   * - 78
     - 3205c93
     - tops and tiles
     - CI (.ci/run) on a clean clone with an empty HOME on an idle machine: passed in 771 s, within the 20-minute aim
     - -
     - -
     - -
     - -
     - -
     - -
     - ci_time.rst
