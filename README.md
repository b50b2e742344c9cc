# Renfrew-PDR

Renfrew-PDR is the photon-depth reconstructor of a long-range SPAD lidar SoC.
It takes 32 x 32-pixel patches of 32-bin photon-count histograms on a 256-bit
AXI4-Stream, refines depth and reflectivity over a configured number of
passes that alternate between rows and columns, and returns each pixel's
state on a 64-bit AXI4-Stream. It is hardened on ASAP7 for a 1.067 GHz core
clock (937.5 ps) as one tile, `pdr_tile`, placed eight times, and a top
level, `pdr_top`, that holds sixteen SRAMs, the rotation network, the
sequencer and an AHB-Lite slave on a 250 MHz fabric clock.

![placed top](runs/images/pdr_top_place.png)

## Status

The tile `pdr_tile` gives SIGNOFF PASS at commit 9207751 (run 4 in
`runs/`). The top `pdr_top` is not signed off. It reached routing with
setup and hold met, but its whole sign-off has not run, and its rebuild now
stops at placement on a constraint check. Both levels therefore remain open,
and the open items stand in `signoff/pending`.

Closed: specification, interface and review table in `doc/`; bit-exact model
and vectors; full RTL with scan ports and clock gates; the top-level bench
(nine runs, all passing) with the throughput figure; both levels synthesized,
placed and routed at 937.5 ps; the tile's sign-off.

Open: the top's sign-off, flat timing across the hierarchy and the hand-off
views; a tile bench run (`short_gap`) that fails, because the tile delays
results in flight when a patch starts off the slot grid right after the last
pixel; RTL freeze, which has not been declared.

## Targets and results

Figures name their run in `runs/index.rst`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, tile | 937.5 ps at SS | setup +13.8 ps, hold +9.5 ps at FF (sign-off) | 4, 9207751 |
| Core clock, top | 937.5 ps at SS | setup +62.0 ps, hold +10.1 ps at FF (router's own timing, routed) | top flow at 7cc1e9c |
| Patch interval, 16 passes | at most 17,500 cycles | 17,440 | bench `workload`, 9207751 |
| Tile outline | 2:1, 58% | 85.86 x 42.93 um, 57.5% of synthesized cells | 4, 9207751 |
| Top outline | about 5:2 | 552.3 x 221.9 um (2.49:1), 136 um band | top flow |
| Keep-out | 4% of the top | 4.00% (layout check on the placed top) | top flow |
| SLVT share | at most 32% a level | tile 3.4%, top 6.2% | 4; top flow |
| Static IR drop | 1% tile, 2% top | tile 0.34% (sign-off); top 1.65% (first estimate, not sign-off) | 4; top flow |
| Tile cells | estimate 27,000 | 12,996 at 13 candidates | 2, d1ccd6d |
| Top's own cells | estimate 18,000 | 20,117 | top synthesis, 7cc1e9c |

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's `lock`, `design`, `bench` and `mutants`
checks on both levels, the model's self-check, synthesis of both levels and
the tile's layout through global placement (failing on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), an equivalence proof of the placed tile's netlist
against the RTL, `signoff run --early` on both levels, and the project's
layout and scan target checks. `make signoff` rebuilds every level from a
clean checkout to GDS and runs the whole sign-off and the project's own
scripts. `make pictures` redraws the pictures under `runs/images`.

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
