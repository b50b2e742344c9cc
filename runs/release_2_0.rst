Release 2.0: the 1.2 GHz speed grade
====================================

Release 2.0 adds a 1.2 GHz grade (833.3 ps, one eighth of the LPDDR5X-9600
data rate) to the 1.067 GHz grade, from the same RTL and one flow
(Renfrew-PDR specification, Speed grade 1.2 GHz). The grade's levels are
``pdr_tile_1200`` and ``pdr_top_1200``, built with ``GRADE=1200`` into
``build/grade_1200``. The RTL did not change, so the 1.067 GHz grade is
release 1.4.1's build: its tile is release 1.4's with the metal-only change,
and its top's routed DEF at release 2.0 equals run 54's byte for byte. Release
2.0 is commit 2708f88.

Path classes before
-------------------

``make pdr_tile-path-classes`` and ``make pdr_top-path-classes`` time a
stage at SS with the derates and uncertainty and put every endpoint into
the class of its worst path (``scripts/pdr_tile.path_classes``,
``scripts/pdr_top.path_classes``). Release 1.4's databases, timed with each
grade's constraints, worst setup slack in ps:

.. list-table::
   :header-rows: 1

   * - Class
     - placed, 937.5
     - placed, 833.3
     - tree, 937.5
     - tree, 833.3
     - cause at 833.3
   * - tile ``u_select``
     - -22.1
     - -126.3
     - -6.2
     - -110.4
     - adder chain, 758 to 800 ps of cells
   * - tile ``u_weight``
     - +1.4
     - -102.8
     - +24.0
     - -80.2
     - multiplier, cells 744 to 778 ps
   * - tile ``u_correlator``
     - +13.7
     - -90.5
     - +22.8
     - -81.4
     - weights to lane products, cells and 26 ps of skew
   * - tile ``u_smoother``
     - +20.4
     - -83.8
     - +36.3
     - -67.9
     - difference adders
   * - tile ``u_output``
     - +54.9
     - -49.3
     - +26.5
     - -77.7
     - smoother to result register, 24 ps of skew
   * - top ``load`` (stream input to feeders)
     - -12.0
     - -116.2
     - +106.3
     - +2.1
     - wire across the cluster, 197 ps
   * - top ``res_in``
     - +112.5
     - +50.0
     - +3.0
     - -59.5
     - ``res_tready`` fans out to 72 registers
   * - top ``rotator_forward``
     - +185.1
     - +80.9
     - +84.3
     - -19.9
     - rotation amount fans out to 1,536 registers, 60 ps of skew
   * - top ``egress``
     - +208.1
     - +103.9
     - +95.4
     - -8.8
     - the reset's fanout
   * - top ``tile_south_in``
     - +181.9
     - +77.7
     - +106.3
     - +2.1
     - wires to the south tiles, 86 ps
   * - top ``macro_read``
     - +622.5
     - +518.3
     - +576.0
     - +471.8
     - (the five-cycle bank read holds)

Every other class of both levels has over 12 ps at 833.3 ps after the tree.

Fixes
-----

Synthesis at the grade's period. The tile's datapath classes are logic
depth, 700 to 800 ps of cells with under 10 ps of wire. Synthesized at
833.3 ps the tile has 13,209 cells (12,683 at 937.5 ps), 1,979.0 um2
against 1,931.1 um2: +27.5 um2 in the correlator and +20.8 um2 in the
selection, and nothing in the other units (by unit, from the synthesis's
unit netlists). Placed, the worst class is ``u_select`` at -0.7 ps. The
top's own synthesis and placement repair turn its wire and fanout classes
into +1.0 ps after the tree and +55.4 ps after routing.

The tile's clock tree on LVT buffers (run 56). With RVT buffers the tile's
mean insertion at SS was 183.4 ps, and the weights (behind their own gate)
were clocked 7.6 ps after the correlator lanes that they feed: with the
derates, the lanes' capture stood 41.6 ps before the weights' launch, 15.6
ps after reconvergence credit. With LVT buffers the mean is 152.2 ps and the
two branches stand at 151.8 and 152.0 ps. At the top, every branch is
balanced toward the latest, which had been a tile pair at 388.9 ps; with
the faster tile the latest is the stream input at 367.4 ps, and the top's
mean over its registers after the tree falls from 386.3 to 359.4 ps
(placement estimate).

