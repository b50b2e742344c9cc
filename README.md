# Renfrew-PDR

Renfrew-PDR is the photon-depth reconstructor of a long-range SPAD lidar SoC.
It takes 32 x 32-pixel patches of 32-bin photon-count histograms on a 256-bit
AXI4-Stream, refines depth and reflectivity over a configured number of
passes that alternate between rows and columns, and returns each pixel's
state on a 64-bit AXI4-Stream. It is hardened on ASAP7 in two speed grades,
for a 1.067 GHz (937.5 ps) and a 1.2 GHz (833.3 ps) core clock, as one tile, `pdr_tile`, placed eight times, and a top
level, `pdr_top`, that holds sixteen SRAMs, the rotation network, the
sequencer and an AHB-Lite slave on a 250 MHz fabric clock.

![routed top](runs/images/pdr_top_route.png)

## Status

Releases are named by their commit. Release 2.1 is commit 15deea5. It
carries two speed grades from one RTL and one flow: 1.067 GHz (levels
`pdr_tile` and `pdr_top`) and 1.2 GHz (levels `pdr_tile_1200` and
`pdr_top_1200`, built with `GRADE=1200` into `build/grade_1200`), which
chip integration can drop in for each other: the outlines, ports, pin
order, keep-out, band arrangement and spare cells are the same, and the
top's abstract and pin-order file of each grade are equal byte for byte to
release 2.0's (run 70). `make signoff` built both grades from nothing in a
clean clone of 15deea5 and passed the whole sign-off of all four levels and
every project check (run 68), and `signoff run --release` gave SIGNOFF PASS
on all four there (run 69). Release 2.0 is 2708f88, 1.4.1 is 0073f28, 1.4
is 3f8f013, 1.3 is 873e1ce, 1.2 is 6419145, 1.1 is 7223930 and 1.0 is
b49993b. CI passed on a clean clone of 03f3366 with an empty HOME in
958 s, beside the release runs, and on 02c9839 in 566 s with the machine
otherwise quiet; it now also runs the 1.2 GHz grade's bench at its own
clock (524 to 700 s for release 2.0). The commits after 15deea5
change only documents, run records, this README and the pictures, and add
`make pdr_top-clock-table`, which `make signoff` does not use. Each release
has a record under `runs/` (Release 2.1 and earlier).

Release 2.1 changes the top's clock tree in both grades. A gate that clocks
a memory alone is no longer padded up to its tap's latest load, so each
memory is clocked a leaf tree ahead of its feeders, which took 2,672 and
3,091 hold buffers at the memories' inputs before. The branch balance aims
at the south tile pairs, the deepest sinks, instead of the latest estimate.
The stream input's branch stays as early at FF as the port window allows,
where its inputs count their hold budgets from. Ungated registers far from
their branch's centre get a buffer of their own, late port registers are
moved up their tree by trial, and the flow checks the port window at SS,
TT and FF and fails the build outside three quarters of it. The plan was
reviewed before the release was built (design review, core clock tree to a
designed aim). The top's metal-only stage and its refusals now run in both
grades, with a trial change that finds its cells by query, and the 1.2 GHz
levels have design files of their own, so that the sign-off's activity run
counts the grade's clock edges.

The release's goals against release 2.0 are met only in part: the cells
that the top's layout adds fell by 20.4% at 1.2 GHz and by 13.9% at
1.067 GHz, against a goal of 15%, and the top's own power rose by 0.6% and
2.6%, against a goal of 5% less (Release 2.1 record, goals missed).

Open (see `signoff/pending`): the top's global route still reports edges
over the capacity that is left after the router's 25% reduction, in both
grades: 48/47, 74/74 and 42/43 tracks before and after repair with placer
seeds 1 to 3 at 1.067 GHz, 126/128, 82/97 and 52/73 at 1.2 GHz, all with
free tracks and with no violation after detailed routing.

