Release 1.3: the band arranged from its wiring
==============================================

Release 1.2 signed off both levels with one open row: the top's global route
over the middle band, 85 tracks over the reduced capacity before repair and
75 after it in run 38, and anywhere from 70 to 885 in earlier runs with
changes that did not touch the band. Release 1.3 leaves the RTL and the tile
as they were (the tile's layout and views were rebuilt from the same inputs
and came out byte for byte equal) and arranges the band's memories, gaps and
fences from the wires that they carry. Run 43 is the build on which both
levels were signed off, made at commit ae0436c, whose layout scripts are
those of release 1.3; figures are the sign-off's unless a line names the
flow, flat timing, the wiring table (``scripts/band_wiring.py``) or the cell
report (``make pdr_top-cells``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 38 (release 1.2)
     - Run 43
   * - band overflow before and after repair, placer seeds 1, 2, 3 (flow)
     - 85/75, 134/125, 698/556
     - 63/63, 43/71, 81/92
   * - router violations after detailed routing, three seeds
     - 0 (seed 1)
     - 0, 0, 0
   * - setup slack, top (sign-off)
     - +67.4 ps
     - +53.8 ps
   * - hold slack at FF, top (sign-off)
     - +10.0 ps
     - +10.0 ps
   * - flat timing, setup at SS and hold at FF, func
     - +40.9, +10.0 ps
     - +40.9, +10.0 ps
   * - mean insertion delay at SS over 29,649 registers (flat timing)
     - 375.2 ps (343.2 to 424.5)
     - 366.6 ps (336.7 to 393.6)
   * - mean insertion delay at FF (flat timing)
     - 214.6 ps (188.1 to 254.1)
     - 212.2 ps (191.3 to 245.7)
   * - port skew of ``clk``, worst corner (window 46.9 ps)
     - 35.2 ps
     - 28.0 ps (FF)
   * - static IR drop of the top, VDD and VSS
     - 1.12%, 1.33%
     - 1.19%, 1.10%
   * - power of the block
     - 99.50 mW
     - 99.55 mW
   * - the top's own cells (cell report)
     - 7.01 mW
     - 7.10 mW
   * - cells added by the layout, of them hold buffers
     - 12,834, 4,739
     - 16,283, 5,381
   * - SLVT share of the top, placed and routed
     - 2.6%, 0.1%
     - 6.4%, 1.4%
   * - outline, band, tile channels
     - 551.72 x 221.40 um, 136 um, 8.0 um
     - unchanged
   * - patch interval, coverage, mutants
     - 17,440; tile 99.1/98.3%, top 98.2/97.6%; 100/100%, 90/95%
     - unchanged

Wiring demand
-------------

``scripts/band_wiring.py`` reads a placed top (``make
build/pdr_top/reports/wiring_3_place.txt`` writes its input) and counts
three things against the tracks that the router keeps after its 25%
reduction, after the memories' and keep-out's blockages, the supply straps
and the supply vias on M2 to M7: the nets with pins on both sides of each
vertical cut through the band, by the part of the band's height in which
they lie; the nets with pins on both sides of the memories' lower and upper
edges, segment by segment; and the nets that leave each feeder channel and
the centre, by the side on which their other pins lie. With a route's guides
it also counts the nets on each gcell edge. The tables for release 1.2's
floorplan and for release 1.3 stand under ``runs/band_wiring``. The track
model matched the router's own capacity within one track on 66 of the 79
overflowing edges that the router reported for run 38.

From release 1.2's placement (run 38, seed 1):

.. code-block:: text

   cut                              x um   nets  tracks   use
   over H3                        219.77   1563    3104  0.50
   over state column west         239.48   1589    3161  0.50
   centre                         275.85   2883    5986  0.48
   over state column east         312.22   1631    3161  0.52
   region            leaving         north         south          west          east  several
   channel H0/H1        1358   572/460       393/463       127/954        15/954          251
   channel H2/H3        1136   306/462       553/463         1/954       129/954          147
   channel H4/H5        1141   312/460       539/463       129/954         1/954          160
   channel H6/H7        1139   467/460       312/463        17/954       321/954           22

No full cut carries more than about half its tracks, so the band as a whole
is not short of tracks. The channels are: the outer west channel sends 572
nets across its north end against 460 tracks, the inner ones 553 and 539
across their south ends against 463. Of the 553, 290 are two-pin nets from a
write data flop in the channel to an inverter just beyond the end, whose
output goes back into the channel to the memory pin. The channel's fence had
taken its registers by name, and the inverters behind the flops' inverted
outputs, which synthesis names by number, were kept out of it.

The congestion map of run 38 (``runs/images/pdr_top_run38_usage.png``:
white below half of an edge's tracks, yellow to red from half to full, dark
red over them, grey the macros and the keep-out) agrees at the channels'
ends: the router's vertical overflow sat at the inner channels' south ends
(x = 200 to 210 and 340 to 350 um, y = 60 to 69 um) and the outer west
channel's north end. It does not agree over the outer east pair's east bank,
where the router reported horizontal overflow at x = 397 to 413 um and the
table shows 321 nets leaving the outer east channel eastward against 954 M6
tracks over the bank. The table counts a bank's whole height, the router
gcells of 0.57 um, and the rows under the M8 straps keep 2 or 3 M6 tracks
where others keep 6 or 7, because the memories' M5 straps meet the M8 straps
with via stacks every 2.4 um. The nets there ran from the channel to write
bus buffers that the placer had put east of the cluster, where there was
room.

Arrangement
-----------

The specification (floorplan, top and band wiring) gives the arrangement
and its reasons. Each change answers a line of the table or the map:

* each feeder channel's fence takes every cell whose nets reach only its
  registers and its two memories, and is split into the output registers
  beside the read pins and the write and address registers beside theirs;
* the network registers of each tile row, with the return registers, the
  shadow configuration (north) and the cells between them and the tiles, are
  fenced in the strip between the state columns' end and that tile row, with
  a 6 um lane for the clock on the centre line;
* the centre keeps 56 um, 18 um west and 38 um east of the centre line, and
  the gaps beside the outer pairs grow to 13 um without rows;
* the stream input's write holding register and its gate are fenced in a
  20 um square north of the keep-out's east end;
* the network strips are clock branches of their own, north from the mouth
  and south from the root.

Trials on release 1.2's tile, judged at global route and then through the
whole layout at 4 threads, with seeds 1 to 3 where a change looked kept:

.. list-table::
   :header-rows: 1

   * - Trial
     - Band overflow, seeds
     - Mean insertion at SS (flow)
     - Kept
   * - channels' linked cells fenced, nothing else
     - 608/251 (seed 1)
     - not run
     - yes: the ends fell to 150 to 300 nets, but the overflow moved to the
       centre's south edge, where most network registers stood
   * - centre 16 um wider to the east
     - 29/29, and 790/378 with wider east channels
     - not run
     - no
   * - network registers fenced over the whole centre, or in regions open
       to other cells
     - the global route failed: the fences kept every other cell out of the
       centre, open regions included
     - -
     - no
   * - 4.32 um gaps between the state banks
     - 101/67, 44/37
     - -
     - no: the gaps took height from the strips above and below, and the
       overflow moved there
   * - memories' M5 straps at 4.8 um in place of 2.4 um
     - 43/41, 130/129, 45/40
     - -
     - no
   * - network strips, 13 um gaps, 18/38 um centre (commit fe5a912)
     - 30/30, 42/38, 55/66
     - 385.4, 386.5 ps
     - no: a strip's gate 50 um from the centre's tap and a spread gate in
       the outer west pair set the tree's balance
   * - the same, channels split, strips as clock branches
     - 27/41, 812/529, 782/500
     - 403 to 424 ps
     - no: the holding register's gate and the shadow configuration drifted
       into the branches and made them late
   * - the same, holding register and shadow configuration fenced (kept)
     - 63/63, 43/71, 81/92
     - 365.5, 365.9, 363.2 ps
     - yes

The tree's balance takes the latest load of each tap and the latest branch
as its target, so any gate over widely spread registers, or a register group
that drifts into another branch, moves every other branch later. Most of the
trials that failed on the clock failed that way, not on the wires.

Three routes
------------

Run 43 is the flow's route (seed 1, 8 threads). Two more placements (run 45) differ
from it only in the placer's seed (2 and 3, at 4 threads, commit ae0436c),
and were routed to the end of the ECO stage. Release 1.2's floorplan was
placed and routed globally with the same three seeds. Edge usage of the band
from the guides of the global route before repair, against the table's track
model (``runs/band_wiring``; the router's own overflow is the flow's):

.. code-block:: text

   release 1.2, seed 1 (run 38)  horizontal 170,703 edges: 0-50% 112,713, 50-90% 49,357, 90-100% 7,948, over 685
                                 vertical   116,910 edges: 0-50% 88,762, 50-90% 25,129, 90-100% 2,974, over 45
   release 1.3, seed 1 (run 43)  horizontal 166,001 edges: 0-50% 106,148, 50-90% 51,969, 90-100% 7,286, over 598
                                 vertical   102,663 edges: 0-50% 78,279, 50-90% 19,205, 90-100% 5,152, over 27
   release 1.3, seed 2           horizontal 164,979 edges: over 608; vertical 101,516 edges: over 11
   release 1.3, seed 3           horizontal 163,618 edges: over 579; vertical 98,639 edges: over 10

   router, before/after repair   release 1.2: 85/75, 134/125, 698/556   release 1.3: 63/63, 43/71, 81/92
   worst gcell edge (router)     twice its capacity in every route (3 nets on 1.5 tracks or less)

The track model reads a few tracks fewer than the router where a macro's
edge cuts a gcell, so its own count of edges over their tracks runs about
ten times the router's. Detailed routing ended with no violation in all
three routes of release 1.3. The overflow is not zero in any of them, so the
``band_overflow`` row stays open with these figures. What limits it now is
the busiest cut, the one over the west state column (1,882 nets against
3,016 tracks in run 43, 568 above the cluster against 981), where the north
strip's wires to the west tiles cross the column's top bank on M6 alone,
and the clock's root on the centre line (``runs/images/pdr_top_run43_usage.png``).

Review
------

The plan went to one reviewer with the requirements only, before it was
built at full size, and the changes that the trials added afterwards to a
second one. Their faults stand in the design review (band arrangement) with
their fixes. The first found the keep-out open on the kit's bump layer
above M9 (now blocked on every routing layer; the layout check failed on
run 38's database with ``no blockage on Pad`` and passes on run 43), the
clock's mouth inside the north strip's fence (the lane), and the plan's
450 ps aim against the 380 ps bound.

Checks of run 43
----------------

.. code-block:: text

   SIGNOFF PASS pdr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pdr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   pdr_top port_skew/func/FF/clk 0.027988 ns (at most 0.046875), u_feeder0.hist_data_q[30]$_DFF_P_/CLK at 0.2412, mean 0.2132
   pdr_top ir drop/VDD 1.1899 % (at most 2), 8.33 mV at u_state_bank6.u_macro (322.208, 121.92)
   RECORD pdr_top flat_timing func SS clock clk insertion delay 336.7 to 393.6 ps, mean 366.6 ps, skew 56.9 ps over 29649 registers
   PASS pdr_top flat_timing func SS setup worst slack 40.9 ps
   PASS pdr_top flat_timing func FF hold worst slack 10.0 ps
   PASS pdr_top keepout_routing_blockage blocked on M1,M2,M3,M4,M5,M6,M7,M8,M9,Pad
   PASS pdr_top slvt_share 6.4% (1905 of 29985 standard cells, at most 32%)

The hand-off views written from run 43 read back without a fault (run 44):
the abstract closes the keep-out on all ten routing layers.

Release
-------

Release 1.3 is commit 873e1ce, which holds run 43's sign-off figures. In a
clean clone of it, ``make signoff`` built both levels from nothing, ran the
whole sign-off and the project's checks in 29 minutes at 8 threads with an
empty HOME (run 46), and gave SIGNOFF PASS on both levels with every figure
of run 43, which the ``record`` check compares; the project's checks passed
58 items and failed none. The release bars were then run there with
``signoff run --release`` (run 47), and passed on both levels.

.. code-block:: text

   run 46  SIGNOFF PASS pdr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   run 46  SIGNOFF PASS pdr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   run 46  PASS  record       16 of 16 items passed, 0 s
   run 46  RECORD pdr_top flat_timing func SS clock clk insertion delay 336.7 to 393.6 ps, mean 366.6 ps, skew 56.9 ps over 29649 registers
   run 47  SIGNOFF PASS pdr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   run 47  SIGNOFF PASS pdr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The clone lies outside the specification's folder, so ``lock`` had nothing to
compare there; in the project's own checkout it passes (run 43). The test
command of the README (``make ci``) passed in a clean clone of 34ebc22, whose
changes after the release commit are documents only, with an empty HOME in
9 minutes. Release 1.2 was not built again this time; its clean-clone build
is run 39.

Spent
-----

The fences lengthen some paths that the placer had kept short before: the
holding register now stands at one point of the write bus, the network
registers at the strips, the output registers at one end of their channel.
Setup repair at placement added 4,264 buffers that run 38 did not need
(1,761 of them on the bank feeders' paths), hold repair 642 more buffers
(the bank feeders 2,970 against 2,096, the stream inputs 1,222 against
913), and repair took more SLVT cells (6.4% placed and 1.4% routed, against
2.6% and 0.1%). The top's own cells draw 0.09 mW more and its setup slack
fell from +67.4 to +53.8 ps. The clock tree came out shorter (mean 366.6
against 375.2 ps at SS) and the port skew smaller (28.0 against 35.2 ps).

Missed and open
---------------

* Band overflow is not zero: 63/63, 43/71 and 81/92 tracks over the three
  seeds (``signoff/pending``).
* The SLVT share of the top rose above release 1.2's (6.4% placed, 1.4%
  routed, against 2.6% and 0.1%).
* The cells added by the layout (16,283 against 12,834, hold buffers 5,381
  against 4,739) and the top's own power (7.10 against 7.01 mW) are above
  release 1.2's.
* The first review could not work the static drop from the plan, which
  gives no strap sizes; the sign-off's IR group ran on the routed top.
* The shadow configuration stands in the north strip, so its wires to the
  south tiles cross the centre; the second review showed that its repair
  buffers may not stand in the fence. The sign-off's slew and capacitance
  checks pass (run 43).