.. list-table::
   :header-rows: 1

   * - 1.2 GHz, 8 threads unless noted
     - RVT tile tree (run 55)
     - LVT tile tree (runs 56, 57)
   * - tile placed cells after its ECO stage
     - 15,785
     - 15,679
   * - tile SLVT after its ECO stage
     - 4.5%
     - 4.3%
   * - tile setup, sign-off
     - +33.9 ps (4 threads)
     - +33.7 ps
   * - tile hold at FF, sign-off
     - +8.1 ps (4 threads)
     - +10.3 ps
   * - top setup after the tree / after routing / after its ECO stage
     - -2.2 / +22.6 / +30.7 ps (4 threads)
     - +1.0 / +55.4 / +67.6 ps
   * - top cells after routing / after its ECO stage
     - 33,449 / 37,983
     - 32,177 / 37,657
   * - top SLVT after routing / after its ECO stage
     - 11.6% / 3.7%
     - 10.8% / 4.1%

The top's ECO stage and its port registers (runs 57, 59, 60). The
1.2 GHz top first failed the sign-off's port window at TT and FF: the first
flop of a scan chain, ``u_feeder1.hist_data_q[24]``, a port register by its
``scan_in`` path, was 44.9 ps late at TT and 48.5 ps at FF against 41.7 ps,
while the stage balanced port registers at SS alone into 35 ps. The stage
now balances into three quarters of the window (31.2 ps at 1.2 GHz) at SS
and FF (run 59). Moved one clock buffer up, the flop hung on a gate tree's
root 24 um away and took 71.1 ps of clock slew at TT against 60; a flop
moved up now gets a buffer of its own beside it when the new driver is over
15 um away (run 60). The 1.067 GHz top moves no port register in either
form, and its routed DEF is unchanged.

Path classes after
------------------

Worst setup slack in ps after the ECO stage of each level, 1.2 GHz grade:

.. list-table::
   :header-rows: 1

   * - Tile class
     - slack
     - Top class
     - slack
   * - ``u_correlator``
     - +30.0
     - ``load`` (stream input to feeders)
     - +61.3
   * - ``u_select``
     - +30.4
     - ``ingress``
     - +74.6
   * - ``u_weight``
     - +31.8
     - ``rotator_forward``
     - +74.9
   * - ``u_output``
     - +43.2
     - ``tile_south_in``
     - +78.5
   * - ``u_smoother``
     - +51.4
     - ``res_in``
     - +80.6
   * - input ports
     - +66.8
     - ``egress``
     - +82.2
   * - output ports
     - +106.2
     - ``hist_in``, ``hist_out``
     - +95.3, +69.6
   * - ``u_input``, ``u_ctrl``
     - +316.1, +347.6
     - ``sequencer``, ``configuration``
     - +105.9, +120.7
   * - scan paths in ``func``
     - +358.0
     - ``macro_read``
     - +483.2

These are the flow's extraction (tile run 57, top run 60); the sign-off reads
the tile's worst setup at +33.7 ps and the top's at +42.5 ps.

Both grades against run 51
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.067 GHz, run 51 (run 54 equal)
     - 1.2 GHz, runs 57 and 60
   * - sign-off setup, tile / top
     - +34.4 / +52.0 ps
     - +33.7 / +42.5 ps
   * - sign-off hold at FF, tile / top
     - +11.8 / +9.5 ps
     - +10.3 / +6.2 ps
   * - flat timing, setup at SS / hold at FF in ``func`` and ``shift``
     - +34.4 / +6.7 and +7.4 ps
     - +33.7 / +6.2 and +6.2 ps
   * - mean insertion of ``clk``, flat, SS / FF
     - 368.2 / 214.1 ps
     - 340.1 / 201.9 ps
   * - port registers against the window
     - 11.9 of 46.9 ps
     - 36.2 of 41.7 ps
   * - SLVT, tile placed / routed
     - 2.6% / 3.1%
     - 4.0% / 4.3%
   * - SLVT, top placed / routed
     - 3.8% / 0.1%
     - 7.1% / 4.1%
   * - tile synthesized cells, area
     - 12,683, 1,931.1 um2
     - 13,209, 1,979.0 um2
   * - tile utilization with spares (layout check)
     - 58.0%
     - 59.4% (limit of the outline 62%)
   * - tile placed cells, cell area
     - 15,364, 2,372.0 um2
     - 15,679, 2,397.4 um2
   * - top placed cells, cell area
     - 32,618, 5,014.2 um2
     - 37,610, 5,265.3 um2
   * - power: tiles, top's own cells, memories, all
     - 8 x 5.43, 6.86, 49.02, 99.33 mW
     - 8 x 6.18, 8.09, 54.87, 112.37 mW
   * - tile leakage
     - 8.8 uW
     - 11.5 uW
   * - static IR drop, tile / top
     - 0.29% / 1.46%
     - 0.31% / 1.33%
   * - band overflow before / after repair, seeds 1, 2, 3
     - 29/28, 65/63, 39/51
     - 88/78, 85/85, 69/90
   * - register inputs that take an AND2 spare and keep setup
     - 99.6%
     - 96.4%
   * - coverage tile, top (lines, branches)
     - 99.1/98.3, 98.2/97.6%
     - the same RTL: 99.1/98.3, 98.2/97.6%
   * - mutants tile, top (control)
     - 100 (100), 90 (95)%
     - 100 (100), 90 (95)%
   * - patch interval
     - 17,440 cycles
     - 17,440 cycles (14.5 us)

