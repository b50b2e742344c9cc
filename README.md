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

Release 1.4 adds spare cells to both levels (240 in the tile, 270 in the
top's own logic) and a metal-only ECO stage (`make pdr_tile-metal-eco`),
with release 1.3's RTL, outline, ports and band. Both levels give SIGNOFF
PASS on a build of commit 8c3f1e2 (run 48): tile setup +34.4 ps and hold
+11.8 ps, top setup +52.0 ps and hold +9.5 ps, 99.33 mW; its figures and
what the spares spent are in the Release 1.4 record. The rest of this
README gives release 1.3's figures (run 43) until the next release's
update.

Releases are named by their commit. Release 1.3 is commit 873e1ce: `make
signoff` built both levels from nothing in a clean clone of that commit and
passed the whole sign-off and every project check (run 46), and `signoff run
--release` then gave SIGNOFF PASS on both levels there (run 47). The commits
after it change only documents, run records and this README. Release 1.2
(commit 6419145), release 1.1 (commit 7223930) and release 1.0 (commit
b49993b) build from their commits as before. Each release has a record under
`runs/` (Release 1.3, Release 1.2, Release 1.1, Release 1.0).

Release 1.3 arranges the top's middle band from the wires that it carries.
A wiring table (`scripts/band_wiring.py`, tables under `runs/band_wiring`)
counts the nets across each cut of the band, each feeder channel's ends and
the centre's edges against the router's tracks. No cut of the band carries
more than two thirds of its tracks; the overflow of release 1.2 came from
local crossings. The inverters between each channel's write flops and its
memory pins had been left outside the channel's fence, so every write bit
crossed a channel's end twice; the network registers had gathered below the
state columns. Each channel's fence now takes the cells that stand only
between its registers and its memories, split into the output registers
beside the read pins and the rest; the network registers, with the shadow
configuration, stand in a strip at the end of the state columns facing
their tile row; the gaps beside the outer bank pairs grew to 13 um; the
stream input's holding register has a compact fence. RTL, tile, outline,
ports and keep-out's place are release 1.2's. The band's global-route
overflow fell from 85/75, 134/125 and 698/556 tracks (before/after repair,
placer seeds 1 to 3) to 63/63, 43/71 and 81/92, and the mean insertion
delay at SS from 375.2 to 366.6 ps; the layout now adds more cells (16,283
against 12,834) and the top's setup slack fell from +67.4 to +53.8 ps
(Release 1.3 record). The arrangement was reviewed before it was built
(design review, band arrangement).

Both levels give SIGNOFF PASS from a build of commit ae0436c (run 43),
whose RTL and layout scripts are those of release 1.3: the tile `pdr_tile`
and the top `pdr_top`, each with every group of checks, both modes and the
slow, typical and fast corners. The project's own checks pass on the same
build: flat timing across the hierarchy in both modes at both corners, a
scan shift through all nine chains of the top and both of the tile, the
four-state reset check and the layout targets. The hand-off views written
from it read back without a fault (run 44). Timing of paths through the
SRAMs rests on their typical-only views, derated by 10%, and so is an
estimate; the top's SS and FF timing views say so.

RTL freeze was declared at commit 6395c59. Release 1.2 changed the tile's
RTL and the sequencer for power. The comparison of that tile RTL with
release 1.1's by the equivalence tool (`make pdr_tile-equiv-release`) gives
no answer, so their equality rests on the locked testbench and stands
unproved (Release 1.2 record).

Open (see `signoff/pending`): the top's global route still reports edges
over the capacity that is left after the router's 25% reduction, 63 tracks
before its repair and 63 after it in run 43 (43/71 and 81/92 with two other
placer seeds), all with free tracks and with no violation after detailed
routing. The busiest crossing left is over the west state column, where the
north network strip's wires to the west tiles cross on M6 alone.

Missed in release 1.3, against release 1.2: the top's SLVT share (6.4%
placed and 1.4% routed, against 2.6% and 0.1%), the cells added by the
layout (16,283 against 12,834, hold buffers 5,381 against 4,739) and the
top's own power (7.10 against 7.01 mW), all from repair of paths that the
new fences lengthened. The fabric clock's insertion delay rose from 88.0 to
165.7 ps at SS, because the fabric side of the configuration crossing moved
with the shadow configuration to the centre; its budgets still hold. The
placed tile's SLVT share stays at 5.6% against release 1.1's 5.4%.

