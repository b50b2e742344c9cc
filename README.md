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

Release 1.0 is tagged `v1.0`. `signoff run --release` gave SIGNOFF PASS on
both levels at commit 8586cb6 (run 26), in the clean clone that `make
signoff` had built from nothing at commit d3921d1 (run 25). From d3921d1 to
the tagged commit only documents, run records and the wording of the open
item changed; the release record is `runs/release_1_0.rst`.

Both levels give SIGNOFF PASS from a build of the committed scripts at
commit 3d810c2 (run 21): the tile `pdr_tile` and the top `pdr_top`, each
with every group of checks, both modes and the slow, typical and fast
corners. The project's own checks pass on the same build: flat timing across
the hierarchy in both modes at both corners, a scan shift through all nine
chains of the top and both of the tile, the four-state reset check and the
layout targets. `make signoff` on a clean clone of commit d3921d1 rebuilt
both levels and ran the whole sign-off and the project's checks in 33
minutes at 8 threads (run 25): both levels gave SIGNOFF PASS with the
recorded figures, and every project check passed. Timing of paths through
the SRAMs rests on their typical-only views, derated by 10%, and so is an
estimate; the top's SS and FF timing views say so. The run records are in `runs/`.

RTL freeze is declared at commit 6395c59, the last change to `rtl/`. From
there on an RTL change needs a reason from a report, a review or a failing
test, and CI runs coverage with the other function checks.

Open (see `signoff/pending`): the top's global route still reports edges
over the capacity that is left after the router's 25% reduction, 70 tracks
before its repair and 122 after it in run 21, all with free tracks and with
no violation after detailed routing. The band was grown, the gaps between
the memory columns were cleared, the hold buffers were taken out of the
global-route stage, and placement for routability and soft placement
blockages at the memory pairs' ends were tried. What remains is one track on
gcells cut by the lower edge of the inner memory pairs, where the wires of
their feeder channels leave them (top closure record).

Weaknesses that no check fails: the worst hold slack at FF is 5.4 ps at the
sign-off, where the flow repairs to 10 ps and single endpoints read up to
7.2 ps worse at the sign-off than in the flow; the stream inputs still take
about three hold buffers each, because an input's hold is timed from the
reference register's early arrival to the capturing register's late one;
setup repair leaves about 10,700 buffers in the top, which were not looked
at; the clock tree's trunk and the clock gates' places are the tree
builder's, not designed by hand, and its latency grew by 44 ps in run 21;
the DRC deck ran on a random 258 of the top's 1,288 windows, as the
sign-off draws them. The design has 124,107 cells in all (13,003 a tile,
20,083 in the top).

## Targets and results

Figures name their run in `runs/index.rst`; sign-off figures are the
command's own.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, tile | 937.5 ps at SS | setup +32.0 ps, hold +11.2 ps (sign-off) | 21, 3d810c2 |
| Core clock, top | 937.5 ps at SS | setup +103.1 ps, hold +5.4 ps (sign-off) | 21, 3d810c2 |
| Flat timing, both levels | met in both modes | setup +32.0 ps at SS, hold +5.4 ps at FF, func and shift | flat timing on run 21 |
| Clock tree, core clock | port registers within 5% of the period | insertion delay 542 to 674 ps at SS over all 29,649 registers, skew 131.2 ps; port skew 34.2 ps (limit 46.9) | flat timing on run 21; 21 |
| Patch interval, 16 passes | at most 17,500 cycles | 17,440 | bench `workload`, 21 |
| Tile outline | 2:1, 58%, at most 3,700 um2 | 85.86 x 42.93 um (3,686 um2, core 83.70 x 40.77), 57.7% of synthesized cells | 21 |
| Top outline | about 5:2, at most 123,000 um2 | 552.31 x 221.94 um (2.49:1, 122,580 um2), core = die, 136 um band | 21 |
| Keep-out | 4% of the top, all layers | 3.99% (84.56 x 57.78 um), blocked on M1 to M9 | layout check, 21 |
| Tile channels | at most 10 um | 7.97 to 8.03 um | layout check, 21 |
| SLVT share | at most 32% a level | tile 5.4%, top 4.3% | layout check, 21 |
| Static IR drop | 1% tile, 2% top | tile 0.31%, top 1.54% (10.8 mV), an estimate, since the memories count with their stated power (sign-off, bump feed points) | 21 |
| Band routing | no global-route overflow | 70 tracks before repair and 122 after it over the reduced capacity, 0 router violations | open; 21 |
| Coverage | 90% of lines and branches | tile 99.2%, 98.8%; top 98.2%, 97.8% | 21 |
| Mutants | the specification's bars | tile 96.7% (control 100%); top 93.3% (control 90%) | 21 |
| Tile cells | estimate 27,000 | 13,003 | 21 |
| Top's own cells | estimate 18,000 | 20,083 | 21 |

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
`make pdr_top-clock-branches` and `make pdr_top-hold-correlation` measure
the routed top's clock arrivals by clock-gate branch and the flow's hold
slack against the sign-off's. `make pictures` redraws the pictures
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