Weaknesses that no check fails: the flow's extraction reads long clock
wires up to 5 ps earlier than the sign-off's, which the port registers'
balance at 0.6 of the window must cover; the scan chains' ends lie in any
branch, and the port window holds them only by moving them up their trees;
a delay buffer is larger than half the window, so a late clock fix there
may need a new layout; at 1.2 GHz, 102 of the tile's 2,820 register inputs
cannot take an AND2 spare from their nearest group and keep setup (11 at
1.067 GHz); a fix made by metal in one grade's tile applies to that grade
alone; the 1.2 GHz tile fills 59.4% of the shared outline (58.0% at
1.067 GHz; past 62% the grade would need its own outline); a used spare
flip-flop is outside the scan chains and has no reset of its own; the ties
of the spares have no load limit in the kit's Liberty; a change's gates are
mapped one at a time; the DRC deck judges a random fifth of the top's
windows in each draw. The design has 121,567 synthesized cells in all at
1.067 GHz and 125,747 at 1.2 GHz.

## Targets and results

Figures name their run (`runs/index.rst`); sign-off figures are the
command's own. Both columns are release 2.1's build in a clean clone
(run 68); the 1.067 GHz grade's tile is release 1.4's with the metal-only
change.

| Target | Limit | 1.067 GHz | 1.2 GHz | Run |
|---|---|---|---|---|
| Core clock, tile | the grade's period at SS | setup +34.4 ps, hold +11.8 ps | setup +33.7 ps, hold +10.3 ps | 68 |
| Core clock, top | the grade's period at SS | setup +66.4 ps, hold +10.4 ps | setup +63.6 ps, hold +10.8 ps | 68 |
| Flat timing, both levels | met in both modes; hold at least +5 ps at FF | setup +34.4 ps at SS, hold +10.4 ps in both modes at FF | setup +33.7 ps at SS, hold +10.3 ps in both modes at FF | 68 |
| Clock tree, core clock | port registers within 5% of the period (release: three quarters of it, 35.2 and 31.2 ps, at SS, TT and FF); mean insertion at SS at most 380 ps | mean 368.5 ps at SS (320.8 to 406.2), 214.2 ps at FF; port skew 17.5, 8.6, 6.8 ps at SS, TT, FF | mean 338.8 ps at SS (264.1 to 384.3), 200.9 ps at FF; port skew 29.9, 26.0, 25.3 ps | 68 |
| Patch interval, 16 passes | at most 17,500 cycles | 17,440 | 17,440 (14.5 us) | bench `workload`, 68 |
| Tile outline | 2:1, 58% at the RTL freeze, at most 3,700 um2 | 85.32 x 42.66 um (3,640 um2), 58.0% of synthesized and spare cells | the same outline, 59.4% | layout check, 68 |
| Top outline | about 5:2, at most 123,000 um2 | 551.72 x 221.40 um (122,150 um2), 136 um band | the same | 68 |
| Keep-out | 4% of the top, all layers | 3.98% (84.24 x 57.78 um), M1 to M9 and the bump layer | the same | layout check, 68 |
| Tile channels | at most 10 um | 7.99 to 8.04 um | the same | layout check, 68 |
| SLVT share | at most 32% a level | tile 2.6% placed, 3.1% routed; top 3.8%, 0.2% | tile 4.0%, 4.3%; top 7.1%, 10.3% | layout check and flow, 68 |
| Static IR drop | 1% tile, 2% top | tile 0.29%, top 1.25% (estimate) | tile 0.31%, top 1.33% (estimate) | 68 |
| Power | | 99.50 mW: tiles 8 x 5.43, top's own cells 7.03, memories 49.02 (estimate) | 112.42 mW: 8 x 6.18, 8.13, 54.87 | 68 |
| Cells added by the top's layout | release goal: 15% fewer than release 2.0 | 10,866, 13.9% fewer than 12,620 (missed) | 14,080, 20.4% fewer than 17,678 | 68 |
| Top's own power | release goal: 5% less than release 2.0 | 7.03 mW against 6.86 (missed) | 8.13 mW against 8.09 (missed) | 68 |
| Spare cells | | tile 240 (21.7 um2), top 270 (24.4 um2) | the same | `runs/spares` |
| Spare reach, tile | | 99.6% of register inputs keep setup with an AND2 | 96.4% | `make pdr_tile-spare-reach` |
| Band routing | no global-route overflow | 48/47 (74/74, 42/43 on seeds 2 and 3) | 126/128 (82/97, 52/73) | open; 68, 67 |
| Coverage | 90% of lines and branches | tile 99.1%, 98.3%; top 98.2%, 97.6% | the same RTL, the same | 68 |
| Mutants | the specification's bars | tile 100% (control 100%); top 90% (control 95%) | the same | 68 |
| Tile cells | estimate 27,000 | 12,683 synthesized (release 1.4's netlist), 240 spares | 13,209 synthesized, 240 spares | 68 |
| Top's own cells | estimate 18,000 | 20,103 synthesized, 30,872 routed | 20,075 synthesized, 34,029 routed | 68 |

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's `lock`, `design`, `bench` and `coverage`
checks on both levels and `mutants` on the top, the model's self-check, synthesis of both levels and
the tile's layout through global placement (failing on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), an equivalence proof of the placed tile's netlist
against the RTL, `signoff run --early` on both levels, and the project's
layout and scan target checks on the tile; it then repeats for the 1.2 GHz
grade what its period changes (synthesis, the tile's placement, its proof
and layout check, both early runs, and the bench at the grade's clock). The
1.2 GHz levels have design files of their own that state their clock, and
`make check-design-grades` fails where they differ from the 1.067 GHz ones
in anything else. `make signoff` rebuilds every level
of both grades from a clean checkout to GDS and runs the whole sign-off and
the project's own scripts, the top's layout and scan checks and flat timing
among them. Any target builds the 1.2 GHz grade with `GRADE=1200
BUILD=build/grade_1200`. `make handoff` writes the views for chip
integration into `build/handoff` (integration notes), and `make
handoff-check` reads them back in a session of their own and fails where
they disagree; `make handoff-grades` compares the two grades' abstracts and
pin-order files byte for byte. `make pdr_tile-path-classes` and `make
pdr_top-path-classes` (`STAGE=`, `CLASS_GRADE=`) give the worst slack of
each path class, and `make pdr_tile-spare-reach` the share of the tile's
register inputs that can take an AND2 spare and keep setup.
`make power-groups` writes the power table by unit, kind and register group
from the sign-off's power, `make pdr_tile-enable-mutants` runs the stuck-at
mutants of the tile's clock-gate enables, and `make pdr_tile-equiv-release`
compares the tile's RTL with a release (`REFERENCE`, 7223930 by default).
`make pdr_top-clock-branches` and `make pdr_top-hold-correlation` measure
the routed top's clock arrivals by clock-gate branch and the flow's hold
slack against the sign-off's, and `make pdr_top-cells` counts the cells that
the layout added by step, place and path, with the top's own power by group
from the sign-off's power of each cell. `make pdr_top-clock-table` gives
the routed top's clock tree by role and branch, the aim that the balance
used and the hold buffers by the path they stand on, and the flow's own
check of the port registers' window at SS, TT and FF writes
`reports/6_eco.port_window`. `make pdr_top-groute` runs the
route stage's global routing alone, to judge a floorplan before detailed
routing, and `scripts/band_wiring.py` writes the band's wiring table from
`build/pdr_top/reports/wiring_3_place.txt` (made by that name) and, with a
route's guides, the usage of the band's gcell edges. `PLACE_SEED` draws
another placement. `make pictures` redraws the pictures under
`runs/images`. `make pdr_tile-metal-eco` applies the change that
`PDR_TILE_ECO_CHANGE` names to the routed base (`PDR_TILE_ECO_BASE`) and
runs its checks, and `make pdr_top-metal-eco PDR_TOP_ECO_CHANGE=...` does
the same on the top in a folder of its own. `make eco-check-faults` shows
the instance and frozen-layer checks refusing layouts made bad from a
routed database and its GDS (`ECO_BASE_ODB`, `ECO_BASE_GDS`): a resized or
moved cell, an added M1 rectangle or missing cell layouts, while an added
M2 rectangle passes; `make pdr_tile-metal-eco-faults` shows the equivalence
step refusing the base's netlist, which misses the change, and the stage
refusing a change with more AND2 gates than spares within reach. `make
pdr_top-eco-check-faults` runs the same layout faults on the routed top, and
`make pdr_top-metal-eco-faults` shows the top's stage refusing a change that
inverts `res_tvalid` (equivalence), inverters with no spare within 80 um,
the trial change routed on M2 and M3 alone (routing), delay cells on the
`hist_tready` path (timing), and queries that find no cell or more than one.
`make signoff` runs the top's stage and its refusals in both grades. `make check-xprop-tile` and `make check-xprop-tile-gates` run the
tile alone from an unknown start through a reset, in RTL and on the routed
netlist.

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
