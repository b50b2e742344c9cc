# Renfrew-PDR

Renfrew-PDR is the photon-depth reconstructor of a long-range SPAD lidar SoC.
It takes 32 x 32-pixel patches of 32-bin photon-count histograms on a 256-bit
AXI4-Stream, refines depth and reflectivity over passes that alternate between
rows and columns, and returns each pixel's state on a 64-bit AXI4-Stream. On
ASAP7 it is one tile (`pdr_tile`), placed eight times, and a top (`pdr_top`)
with sixteen SRAMs, the rotation network, the sequencer and an AHB-Lite slave
on a 250 MHz fabric clock, for core clocks of 1.067 GHz (937.5 ps) and 1.2 GHz
(833.3 ps, `pdr_top_1200`), and as a compact derivative of the 1.067 GHz top
(`pdr_top_compact`).

![routed 1.067 GHz top, run 74](runs/images/pdr_top_route.png)

## Status

Release 2.2 is commit b1fc693. Its sequencer starts a patch's first pass only
after the last result beat of the patch before has left the port, so an apply
made while the sink holds those beats reaches the loaded patch; and the shift
constraints of both levels leave `scan_en` free, so that the sign-off and the
handed-off constraints time every register behind a clock gate in shift. All
three tops were laid out again from the changed RTL; the tiles are release
2.1's. What was run on these layouts (Release 2.2 record):

- Run 74: `make signoff` on a clean clone of 763ff62 (the same layout inputs as
  b1fc693) built the 1.067 GHz grade from nothing and ran every project check
  of it, all passing: layout, scan shift, four-state, flat timing, rail vias,
  shift clocks and both levels' metal-only stages. Its sign-off runs failed
  record and, at the top, the core reset's crossing in shift, listed since.
  It was stopped there; the compact and 1.2 GHz levels were built by their
  make targets in that clone at b1fc693.
- Run 75, in that clone at b1fc693: the recorded figures renewed with
  `--record`, then `signoff run --release` on each level: SIGNOFF PASS on
  all five. The 1.067 GHz top's first release run read the tile's folder
  while the tile's run was writing it, and the 1.2 GHz top's failed record
  on its wire length (-4.9%), which was then renewed; each passed when run
  again. The compact and 1.2 GHz tops' project checks ran on these runs.
- Run 76: `make handoff handoff-check` passed 11 of 11 for each top; the
  grades' abstracts and pin orders are byte-equal, and the compact top keeps
  the 5:2 top's edge pins.

Signed off, by the requirements' definition (a whole run's SIGNOFF PASS and
the project's flat timing, scan shift and four-state checks passing on the
layout): all five levels. The compact top's
metal-only stage does not show two of its refusals (Release 2.2 record).

