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

Releases are named by their commit. Release 2.0 is commit 2708f88. It
carries two speed grades from one RTL and one flow: 1.067 GHz (levels
`pdr_tile` and `pdr_top`) and 1.2 GHz (levels `pdr_tile_1200` and
`pdr_top_1200`, built with `GRADE=1200` into `build/grade_1200`), which chip integration can drop in for each other: the
outlines, ports, pin order, keep-out, band arrangement and spare cells are
the same, and the top's abstract and pin-order file of the two grades are
equal byte for byte (run 63). `make signoff` built both grades from
nothing in a clean clone of 2708f88 and passed the whole sign-off of all
four levels and every project check (run 62), and `signoff run
--release` gave SIGNOFF PASS on all four there (run 64). The RTL
did not change, so the 1.067 GHz grade is release 1.4.1's build (release
1.4's tile, built from its commit into `build/base`, with the metal-only
change). Release 1.4.1 is 0073f28, 1.4 is 3f8f013, 1.3 is 873e1ce, 1.2 is
6419145, 1.1 is 7223930 and 1.0 is b49993b. CI passed on a clean clone of
2708f88 with an empty HOME in 700 s, both grades' early checks included
(450 to 524 s for the 1.067 GHz grade alone before). The commits after
2708f88 change only documents, run records, this README and the hand-off
comparison's fault case, which is not part of `make signoff`. Each release
has a record under `runs/` (Release 2.0, Release 1.4.1 and earlier).

The 1.2 GHz grade is synthesized at its own period, which closes the tile's
datapath (49 to 126 ps short at 833.3 ps on release 1.4's netlist) for 2.5%
more synthesized area, and the tile's clock tree now takes LVT buffers,
which lowers the tile's insertion from 183 to 152 ps, levels the weights'
clock with the correlator lanes', and lowers the aim to which the top
balances its branches. The top's ECO stage now keeps port registers inside
the window at FF as well as SS. The plan was reviewed before the grade was
built (design review, speed grade 1.2 GHz). The top's metal-only stage now
passes its equivalence step: the tiles' `scan_in` pins, which the RTL ties
off, are tied to 0 in the comparison's copy, and every other pin is
compared (Release 2.0 record).

Open (see `signoff/pending`): the top's global route still reports edges
over the capacity that is left after the router's 25% reduction, in both
grades: 29/28, 65/63 and 39/51 tracks before and after repair with placer
seeds 1 to 3 at 1.067 GHz, 88/78, 85/85 and 69/90 at 1.2 GHz, all with free
tracks and with no violation after detailed routing.

Weaknesses that no check fails: at 1.2 GHz, 102 of the tile's 2,820
register inputs cannot take an AND2 spare from their nearest group and keep
setup, so a late fix there needs a new layout (11 at 1.067 GHz); a fix made
by metal in one grade's tile applies to that grade alone; the 1.2 GHz tile
fills 59.4% of the shared outline (58.0% at 1.067 GHz; past 62% the grade
would need its own outline); the top's tree pads every branch toward the
latest, now the stream input's at the west edge; a used spare flip-flop is
outside the scan chains and has no reset of its own; the ties of the spares
have no load limit in the kit's Liberty; a change's gates are mapped one at
a time; the DRC deck judges a random fifth of the top's windows in each
draw. The design has 121,567 synthesized cells in all at 1.067 GHz and
125,747 at 1.2 GHz.

## Targets and results

Figures name their run (`runs/index.rst`); sign-off figures are the
command's own. The 1.067 GHz column is release 1.4.1's layout, rebuilt in
run 62 with the figures of run 51.

| Target | Limit | 1.067 GHz | 1.2 GHz | Run |
|---|---|---|---|---|
| Core clock, tile | the grade's period at SS | setup +34.4 ps, hold +11.8 ps | setup +33.7 ps, hold +10.3 ps | 62 |
| Core clock, top | the grade's period at SS | setup +52.0 ps, hold +9.5 ps | setup +42.5 ps, hold +6.2 ps | 62 |
| Flat timing, both levels | met in both modes | setup +34.4 ps at SS, hold +6.7 ps (func) and +7.4 ps (shift) at FF | setup +33.7 ps at SS, hold +6.2 ps in both modes at FF | 62 |
| Clock tree, core clock | port registers within 5% of the period; mean insertion at SS at most 380 ps | mean 368.2 ps at SS, 214.1 ps at FF; port skew 11.9 ps (limit 46.9) | mean 340.1 ps at SS, 201.9 ps at FF; port skew 36.2 ps (limit 41.7) | 62 |
| Patch interval, 16 passes | at most 17,500 cycles | 17,440 | 17,440 (14.5 us) | bench `workload`, 62 |
| Tile outline | 2:1, 58% at the RTL freeze, at most 3,700 um2 | 85.32 x 42.66 um (3,640 um2), 58.0% of synthesized and spare cells | the same outline, 59.4% | layout check, 62 |
| Top outline | about 5:2, at most 123,000 um2 | 551.72 x 221.40 um (122,150 um2), 136 um band | the same | 62 |
| Keep-out | 4% of the top, all layers | 3.98% (84.24 x 57.78 um), M1 to M9 and the bump layer | the same | layout check, 62 |
| Tile channels | at most 10 um | 7.99 to 8.04 um | the same | layout check, 62 |
| SLVT share | at most 32% a level | tile 2.6% placed, 3.1% routed; top 3.8%, 0.1% | tile 4.0%, 4.3%; top 7.1%, 4.1% | layout check and flow, 62 |
| Static IR drop | 1% tile, 2% top | tile 0.29%, top 1.46% (estimate) | tile 0.31%, top 1.33% (estimate) | 62 |
| Power | | 99.33 mW: tiles 8 x 5.43, top's own cells 6.86, memories 49.02 (estimate) | 112.37 mW: 8 x 6.18, 8.09, 54.87 | 62 |
| Spare cells | | tile 240 (21.7 um2), top 270 (24.4 um2) | the same | `runs/spares` |
| Spare reach, tile | | 99.6% of register inputs keep setup with an AND2 | 96.4% | `make pdr_tile-spare-reach` |
| Band routing | no global-route overflow | 29/28 (65/63, 39/51 on seeds 2 and 3) | 88/78 (85/85, 69/90) | open; 48, 49; 60, 58 |
| Coverage | 90% of lines and branches | tile 99.1%, 98.3%; top 98.2%, 97.6% | the same RTL, the same | 62 |
| Mutants | the specification's bars | tile 100% (control 100%); top 90% (control 95%) | the same | 62 |
| Tile cells | estimate 27,000 | 12,683 synthesized (release 1.4's netlist), 240 spares | 13,209 synthesized, 240 spares | 62 |
| Top's own cells | estimate 18,000 | 20,103 synthesized, 32,618 placed | 20,075 synthesized, 37,610 placed | 62 |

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
from the sign-off's power of each cell. `make pdr_top-groute` runs the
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