The grade spends, against the 1.067 GHz grade, 47.9 um2 of synthesized tile
area (2.5%) in the correlator's and selection's adders and 25.4 um2 of
placed tile area, 4,992 more top cells that the layout added (251 um2),
13.0 mW in all, of which 6.0 mW in the tiles (5.4 mW of it the clock's 12.5%, the rest
the larger netlist), 1.2 mW in the top's own cells and 5.9 mW in the memories' estimates
and Liberty power, and 2.7 uW of leakage a tile (31%), which was not broken down by
cell. The top's static drop
is lower than the 1.067 GHz grade's although its power is higher; the drop
map was not compared point by point.

Review
------

The grade's plan went to review with the requirements, the plan and the path
table before the grade's own layout (design review, speed grade 1.2 GHz).
Five faults came back. The faster tile makes the stream input the top's
latest branch (S-1), measured in run 57 as a gain on the classes named. The
flat hold at FF could fall below the top's own figure (S-2): flat timing
gave +6.2 ps in both modes. The grade fills 59.4% of the fixed outline,
outside the layout check's 57 to 59% (S-3): the check now takes its range
from the grade, up to 62% for the 1.2 GHz grade. A metal-only fix costs more
than the grade's margins on many paths (S-4): the spares' reach is measured
below and the rest listed. S-5 corrected the plan's figures.

Metal-only changes
------------------

The top's stage passes its equivalence step on its trial change (run 61, at
commit 2565f00, 4 threads). The tiles' ``scan_in`` pins, which the stitched
top drives and the RTL ties to 0, are tied to 0 in the comparison's copy of
the netlist; ``scan_en`` stays 0 in both designs, and every other pin of the
eight tiles and sixteen memories is compared. With the tie removed the proof
fails at ``u_tile0.scan_in[1]``, and tying a functional pin ends in no
answer. Each check of the stage was seen to fail at the top: an inverted
``res_tvalid`` (not equivalent), inverters with the nearest spare 97.5 um
away (reach), the trial change routed on M2 and M3 alone (routing
violations), delay cells on ``hist_tready`` (setup -70.5 ps), and the
layout faults of the tile's stage (a resized or moved cell, an empty
instance list, an added M1 rectangle, missing cell layouts, a missing top
cell, a truncated GDS). The trial change itself passed with setup +66.8 ps
and hold +13.0 ps.

``make pdr_tile-spare-reach`` times every register input of the routed tile
with an AND2 from its nearest free spare, costed by the figures of design
review D-2 (21 ps plus 1.49 ps a micrometre of detour). One change measured
at 1.2 GHz cost 60.1 ps against 64.8 ps by the model (an AND2 on
``u_select.penalty[1][8]``, 29.5 um of detour). The 1.2 GHz tile keeps setup
on 2,718 of 2,820 register inputs (96.4%) and every clock-gate enable; the
1.067 GHz tile on 2,809 (99.6%). The 102 that miss at 1.2 GHz, worst -28.9
ps, are listed in the report: the correlator's scores, lane products and
window sums (46), the selection's best window, penalties and scores (47), the
weights (7), the smoother (1) and one result bit.