Weaknesses that no check fails: the tile's gated correlator lanes take
their clock about 40 ps before the weights that feed them, which the tile's
ECO covers by repairing setup to 30 ps; the clock tree balances every
branch toward its latest load, so a group of registers that drifts into
another branch with the placement can move the whole tree later (seen in
the trials of release 1.3); the long branches still come late at FF; the
tile bench run in four states sees `ret_valid` unknown in the first cycle,
since the tile registers its own reset without a reset (two-state runs and
the top's four-state check pass); the DRC deck judges a random fifth of the
top's windows in each draw. The design has 121,591 synthesized cells in all
(12,683 a tile, 20,127 in the top).

## Targets and results

Figures name their release and run (`runs/index.rst`); sign-off figures are
the command's own.

| Target | Limit | Measured | Release, run, commit |
|---|---|---|---|
| Core clock, tile | 937.5 ps at SS | setup +40.9 ps, hold +10.4 ps (sign-off) | 1.3, 43, ae0436c |
| Core clock, top | 937.5 ps at SS | setup +53.8 ps, hold +10.0 ps (sign-off) | 1.3, 43, ae0436c |
| Flat timing, both levels | met in both modes | setup +40.9 ps at SS, hold +10.0 ps at FF, func and shift | 1.3, flat timing on 43 |
| Clock tree, core clock | port registers within 5% of the period; mean insertion at SS at most 380 ps | insertion delay 337 to 394 ps (mean 366.6) at SS and 191 to 246 ps (mean 212.2) at FF over all 29,649 registers; port skew 28.0 ps (limit 46.9) | 1.3, flat timing on 43; 43 |
| Clock tree, core clock, before | | mean 375.2 ps at SS, port skew 35.2 ps (1.2, run 38); mean 356 ps, 23.7 ps (1.1, run 28); mean 594 ps, 34.2 ps (1.0, run 21) | 1.2, 38; 1.1, 28; 1.0, 21 |
| Patch interval, 16 passes | at most 17,500 cycles | 17,440 | 1.3, bench `workload`, 43 |
| Tile outline | 2:1, 58%, at most 3,700 um2 | 85.32 x 42.66 um (3,640 um2, core 83.16 x 40.50), 57.3% of synthesized cells | 1.3, 43 |
| Top outline | about 5:2, at most 123,000 um2 | 551.72 x 221.40 um (2.49:1, 122,150 um2), core = die, 136 um band | 1.3, 43 |
| Keep-out | 4% of the top, all layers | 3.98% (84.24 x 57.78 um), blocked on M1 to M9 and the bump layer | 1.3, layout check, 43 |
| Tile channels | at most 10 um | 7.99 to 8.04 um | 1.3, layout check, 43 |
| SLVT share | at most 32% a level | tile 5.6% placed, 3.6% routed; top 6.4% placed, 1.4% routed | 1.3, layout check, flow and cell report, 43 |
| Static IR drop | 1% tile, 2% top | tile 0.28%, top 1.19% (8.3 mV), an estimate, since the memories count with their stated power (sign-off, bump feed points) | 1.3, 43 |
| Power | | 99.55 mW: tiles 8 x 5.43 mW, memories 49.0 mW (an estimate), top's own cells 7.10 mW; 99.50 mW in 1.2, 117.07 mW in 1.1 | 1.3, 43 |
| Band routing | no global-route overflow | 63 tracks before repair and 63 after it over the reduced capacity (43/71 and 81/92 with placer seeds 2 and 3), 0 router violations | open; 1.3, 43 and 45 |
| Coverage | 90% of lines and branches | tile 99.1%, 98.3%; top 98.2%, 97.6% | 1.3, 43 |
| Mutants | the specification's bars | tile 100% (control 100%); top 90% (control 95%) | 1.3, 43 |
| Tile cells | estimate 27,000 | 12,683 | 1.3, 43 |
| Top's own cells | estimate 18,000 | 20,127 synthesized, 16,283 added by the layout | 1.3, 43 |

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
another placement. `make eco-check-faults` shows the guards of a metal-only
ECO refusing layouts made bad from a routed database and its GDS
(`ECO_BASE_ODB`, `ECO_BASE_GDS`): a resized or moved cell in the instance
list, and an added M1 rectangle or missing cell layouts below V1, while an
added M2 rectangle passes. `make pictures` redraws the pictures under `runs/images`.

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
