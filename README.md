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

Releases are named by their commit. Release 1.4.1 is commit 0073f28: `make
signoff` built it from nothing in a clean clone of that commit and passed
the whole sign-off of both levels and every project check (run 51), and
`signoff run --release` then gave SIGNOFF PASS on both levels there (run
53). Release 1.4 is commit 3f8f013 (sign-off run 48, `--release` run 50);
release 1.3 is 873e1ce, 1.2 is 6419145, 1.1 is 7223930 and 1.0 is b49993b.
The commits after a release change only documents, run records and this
README. The hand-off views of release 1.4.1 read back without a fault (run
52), and CI passed on a clean clone of 0073f28. Each release has a record
under `runs/` (Release 1.4.1, Release 1.4, Release 1.3 and earlier).

Release 1.4 adds spare cells to both levels and a metal-only ECO stage
(Renfrew-PDR specification, Spare cells and metal-only changes). A group of
15 spares (a flip-flop on its domain's clock, NAND2, NOR2, AND2, OR2, AO22,
inverters, a buffer, a delay cell and ties) stands at each point of a 4 x 4
grid in the tile and at the top's sequencer, AHB-Lite slave, stream input,
network strips, feeder channels, result path and east band: 240 cells in
each tile and 270 in the top, fixed at placement, 0.9% and 0.5% of each
level's cell area, 0.4% of the tile's power. The ECO stage (`make
pdr_tile-metal-eco`, `make pdr_top-metal-eco`) maps a written list of
connections onto the nearest free spares, routes only the changed nets, and
fails on a changed instance, a change in the layers below V1, a netlist
that the equivalence tool does not prove equal to the changed RTL, a spare
beyond reach, a routing violation or negative slack. The plan was reviewed
before it was built (design review, spare cells and metal-only changes).

Release 1.4.1 is the first such change: the tile's `ret_valid` now clears
on its pin reset too, so that it is 0 from the first clock edge of a reset
(the four-state check of the tile alone, `make check-xprop-tile`, failed on
release 1.4 and passes now, in RTL and on the changed netlist). The change
took one AND2 spare and five rerouted nets on release 1.4's routed tile; no
cell, placement, clock tree or other wire of the tile changed, its
abstract is unchanged, and the top's layout is release 1.4's. `make
signoff` builds release 1.4's tile from its own commit into `build/base`
(with `git archive`, so the clone needs its history) and applies the
change (Release 1.4.1 record).

Open (see `signoff/pending`): the top's global route still reports edges
over the capacity that is left after the router's 25% reduction: 29
tracks before its repair and 28 after it in run 48 (65/63 and 39/51 with
placer seeds 2 and 3), all with free tracks and with no violation after
detailed routing.

