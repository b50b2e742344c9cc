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

Releases are named by their commit. Release 1.1 is commit 7223930:
`make signoff` built both levels from nothing in a clean clone of that commit
and passed the whole sign-off and every project check (run 30), and
`signoff run --release` then gave SIGNOFF PASS on both levels there (run 31).
The commits after it change only run records and this README. Release 1.0 is
commit b49993b, and builds from that commit as before. Each release has a
record under `runs/` (Release 1.1, Release 1.0).

Release 1.1 gives the top a designed core clock tree and takes the cells
that the layout added at their cause. The clock pin moved from the west
edge to the north edge, between tiles 1 and 2 on the centre line; a trunk
reaches the band's centre and twelve branches, balanced at SS and FF, feed
the centre, the four memory pairs, the end strips, the stream input and the
tiles' clock pins. The tree builder builds only the leaves. The mean
insertion delay at SS fell from 594 to 356 ps. The derivation stands in the
specification (core clock tree), its review in the design review (core clock
tree), and the runs in the record "Top clock structure, repair cells and
power".

Both levels give SIGNOFF PASS from a build of the committed scripts at
commit 4b05dea (run 28): the tile `pdr_tile` and the top `pdr_top`, each
with every group of checks, both modes and the slow, typical and fast
corners. The project's own checks pass on the same build: flat timing across
the hierarchy in both modes at both corners, a scan shift through all nine
chains of the top and both of the tile, the four-state reset check and the
layout targets. The hand-off views written from it read back without a
fault (run 29). Timing of paths through the SRAMs rests on their typical-only
views, derated by 10%, and so is an estimate; the top's SS and FF timing
views say so.

RTL freeze is declared at commit 6395c59, the last change to `rtl/`. From
there on an RTL change needs a reason from a report, a review or a failing
test, and CI runs coverage with the other function checks.

Open (see `signoff/pending`): the top's global route reports edges over the
capacity that is left after the router's 25% reduction, 885 tracks before
its repair and 569 after it in run 28, against 70 and 122 in run 21, all
with free tracks and with no violation after detailed routing. In the trials
of run 27 this figure moved by hundreds of tracks with small changes of the
clock tree stage.

Missed aims of release 1.1 (same run record): the cells that the layout
adds fell from 17,586 to 15,160, not by half, because the band's long wires
need repeaters for their slew and the hold buffers stayed at 4,899; the
top's own power rose from 7.17 to 7.72 mW, against an aim of a fifth less,
because the designed tree's ungated taps and LVT leaves cost 0.60 mW more in
the clock network.

Weaknesses that no check fails: the stream inputs take about five hold
buffers each, because an input's hold is timed from the reference register's
early arrival to the capturing register's late one, and their long branch
comes about 15 ps after the mean at FF; the worst hold slack at FF is 7.8 ps
at the sign-off, where the flow repairs to 13 ps and single endpoints read
up to 7.2 ps worse at the sign-off than in the flow; the clock groups spread
wider at FF (rms 14.8 ps) than in release 1.0 (8.4 ps); the DRC deck judges
a random fifth of the top's 1,288 windows in each draw, and three draws
judged 476 of them (run 32, Release 1.1 record). The design has 124,064
cells in all (13,003 a tile, 20,083 synthesized in the top).

## Targets and results

Figures name their release and run (`runs/index.rst`); sign-off figures are
the command's own.

| Target | Limit | Measured | Release, run, commit |
|---|---|---|---|
| Core clock, tile | 937.5 ps at SS | setup +32.0 ps, hold +11.2 ps (sign-off) | 1.1, 28, 4b05dea |
| Core clock, top | 937.5 ps at SS | setup +72.0 ps, hold +7.8 ps (sign-off) | 1.1, 28, 4b05dea |
| Flat timing, both levels | met in both modes | setup +32.0 ps at SS, hold +7.8 ps at FF, func and shift | 1.1, flat timing on 28 |
| Clock tree, core clock | port registers within 5% of the period | insertion delay 310 to 407 ps (mean 356) at SS and 178 to 268 ps (mean 205) at FF over all 29,649 registers, skew 97.3 ps; port skew 23.7 ps (limit 46.9) | 1.1, flat timing on 28; 28 |
| Clock tree, core clock, before | | insertion delay 542 to 674 ps (mean 594) at SS, skew 131.2 ps; port skew 34.2 ps | 1.0, flat timing on 21; 21 |
| Patch interval, 16 passes | at most 17,500 cycles | 17,440 | 1.1, bench `workload`, 28 |
| Tile outline | 2:1, 58%, at most 3,700 um2 | 85.86 x 42.93 um (3,686 um2, core 83.70 x 40.77), 57.7% of synthesized cells | 1.1, 28 |
| Top outline | about 5:2, at most 123,000 um2 | 552.31 x 221.94 um (2.49:1, 122,580 um2), core = die, 136 um band | 1.1, 28 |
| Keep-out | 4% of the top, all layers | 3.99% (84.56 x 57.78 um), blocked on M1 to M9 | 1.1, layout check, 28 |
| Tile channels | at most 10 um | 7.97 to 8.03 um | 1.1, layout check, 28 |
| SLVT share | at most 32% a level | tile 5.4%, top 4.6% placed and 3.6% routed (5.7% routed in 1.0) | 1.1, layout check and cell report, 28 |
| Static IR drop | 1% tile, 2% top | tile 0.31%, top 1.54% (10.8 mV), an estimate, since the memories count with their stated power (sign-off, bump feed points) | 1.1, 28 |
| Power | | 117.07 mW (top's own cells 7.72 mW, 7.17 in 1.0), an estimate for the memories | 1.1, 28 |
| Band routing | no global-route overflow | 885 tracks before repair and 569 after it over the reduced capacity, 0 router violations; best 70 and 122 | open; 1.1, 28; 1.0, 21 |
| Coverage | 90% of lines and branches | tile 99.2%, 98.8%; top 98.2%, 97.8% | 1.1, 28 |
| Mutants | the specification's bars | tile 96.7% (control 100%); top 93.3% (control 90%) | 1.1, 28 |
| Tile cells | estimate 27,000 | 13,003 | 1.1, 28 |
| Top's own cells | estimate 18,000 | 20,083 synthesized, 15,160 added by the layout (17,586 in 1.0) | 1.1, 28 |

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