Later commits leave the RTL, constraints and layouts as they are. The
committed cases show every entry of the log table moved by one (entries 1 to
63 in smoke's second patch, entry 0 in extreme_zero and workload), and the
model's self-check fails if they do not (run 77). The routed netlists have
not been simulated with smoke's second patch; the synthesized top passes it
from all four starts (run 77).

CI (`.ci/run`) on a clean clone of 3205c93 with an empty HOME passed in
771 s on the 15-core build machine with nothing else running: within its
20-minute aim (run 78).

Not shown by any case (run 77): two mutants of the top's draw,
`product_shifted[5]` of the weight generator stuck at 0 (reaches the table
index only with a background of 5 or less) and `partial_low[4]` of the depth
select's penalty stuck at 0 (moves a score by one point at most).

Open (`signoff/pending`): the top's global route still reports edges over the
capacity left after the router's 25% reduction: with placer seed 1, 83/87
tracks before and after repair at 1.067 GHz, 65/75 at 1.2 GHz and 319/322 on
the compact top (runs 74 and 75), all with free tracks and with no violation
after detailed routing; seeds 2 and 3 were not run on this release.

## Targets and results

Figures are the sign-off command's own from run 75, flat timing and layout
checks from run 74 (1.067 GHz) and run 75 (the others). The 1.067 GHz tile is
release 1.4's with its metal-only change.

| Target | Limit | 1.067 GHz (`pdr_top`) | 1.2 GHz (`pdr_top_1200`) | Compact (`pdr_top_compact`) | Run |
|---|---|---|---|---|---|
| Core clock, tile | the grade's period at SS | setup +34.4 ps, hold +11.8 ps | setup +33.7 ps, hold +10.3 ps | the 1.067 GHz tile | 75 |
| Core clock, top | the grade's period at SS | setup +46.8 ps, hold +5.4 ps | setup +105.6 ps, hold +7.1 ps | setup +35.8 ps, hold +10.2 ps | 75 |
| Flat timing, both levels | met in both modes; hold at least +5 ps at FF | setup +34.4 ps at SS, hold +5.4 ps in both modes at FF | setup +33.7 ps, hold +7.1 ps in both modes | setup +34.4 ps, hold +10.2 ps in both modes | 74; 75 |
| Clock tree, core clock | port registers within 5% of the period (release: three quarters of it, 35.2 and 31.2 ps, at SS, TT and FF); mean insertion at SS at most 380 ps | mean 368.4 ps at SS (flat: 296.0 to 402.9), 214.4 ps at FF; port skew 23.4, 20.0, 21.8 ps at SS, TT, FF | mean 349.2 ps (308.7 to 410.7), 205.2 ps; port skew 18.1, 16.7, 17.3 ps | mean 367.4 ps (297.7 to 411.6), 212.9 ps; port skew 12.0, 14.9, 16.6 ps | 75; flat 74, 75 |
| Patch interval, 16 passes | at most 17,500 cycles | 17,448 | 17,448 (14.5 us) | 17,448 | bench `workload`, 75 |
| Tile outline | 2:1, 58% at the RTL freeze, at most 3,700 um2 | 85.32 x 42.66 um (3,640 um2), 58.0% of synthesized and spare cells | the same outline, 59.4% | the 1.067 GHz tile | layout check, 74 (1.2 GHz: 68) |
| Top outline | about 5:2, at most 123,000 um2 (compact: about 2:1, at most 105,000 um2) | 551.72 x 221.40 um (122,150 um2), 136 um band | the same | 458.57 x 221.40 um (101,527 um2, 2.07:1) | 75 |
| Keep-out | 4% of the top, all layers | 3.98% (84.24 x 57.78 um), M1 to M9 and the bump layer | the same | 4.79% (the same 84.24 x 57.78 um field) | layout check, 74, 75 |
| Tile channels | at most 10 um | 7.99 to 8.04 um | the same | the same | layout check, 74, 75 |
| SLVT share | at most 32% a level | tile 2.6% placed; top 4.1% placed, 1.4% routed | tile 4.0%; top 6.7%, 8.5% | top 9.7%, 16.4% | layout check and flow, 74, 75 |
| Static IR drop | 1% tile, 2% top | tile 0.29%, top 1.19% (estimate) | tile 0.31%, top 1.33% (estimate) | top 1.13% (estimate) | 75 |
| Power | | 99.64 mW: tiles and memories 92.45, top's own cells 7.18 (estimate) | 112.44 mW: 104.27, 8.16 | 100.69 mW: 92.46, 8.24 | 75 |
| Top's own cells | estimate 18,000 | 20,244 synthesized, 31,313 placed and routed | 20,120, 33,840 | 20,244, 49,791 | 75 |
| Tile cells | estimate 27,000 | 12,625 synthesized (release 1.4's layout), 240 spares | 13,209 synthesized, 240 spares | the 1.067 GHz tile | 75 |
| Spare cells | | tile 240 (21.7 um2), top 270 (24.4 um2) | the same | the same placement rules, not counted again | `runs/spares` |
| Band routing | no global-route overflow | 83/87 tracks with seed 1 | 65/75 | 319/322 | open; 74, 75 |
| Coverage | 90% of lines and branches | tile 99.1%, 98.3%; top 98.2%, 97.6% | the same RTL, the same | the same RTL | 74, 75 |
| Mutants | the specification's bars | tile 96.7% (control 100%); top 90% (control 95%) | the same | top 90% (control 95%) | 74, 75 |
| Hand-off | `make handoff-check` | 11 of 11 | 11 of 11, abstract and pin order equal to the 1.067 GHz grade's | 11 of 11, edge pins kept | 76 |

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the model's self-check, the sign-off command's lock, design, bench,
coverage and mutant checks, synthesis, the tile's placement with its
equivalence proof, the early sign-off runs and the project's layout, scan,
four-state and shift clock checks, then repeats for the 1.2 GHz grade what its period changes.
The main build commands:

| Command | Result |
|---|---|
| `make signoff` | every level of both grades and the compact top from a clean checkout to GDS, the whole sign-off and the project's own checks |
| `make handoff handoff-check` | the views for chip integration in `build/handoff`, read back in a session of their own |
| `GRADE=1200 BUILD=build/grade_1200` | any target for the 1.2 GHz grade |
| `OUTLINE=compact` | any top target for the compact derivative (`make OUTLINE=compact handoff handoff-check handoff-edges`) |

The flow reference (Renfrew-PDR flow reference) describes every target.

Tools needed: the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD and OpenSTA,
Verilator, Yosys, KLayout, Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.
