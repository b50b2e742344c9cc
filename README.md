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

Both levels give SIGNOFF PASS from a build of the committed scripts: the
tile `pdr_tile` in run 7 (commit 93663f5) and the top `pdr_top` in run 14
(commit 148856d), each with every group of checks, both modes and the slow,
typical and fast corners. The project's own checks pass on the same build:
flat timing across the hierarchy in both modes at both corners, a scan
shift through all nine chains of the top and both of the tile, the
four-state reset check and the layout targets. `make signoff` on a clean
clone of commit 626d805 rebuilt both levels in 33 minutes at 8 threads and
repeated both verdicts, every project check and the recorded figures (run
15). Timing of paths through the
SRAMs rests on their typical-only views, derated by 10%, and so is an
estimate. The run records are in `runs/`.

RTL freeze is declared at commit 6395c59, the last change to `rtl/`. From
there on an RTL change needs a reason from a report, a review or a failing
test, and CI runs coverage with the other function checks.

Open (see `signoff/pending`): the top's global route still reports edges
over the capacity that is left after the router's 25% reduction, 79 tracks
at best (run 10) and 337 in run 14, all with free tracks and with no
violation after detailed routing. The band was grown and the gaps between
the memory columns were cleared in three attempts; the remaining overflow
comes mostly from hold and repair buffers on the wires that cross the
memory cluster (top layout record).

Weaknesses that no check fails: the tile's flow times its routed repair and
writes its timing views on the router's estimates rather than its
extraction (flat timing, which reads the tile's own parasitics, passes); a
trial with the extraction (runs 16 and 17) improved the tile but moved the
top's port registers 57 ps apart in the sign-off's timing, where the flow's
own arrivals showed them within 15 ps, so the top's port skew, 43.9 ps
against a 46.9 ps window in run 14, has little margin;
about 11,000 hold buffers sit in the top, most on scan shift paths between
clock-gate branches; the DRC deck ran on a random 258 of the top's 1,288
windows, as the sign-off draws them. The design has 124,176 cells in all
(13,003 a tile, 20,195 in the top), about half the first estimate, since the
tile came out at half its 27,000-cell estimate.

## Targets and results

Figures name their run in `runs/index.rst`; sign-off figures are the
command's own.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, tile | 937.5 ps at SS | setup +13.8 ps, hold +7.3 ps (sign-off) | 7, 93663f5 |
| Core clock, top | 937.5 ps at SS | setup +38.5 ps, hold +12.7 ps (sign-off) | 14, 148856d |
| Flat timing, both levels | met in both modes | setup +13.8 ps at SS, hold +9.7 ps at FF, func and shift | flat timing on run 14 |
| Clock tree, core clock | port registers within 5% of the period | insertion delay 529 to 696 ps at SS over all 29,649 registers, skew 166.6 ps; port skew 43.9 ps (limit 46.9) | flat timing on run 14; 14 |
| Patch interval, 16 passes | at most 17,500 cycles | 17,440 | bench `workload` |
| Tile outline | 2:1, 58% | 85.86 x 42.93 um (core 83.70 x 40.77), 57.7% of synthesized cells | 7, 93663f5 |
| Top outline | about 5:2 | 552.31 x 221.94 um (2.49:1), core = die, 136 um band | 14 |
| Keep-out | 4% of the top, all layers | 3.99% (84.56 x 57.78 um), blocked on M1 to M9 | layout check, 14 |
| Tile channels | at most 10 um | 7.97 to 8.03 um | layout check, 14 |
| SLVT share | at most 32% a level | tile 5.4%, top 2.9% | layout check |
| Static IR drop | 1% tile, 2% top | tile 0.31%, top 1.54% (10.8 mV), an estimate, since the memories count with their stated power (sign-off, bump feed points) | 7; 14 |
| Band routing | no global-route overflow | 79 to 337 tracks over the reduced capacity, 0 router violations | open; runs 10, 14 |
| Coverage | 90% of lines and branches | tile 99.2%, 98.8%; top 98.2%, 97.8% | 7; 14 |
| Mutants | the specification's bars | tile 96.7% (control 100%); top 93.3% (control 90%) | 7; 14 |
| Tile cells | estimate 27,000 | 13,003 at 13 candidates | 7 |
| Top's own cells | estimate 18,000 | 20,195 | 14 |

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
`build/handoff` (integration notes). `make pictures` redraws the pictures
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