Failed or unchecked
-------------------

- The band's global route still overflows in both grades (``band_overflow``
  in ``signoff/pending``), more in the 1.2 GHz grade: 88/78, 85/85 and 69/90
  tracks before and after repair on three placer seeds, against 29/28, 65/63
  and 39/51. Detailed routing ends with no violation in all six.
- The top's tree still pads every branch toward the latest one. The latest
  is now the stream input's branch at the west edge (367.4 ps), and the
  centre's tap pads 33 loads with 72 buffers toward its latest gate. Neither
  was changed.
- 102 register inputs of the 1.2 GHz tile cannot take an AND2 spare and keep
  setup (spare reach above). A fix on them needs a new layout of the grade.
- The top's ECO stage and its refusals ran on the 1.067 GHz grade only
  (run 61 and ``make signoff``): the trial change names a buffer of that
  grade's netlist. At 1.2 GHz only the tile's calibration change ran, and
  only its layout and timing were read.
- ``make pdr_top-eco-check-faults`` (16 minutes) is not part of ``make
  signoff``; it ran once, in run 61.
- The sign-off's activity run at 0.834 ns counted no edge of ``clk``, so
  the power table takes the workload's cycles from its length (53,907 cycles);
  its memory counts then exceed the schedule by 11 and 10 accesses a bank.
  The sign-off's power itself passed.
- The 1.2 GHz levels read the same design files as the 1.067 GHz levels, so
  their bench, gate-level and mutant runs keep the bench's 0.9375 ns clock;
  the bench is cycle-based, and only the power workload runs at 0.8333 ns.
- The 1.2 GHz layout of run 57 failed the sign-off's port window at TT and
  FF and run 59 its clock slew at TT, as above; the flow checks the window at
  SS and FF, not at TT.
- Release 1.4 (3f8f013) was built again from its commit by every build of
  the 1.067 GHz grade here. Release 1.4.1 (0073f28) was not built again.

Sign-off lines
--------------

Run 62, ``make signoff`` in a clean clone of 2708f88 (4,513 s, exit 0)::

    SIGNOFF PASS pdr_tile: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pdr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS pdr_tile_1200: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS pdr_top_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS pdr_tile utilization 59.4% (13209 synthesized cells, 1979.0 um2, and 240 spare cells, 21.7 um2, over the core of 3368.0 um2, 57% to 62%; ...)
    RECORD pdr_top flat_timing func SS clock clk insertion delay 309.3 to 383.4 ps, mean 340.1 ps, skew 74.1 ps over 29793 registers
    PASS pdr_top flat_timing func FF hold worst slack 6.2 ps
    PASS pdr_top flat_timing shift FF hold worst slack 6.2 ps
    u_tile*/scan_in tied to 0 in the copy on 8 instances
    equivalence of build/pdr_top_metal_eco/7_metal_eco.v: equivalent
    PASS eco-check-faults equiv_inverted_valid refused: ... not equivalent
    PASS eco-check-faults delay_on_tready refused: ... the change misses timing: setup -70.5 ps, hold 13.0 ps

The lock check reads ``N/A`` in a clone, which has no locked folder beside
it; ``signoff lock`` passes in the project's folder. The pictures of the
1.2 GHz grade are ``runs/images/pdr_tile_1200_place.png``,
``pdr_top_1200_place.png`` and ``pdr_top_1200_route.png``.

Run 63 wrote both grades' hand-off views from run 62's build and read them
back (``make handoff handoff-check``, 11 of 11 items on each), and ``make
handoff-grades`` found the top's abstract and pin-order file equal between
the grades::

    PASS handoff-grades pdr_top.lef equal in build/handoff and build/grade_1200/handoff
    PASS handoff-grades pdr_top_pins.csv equal in build/handoff and build/grade_1200/handoff

Its fault case at 2708f88 stopped before moving a pin (the abstract's pin
shapes carry two spaces after ``RECT``); with commit 275ac41 it moves one
and is refused. Run 64, ``signoff run --release`` on the clone of run 62,
gave SIGNOFF PASS on ``pdr_tile``, ``pdr_top``, ``pdr_tile_1200`` and
``pdr_top_1200``. CI (``make ci``) passed on a clean clone of 2708f88 with an
empty HOME in 700 s, the 1.2 GHz grade's early checks included.