Missed in release 1.4 against release 1.3: the tile's setup slack fell from
+40.9 to +34.4 ps (the tile keeps 30 ps), the flat timing's worst hold at
FF from +10.0 to +5.3 ps in shift and +5.8 ps in func in run 48 (+7.4 and
+6.7 ps on release 1.4.1's build, run 51; on the stream input ports), and
placer seed 2 gives 65 tracks of overflow before repair against 43. The
top's stage of the ECO cannot pass its equivalence step: the top's stitched
netlist drives the tiles' `scan_in` pins, which the RTL ties off, and the
equivalence tool compares a blackboxed tile at its pins; its trial change
(two inverters in series) passed every other check.

Weaknesses that no check fails: a used spare flip-flop is outside the scan
chains and has no reset of its own; the ties of the spares have no load
limit in the kit's Liberty, so only their construction (11 inputs at most)
bounds them; a change's gates are mapped one at a time, so two gates of one
fix can land in different groups; the tile's gated correlator lanes take
their clock about 40 ps before the weights that feed them, which the tile's
ECO covers by repairing setup to 30 ps; the clock tree balances every
branch toward its latest load, so a group of registers that drifts into
another branch with the placement can move the whole tree later; the long
branches still come late at FF; the DRC deck judges a random fifth of the
top's windows in each draw. The design has 121,103 synthesized cells in all
(12,625 a tile, 20,103 in the top).

## Targets and results

Figures name their release and run (`runs/index.rst`); sign-off figures are
the command's own. Release 1.4.1's top is release 1.4's layout.

| Target | Limit | Measured | Release, run, commit |
|---|---|---|---|
| Core clock, tile | 937.5 ps at SS | setup +34.4 ps, hold +11.8 ps (sign-off) | 1.4.1, 51, 0073f28 |
| Core clock, top | 937.5 ps at SS | setup +52.0 ps, hold +9.5 ps (sign-off) | 1.4.1, 51, 0073f28 |
| Flat timing, both levels | met in both modes | setup +34.4 ps at SS, hold +6.7 ps (func) and +7.4 ps (shift) at FF | 1.4.1, flat timing on 51 |
| Clock tree, core clock | port registers within 5% of the period; mean insertion at SS at most 380 ps | insertion delay 339 to 412 ps (mean 368.2) at SS and 189 to 256 ps (mean 214.1) at FF over all 29,793 registers; port skew 11.9 ps (limit 46.9) | 1.4.1, flat timing on 51; 51 |
| Clock tree, core clock, before | | mean 366.6 ps, port skew 28.0 ps (1.3, run 43); 375.2 ps, 35.2 ps (1.2, run 38); 594 ps, 34.2 ps (1.0, run 21) | 1.3, 43; 1.2, 38; 1.0, 21 |
| Patch interval, 16 passes | at most 17,500 cycles | 17,440 | 1.4.1, bench `workload`, 51 |
| Tile outline | 2:1, 58%, at most 3,700 um2 | 85.32 x 42.66 um (3,640 um2, core 83.16 x 40.50), 58.0% of synthesized and spare cells | 1.4, layout check, 48 |
| Top outline | about 5:2, at most 123,000 um2 | 551.72 x 221.40 um (2.49:1, 122,150 um2), core = die, 136 um band | 1.4, 48 |
| Keep-out | 4% of the top, all layers | 3.98% (84.24 x 57.78 um), blocked on M1 to M9 and the bump layer | 1.4, layout check, 48 |
| Tile channels | at most 10 um | 7.99 to 8.04 um | 1.4, layout check, 48 |
| SLVT share | at most 32% a level | tile 2.6% placed, 3.1% routed; top 3.8% placed, 0.1% routed | 1.4, flow and cell report, 48 |
| Static IR drop | 1% tile, 2% top | tile 0.29%, top 1.46%, an estimate, since the memories count with their stated power (sign-off, bump feed points) | 1.4.1, 51 |
| Power | | 99.33 mW: tiles 8 x 5.43 mW, top's own cells 6.86 mW, the rest the memories (an estimate); 99.55 mW in 1.3 | 1.4, 48 |
| Spare cells | | tile 240 (21.7 um2, 184 nW leakage), top 270 (24.4 um2, 207 nW) | 1.4, `runs/spares`, 48 |
| Band routing | no global-route overflow | 29 tracks before repair and 28 after it over the reduced capacity (65/63 and 39/51 with placer seeds 2 and 3), 0 router violations | open; 1.4, 48 and 49 |
| Coverage | 90% of lines and branches | tile 99.1%, 98.3%; top 98.2%, 97.6% | 1.4, 48 |
| Mutants | the specification's bars | tile 100% (control 100%); top 90% (control 95%) | 1.4, 48 |
| Tile cells | estimate 27,000 | 12,625 synthesized, 240 spares | 1.4.1, 51 |
| Top's own cells | estimate 18,000 | 20,103 synthesized, 270 spares, 12,620 added by the layout | 1.4, 48 |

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
the trial change routed on M2 and M3 alone (routing) and delay cells on the
`hist_tready` path (timing). `make check-xprop-tile` and `make check-xprop-tile-gates` run the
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
