# Renfrew-PDR

Renfrew-PDR is the photon-depth reconstructor of a long-range SPAD lidar SoC.
It takes 32 x 32-pixel patches of 32-bin photon-count histograms on a 256-bit
AXI4-Stream, refines depth and reflectivity over a configured number of
passes that alternate between rows and columns, and returns each pixel's
state on a 64-bit AXI4-Stream. It is hardened on ASAP7 for a 1.067 GHz core
clock (937.5 ps) as one tile, `pdr_tile`, placed eight times, and a top
level, `pdr_top`, that holds sixteen SRAMs, the rotation network, the
sequencer and an AHB-Lite slave on a 250 MHz fabric clock.

![routed top](runs/images/pdr_top_route.png)

## Status

Releases are named by their commit. Release 1.2 is commit 6419145: `make
signoff` built both levels from nothing in a clean clone of that commit and
passed the whole sign-off and every project check (run 39), and `signoff run
--release` then gave SIGNOFF PASS on both levels there (run 41). The commits
after it change only documents, run records and this README. Release 1.1 (commit 7223930) and release 1.0
(commit b49993b) build from their commits as before. Each release has a
record under `runs/` (Release 1.2, Release 1.1, Release 1.0).

Release 1.2 takes the block's power at its cause: 117.07 mW in release 1.1
and 99.50 mW now (run 38), both on the testbench's sustained workload at the
typical corner. A tile fell from 7.52 to 5.43 mW: every register group that
loads in one step of a pixel now sits behind a clock gate on that step's
strobe, so 2,719 of a tile's 2,857 register bits are gated (519 before) and
the gates remove 51% of the register clock edges (16% before). The gating
plan stands in the specification (tile clock gating) and its review in the
design review (tile clock gating). The top's own cells fell from 7.72 to
7.01 mW, below release 1.0's 7.17 mW: the taps of the designed clock tree no
longer carry trees of their own, delay sits below the earlier gates, and
the gates' leaves stay small LVT cells. The state memories are no longer
read in the first pass, which ignores what it reads. The power table by
unit, kind and register group stands under `runs/power` with its generator,
`scripts/power_groups.py`.

Both levels give SIGNOFF PASS from a build of commit 8c32673 (run 38),
whose RTL and layout scripts are those of release 1.2: the tile `pdr_tile`
and the top `pdr_top`, each with every group of checks, both modes and the
slow, typical and fast corners. The project's own checks pass on the same
build: flat timing across the hierarchy in both modes at both corners, a
scan shift through all nine chains of the top and both of the tile, the
four-state reset check and the layout targets. The hand-off views written
from it read back without a fault (run 40). Timing of paths through the
SRAMs rests on their typical-only views, derated by 10%, and so is an
estimate; the top's SS and FF timing views say so.

RTL freeze was declared at commit 6395c59. Release 1.2 changed the tile's
RTL and the sequencer for power, each change with its reason in the power
table of run 28. The comparison of the new tile RTL with release 1.1's by
the equivalence tool (`make pdr_tile-equiv-release`) gives no answer: no
register of the regrouped pipeline pairs one to one, and no run from reset
was found in which the two differ, so their equality rests on the locked
testbench and stands unproved. Of the enables' stuck-at mutants
(`make pdr_tile-enable-mutants`), all stuck-at-0 and 7 of 19 stuck-at-1 are
caught; the 12 survivors only restore release 1.1's clocking or reload
values that nothing reads (Release 1.2 record).

Open (see `signoff/pending`): the top's global route reports edges over the
capacity that is left after the router's 25% reduction, 85 tracks before
its repair and 75 after it in run 38 (885 and 569 in run 28, 70 and 122 in
run 21), all with free tracks and with no violation after detailed routing.

Missed in release 1.2: the SLVT share of the placed tile is 5.6% by the
layout check, against 5.4% in release 1.1, with nearly the same count of
SLVT cells among fewer cells; the routed tile's share fell from 5.5% to 3.6%.

Weaknesses that no check fails: the tile's gated correlator lanes take
their clock about 40 ps before the weights that feed them, which the tile's
ECO covers by repairing setup to 30 ps; the west strip is the latest branch
of the top's tree, because the stream input's hold registers behind one
gate spread over the strip, and the other branches are padded toward it;
the long branches still come late at FF; the tile bench run in four states
sees `ret_valid` unknown in the first cycle, since the tile registers its
own reset without a reset (two-state runs and the top's four-state check
pass); the DRC deck judges a random fifth of the top's 1,288 windows in
each draw. The design has 121,591 synthesized cells in all (12,683 a tile,
20,127 in the top).

## Targets and results

Figures name their release and run (`runs/index.rst`); sign-off figures are
the command's own.

