Top clock structure, repair cells and power
===========================================

Release 1.0 signed off a top whose clock tree was the tree builder's answer
to a pin on the west edge: 594 ps of mean insertion delay at SS, 17,586 cells
added by the layout to 20,083 of logic, and 7.17 mW in the top's own cells.
Runs 27 and 28 replace that tree with the one derived in the specification
(core clock tree) and reviewed before it was built (design review, core
clock tree), and take the added cells at their cause. Run 28 is the build of
commit 4b05dea that both levels were signed off on. Figures are the
sign-off's unless a line names the flow, flat timing or the cell report
(``make pdr_top-cells``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21 (release 1.0)
     - Run 28
   * - clock pin
     - west edge, y = 141.4 um
     - north edge, x = 276.2 um, between tiles 1 and 2
   * - insertion delay at SS, flat timing: least, mean, most
     - 542.3, 593.8, 673.6 ps
     - 309.5, 356.4, 406.9 ps
   * - insertion delay at FF, flat timing
     - 312.6, 341.0, 393.6 ps
     - 177.9, 205.1, 268.3 ps
   * - clock skew (sign-off)
     - 111.4 ps
     - 97.3 ps
   * - port skew (sign-off, window 46.9 ps)
     - 34.2 ps
     - 23.7 ps (at FF; 21.6 at SS)
   * - clock cells: buffers and gates
     - 755 and 91
     - 794 (758 leaves, 36 trunk, branches and balance) and 91
   * - setup slack, top (sign-off)
     - +103.1 ps
     - +72.0 ps
   * - hold slack at FF, both modes (sign-off)
     - +5.4 ps
     - +7.8 ps
   * - cells added by the layout
     - 17,586
     - 15,160
   * - of them hold buffers
     - 4,875
     - 4,899
   * - SLVT share of the top's cells (cell report)
     - 5.7%
     - 3.6%
   * - the top's own power, typical corner, workload activity
     - 7.17 mW
     - 7.72 mW
   * - of it clock network
     - 2.45 mW
     - 3.05 mW
   * - global route overflow, before and after repair
     - 70, 122 tracks
     - 885, 569 tracks
   * - tile (unchanged): setup, hold
     - +32.0, +11.2 ps
     - +32.0, +11.2 ps

Clock structure
---------------

The pin now stands on the north edge in the channel between tiles 1 and 2.
A trunk of two ``BUFx16f_ASAP7_75t_L`` reaches the band's centre. Twelve
branches, found by query from the sinks of ``clk`` and the floorplan's
macros, run to taps: the centre, the four bank pairs, the west strip, the
stream input, the east strip and four pairs of tile pins. Every clock gate
stands at the centre of its registers, and the tree builder builds only the
trees below each gate and each tap. Delay buffers ahead of each branch
balance the branch means at SS and FF together at the tree stage, and again
on the router's extraction in the ECO stage, where long branch wires run on
M6 and M7 and come early (the stream input by 43 ps at SS; in run 28 its
routed stages lie on M6 and M7 with no length on M5, where the estimate
prices the tree's wires).

Branch means on the routed top, on the router's extraction (flow report
``6_eco.clock_tree``):

.. code-block:: text

   slow   centre               3428    324.3    346.0    361.8
   slow   pair_0                558    347.2    367.1    396.8
   slow   pair_1                556    311.3    334.6    366.5
   slow   stream_input          258    352.5    354.8    356.6
   slow   tiles_north_west        2    363.9    364.1    364.4
   slow   west_strip            271    349.8    362.7    366.3
   slow   mean over 29641 registers 355.0 ps
   fast   centre               3428    186.5    196.3    207.2
   fast   pair_0                558    210.0    227.9    257.6
   fast   mean over 29641 registers 204.6 ps

The branch means lie within 33 ps of each other at SS and 32 ps at FF, inside
the tree builder's bound of 40 ps. Grouped by clock gate on the sign-off's
parasitics (``make pdr_top-clock-branches PARASITICS=signoff``), the
groups' offsets from the mean of the top's own sinks have an rms of 12.2 ps
at SS and 14.8 ps at FF, against 16.0 and 8.4 ps in run 21; the widest
group offsets are -34.4 and +30.4 ps at SS and -24.5 and +31.1 ps at FF.
The FF spread grew, because the long branches carry more wire, which does
not speed up at FF as the cells do.

Repair cells
------------

Release 1.0's 10,718 ``rebuffer`` cells were made by the placer during
timing-driven placement: it buffered and sized against its own rough places
at two points of its run, and no later step took them out. With that
buffering off, design repair on the final placement adds 4,738 buffers for
slew and capacitance (4,900 with the route stage's), mostly on the band's
long wires (the stream data from the west strip to all eight banks, the
network to the tiles), and setup repair before the tree adds 3,662 more,
most on the same wires. Hold buffers stay at 4,899, for the causes that the
specification gives: the derates on
the clock paths that two branches do not share, the SRAMs' 50 ps of hold,
the stream inputs and the scan links between gates.

.. list-table::
   :header-rows: 1

   * - Added cells (cell report)
     - Run 21
     - Run 28
   * - placer's buffering and setup repair (``rebuffer``)
     - 10,718
     - 3,662
   * - design repair for slew and capacitance (``load_slew``)
     - 476
     - 4,900
   * - hold buffers
     - 4,875
     - 4,899
   * - of them on the stream inputs
     - 849
     - 1,297
   * - of them on the bank feeders and memory inputs
     - 2,243
     - 2,410
   * - clock tree, and port-register clock delays
     - 757
     - 794
   * - port buffers, scan enable tree, lockups, chain ends
     - 700
     - 701
   * - logic rebuilt by repair, other
     - 60
     - 204
   * - total
     - 17,586
     - 15,160

Power recovery in the ECO stage gives the setup slack above 75 ps on the
extraction to smaller cells and higher threshold voltages: 5,030 cells were
resized in run 28, which took the SLVT share from 6.7% to 3.6%, and the
flow's worst setup slack on the extraction from 134.7 to 75.2 ps; the
sign-off reads +72.0 ps.

Power
-----

The top's own cells, at the typical corner with the workload's activity, from
the sign-off's per-instance power (cell report); the tiles (7.52 mW each) and
the memories are left out, and they did not change.

.. list-table::
   :header-rows: 1

   * - mW
     - Run 21
     - Run 28
   * - clock network: buffers and gates
     - 2.452
     - 3.053
   * - registers
     - 2.463
     - 2.460
   * - logic
     - 0.580
     - 0.547
   * - repair buffers
     - 1.366
     - 1.291
   * - hold buffers
     - 0.308
     - 0.366
   * - total
     - 7.168
     - 7.718
   * - of it leakage (RVT, LVT, SLVT)
     - 0.036
     - 0.056 (0.005, 0.003, 0.048)

The clock network grew by 0.60 mW. Of run 28's 3.05 mW, the trees below the
91 gates take about 1.2 mW, the ungated trees from the branch taps to the
gates about 1.3 mW, and the trunk and branches 0.4 mW (trial of the same
tree, run 27). The taps' trees are ungated and hold about 200 buffers, many
of them delay that balances gates with small and large leaf trees. The leaves
use LVT cells, mostly ``BUFx12f``, for the latency. Leakage, a hundredth of
the top's power at the typical corner, gave nothing to recover. Repair and
logic power fell by 0.11 mW with the smaller cells of power recovery.
Trials
------

Run 27 is the sequence of trial builds at commit 0f774bd and before, each
from the tree stage on unless said otherwise, in a scratch folder at 8
threads; the flow's own figures:

- Branches from heads at the root, clusters as two branches, RVT: mean 581 ps
  at SS on the estimate; the clusters' trees were 6 levels deep and their
  heads cost a stage on every branch. Not kept.
- LVT clock cells, no heads, end strips from the trunk's mouth, bank pairs
  as branches: 382 ps at SS, 222 ps at FF on the estimate; 362 ps at SS on
  the extraction with branch means 69 ps apart, which the ECO's second
  balance brought to 33 ps.
- No setup repair before the tree: the tree stage's repair then removed
  2,736 buffers and added 6,325, against 2,424 net with it. Not kept.
- The global route's overflow before repair moved by hundreds of tracks
  with small changes of the tree stage. At the route stage it read 413
  tracks with every gate at its registers, 786 with the bank pairs' gates at
  the north ends of their feeder channels, and 679 with the leaf trees
  without wider spacing. A global route of the tree stage's own database,
  at 4 threads, read 252 with every gate moved, 161 with every gate where
  the placer put it, 647 with only the ten gates outside the memory cluster
  moved, and 142 for the tree builder's own tree. No change was kept for the
  overflow, and the gates stand at their registers.
- RVT leaf buffers without ``BUFx12f``: 482 ps at SS. LVT leaves without
  ``BUFx12f``: 413 ps at SS, 5,025 hold buffers and 3.39 mW of clock power.
  Not kept.
- Delay below the fast gates, so that the ungated trees above them need no
  delay of their own: the gates' leaves took 50 to 184 ps, the padding to
  the slowest gave 214 buffers and 7,589 hold buffers. Not kept.
- Hold repaired to 10 ps: the sign-off read 2.7 ps at FF on a scan link
  inside a bank pair. Repaired to 13 ps: 4.0 ps, because the hold buffers'
  own routed wires took up to 9 ps back. A second repair on the routed wires
  (270 more buffers) gave +7.8 ps.

Hand-off views
--------------

``make handoff`` wrote the views from run 28's build, and ``make
handoff-check`` read them back without a fault (run 29). The pin order now
holds ``clk`` alone on the north edge, and the port budgets hold for the
views' new insertion delay:

.. code-block:: text

   PASS pdr_top handoff_pin_order 442 rows match the abstract's pin shapes in edge, layer and centre
        (within 0.0005 um); west 374, north 1, east 67, south 0
   PASS pdr_top handoff_budgets clk SS: ... the view's insertion delay is 299.5 to 396.1 ps,
        so 299.5 to 396.1 ps meets every budget ...; reference u_result_egress.res_tdata[0]$_DFFE_PP_/CLK
   PASS pdr_top handoff_budgets clk FF: ... the view's insertion delay is 164.0 to 249.8 ps,
        so 164.0 to 248.9 ps meets every budget ...

Seen to fail
------------

The layout check now expects ``clk`` on the north edge inside the channel
between the two middle north tiles. With the pin moved 20 um east it fails:

.. code-block:: text

   FAIL pdr_top port_sides 442 ports, 1 off their edge: clk

The cell report fails on a power table cut in mid-row, on one with rows
missing and on a build folder without a stage's DEF:

.. code-block:: text

   FAIL pdr_top cells /tmp/cells/instances_cut.tsv:94869: row not understood: FILLER_368_
   FAIL pdr_top cells 186613 instances of the routed top are missing from /tmp/cells/instances_truncated.tsv, first FILLER_368_8741
   FAIL pdr_top cells input /tmp/cells/partial/4_cts.def is missing

The count of DRC windows fails on a folder without window layouts:

.. code-block:: text

   FAIL drc_windows /tmp/nonexistent_drc: 0 window layouts and 0 logs

Missed and open
---------------

- The mean insertion delay at SS fell from 594 to 356 ps (flat timing),
  inside the aim of 450 ps.
- The added cells fell from 17,586 to 15,160, not by half. The placer's
  10,718 buffers are gone, but the band's long wires need repeaters for
  their slew whoever adds them (4,900 from design repair and 3,662 from
  setup repair on the final placement), and the hold buffers stayed at
  4,899: the fakerams' 50 ps of hold, the derates on the clock paths that
  branches do not share, and the stream inputs, whose branch comes about
  15 ps after the mean at FF because its 340 um of wire does not speed up
  at FF. The hold margin rose from 10 to 13 ps with a second repair on the
  routed wires, to keep 5.4 ps at the sign-off.
- The top's own power rose from 7.17 to 7.72 mW, against an aim of a fifth
  less. The clock network costs 0.60 mW more (above); registers, which take
  a third, are set by the RTL's gating.
- The band's global route overflows by 885 tracks before repair and 569
  after it in run 28, against 70 and 122 in run 21; detailed routing ends
  with no violation and the sign-off's routing check passes. The best
  figure stays run 21's (``signoff/pending``).
- Not examined: a tree that balances its gates below them, where they
  switch less, in a form that does not pad every gate to the slowest one;
  the layers of the long clock branches, which the router chooses.