| Target | Limit | Measured | Release, run, commit |
|---|---|---|---|
| Core clock, tile | 937.5 ps at SS | setup +40.9 ps, hold +10.4 ps (sign-off) | 1.2, 38, 8c32673 |
| Core clock, top | 937.5 ps at SS | setup +67.4 ps, hold +10.0 ps (sign-off) | 1.2, 38, 8c32673 |
| Flat timing, both levels | met in both modes | setup +40.9 ps at SS, hold +10.0 ps at FF, func and shift | 1.2, flat timing on 38 |
| Clock tree, core clock | port registers within 5% of the period | insertion delay 343 to 425 ps (mean 375) at SS and 188 to 254 ps (mean 215) at FF over all 29,649 registers; port skew 35.2 ps (limit 46.9) | 1.2, flat timing on 38; 38 |
| Clock tree, core clock, before | | mean 356 ps at SS, port skew 23.7 ps (1.1, run 28); mean 594 ps at SS, port skew 34.2 ps (1.0, run 21) | 1.1, 28; 1.0, 21 |
| Patch interval, 16 passes | at most 17,500 cycles | 17,440 | 1.2, bench `workload`, 38 |
| Tile outline | 2:1, 58%, at most 3,700 um2 | 85.32 x 42.66 um (3,640 um2, core 83.16 x 40.50), 57.3% of synthesized cells | 1.2, 38 |
| Top outline | about 5:2, at most 123,000 um2 | 551.72 x 221.40 um (2.49:1, 122,150 um2), core = die, 136 um band | 1.2, 38 |
| Keep-out | 4% of the top, all layers | 3.98% (84.24 x 57.78 um), blocked on M1 to M9 | 1.2, layout check, 38 |
| Tile channels | at most 10 um | 7.99 to 8.04 um | 1.2, layout check, 38 |
| SLVT share | at most 32% a level | tile 5.6% placed, 3.6% routed; top 2.6% placed, 0.1% routed | 1.2, layout check, flow and cell report, 38 |
| Static IR drop | 1% tile, 2% top | tile 0.28%, top 1.33% (9.3 mV), an estimate, since the memories count with their stated power (sign-off, bump feed points) | 1.2, 38 |
| Power | | 99.50 mW: tiles 8 x 5.43 mW, memories 49.1 mW (an estimate), top's own cells 7.01 mW; 117.07 mW in 1.1 | 1.2, 38 |
| Band routing | no global-route overflow | 85 tracks before repair and 75 after it over the reduced capacity, 0 router violations | open; 1.2, 38 |
| Coverage | 90% of lines and branches | tile 99.1%, 98.3%; top 98.2%, 97.6% | 1.2, 38 |
| Mutants | the specification's bars | tile 100% (control 100%); top 90% (control 95%) | 1.2, 38 |
| Tile cells | estimate 27,000 | 12,683 | 1.2, 38 |
| Top's own cells | estimate 18,000 | 20,127 synthesized, 12,834 added by the layout | 1.2, 38 |

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's `lock`, `design`, `bench` and `coverage`
checks on both levels and `mutants` on the top, the model's self-check, synthesis of both levels and
the tile's layout through global placement (failing on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), an equivalence proof of the placed tile's netlist
against the RTL, `signoff run --early` on both levels, and the project's
layout and scan target checks on the tile. `make signoff` rebuilds every
level from a clean checkout to GDS and runs the whole sign-off and the
project's own scripts, the top's layout and scan checks and flat timing
among them. `make handoff` writes the views for chip integration into
`build/handoff` (integration notes), and `make handoff-check` reads them
back in a session of their own and fails where they disagree.
`make power-groups` writes the power table by unit, kind and register group
from the sign-off's power, `make pdr_tile-enable-mutants` runs the stuck-at
mutants of the tile's clock-gate enables, and `make pdr_tile-equiv-release`
compares the tile's RTL with a release (`REFERENCE`, 7223930 by default).
`make pdr_top-clock-branches` and `make pdr_top-hold-correlation` measure
the routed top's clock arrivals by clock-gate branch and the flow's hold
slack against the sign-off's, and `make pdr_top-cells` counts the cells that
the layout added by step, place and path, with the top's own power by group
from the sign-off's power of each cell. `make pictures` redraws the pictures
under `runs/images`.

Tools needed: the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD and OpenSTA,
Verilator, Yosys, KLayout, Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models` holds simulation models of the SRAMs and the clock-gate cell |
| `model/` | bit-exact Python reference model and the generator of `tests/cases` |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC of each level and mode |
| `flow/` | layout scripts: `flow/lib` shared procedures, `flow/pdr_tile`, `flow/pdr_top` |
| `tools/` | everything specific to the tools, with their versions |
| `scripts/` | the project's own checks (layout targets, scan shift, four-state, flat timing) |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `runs/` | run table, run records and layout pictures |
