Release 2.1: the top's clock tree to a designed aim
===================================================

Release 2.1 changes the top's core clock tree in both grades, from the same
RTL, with the same outlines, ports, pin order, keep-out, band arrangement,
spares and limits (Renfrew-PDR specification, core clock tree). The tiles
are release 2.0's: the 1.067 GHz grade keeps release 1.4's tile with the
metal-only change, the 1.2 GHz grade's tile is laid out from the RTL as in
release 2.0. Release 2.1 is commit 15deea5.

The table before
----------------

``scripts/clock_table.py`` reads a routed top (its netlist, the tree
stage's log and the flow's branch reports) with the sign-off's per-instance
power and gives the tree's cells by role, each branch's chain, padding and
arrivals, the aim, the taps' padding and the hold buffers by the path they
stand on; ``make pdr_top-cells`` gives the added cells by step and path
class and the top's own power by kind. Release 2.0's routed tops (run 62):

.. list-table:: Tree cells by role, count and power (mW)
   :header-rows: 1

   * - Role
     - 1.067 GHz
     - 1.2 GHz
   * - trunk
     - 2, 0.068
     - 2, 0.081
   * - branch stages (``BUFx16f_L``)
     - 25, 0.528
     - 25, 0.597
   * - branch padding (``BUFx4_R`` ahead of a chain)
     - 27, 0.071
     - 17, 0.052
   * - tap padding (``BUFx4_R`` below a tap's load)
     - 86, 0.099
     - 121, 0.125
   * - register buffers
     - 10, 0.061
     - 10, 0.069
   * - leaves
     - 566, 1.342
     - 631, 1.620
   * - clock gates
     - 91, 0.112
     - 91, 0.126
   * - total clock network
     - 807, 2.281
     - 898, 2.670

The aim of the branch balance was the latest branch on the placement
estimate: at 1.067 GHz the south tile pairs (382.9 ps at SS, 231.1 ps at FF;
two stages and 139 um from the root, and the tile's own tree on RVT buffers,
183 ps), at 1.2 GHz the stream input (367.4 ps, 233.7 ps; four stages and
340 um from the mouth), which the routed extraction then read 45 ps earlier,
against the south tiles at 356.0 ps. The centre's tap padded its 34 loads with
40 and 72 buffers toward its latest gate.

.. list-table:: Hold buffers by path (release 2.0)
   :header-rows: 1

   * - Path
     - 1.067 GHz
     - 1.2 GHz
   * - memory inputs
     - 2,672
     - 3,091
   * - stream and other inputs
     - 675
     - 1,352
   * - tile pins
     - 440
     - 155
   * - scan links within a branch
     - 452
     - 528
   * - scan links between branches
     - 73
     - 97
   * - the rest
     - 298
     - 419
   * - total
     - 4,610
     - 5,642

Cells added by the top's layout: 12,620 at 1.067 GHz (design repair 6,148,
hold 4,610, setup 14, clock tree 716, port buffers 431, scan 281, other
and logic rebuilt 420) and 17,678 at 1.2 GHz (setup 6,118, hold 5,642, design
repair 4,101, clock tree 806, port buffers 429, scan 173, other 409). The
top's own power: 6.855 mW (clock network 2.281, registers 2.435, logic
0.675, repair buffers 1.201, hold buffers 0.262) and 8.087 mW (2.670,
2.667, 0.781, 1.543, 0.427).

The fixes, each against its row
--------------------------------

Memory inputs. The tap balance had padded each gate that clocks one memory
alone up to its tap's latest register load, so each memory was clocked with
its feeders and every input needed its 50 ps hold. Memory-only gates now
take no padding and set no aim: memory-input hold buffers 2,672 to 409 and
3,091 to 171. The feeders' write setup and the five-cycle read kept their
margins in the sign-off.

The aim. The south tile pairs are the aim by design; a branch that the
estimate reads later takes no delay (the stream input at 1.2 GHz). The
1.2 GHz aim fell from 367.4 to 356.0 ps; the 1.067 GHz aim stays 382.7 ps.

The stream input. The routed rebalance gives the stream input the count that
leaves it earliest at FF within half the port window. At 1.2 GHz it keeps no
delay buffer (release 2.0 added one, which put it 12 ps after the mean at
FF): the class "stream and other inputs" fell from 1,352 to 859. At
1.067 GHz the branch would be 50 ps early at SS without its buffer, so the
count is release 2.0's, and the class rose from 675 to 954 for reasons not
traced (the branch's FF offset is +2.1 ps against +3.7 ps before).

Far ungated registers and the port window. Registers over 60 um from their
branch's ungated centre get a buffer of their own (eight branches at
1.2 GHz, one to sixteen registers each); late port registers take the way
up their tree that the estimate finds nearest the mean without moving
other sinks by over 10 ps, in two routed rounds; and a session of its own
checks the window at SS, TT and FF. The check failed four 1.2 GHz trials of
run 66 (+36.5 ps at FF at worst) before these fixes, and passes at
+23.8/+20.8/+23.5 ps.

Not kept. Holding the trunk and chains to M6 and M7 moved no estimate. A
branch balance on global routes read the long branches later still and
added 404 cells at 1.067 GHz. The 1.067 GHz tile rebuilt from the RTL on
LVT clock buffers (run 66) lowered that grade's aim from 382.7 to 359.0 ps
and the mean insertion from 366.6 to 342.0 ps, but left 485 hold buffers at
the tile pins against 457 and added 379 cells overall, so release 1.4's
tile stays the 1.067 GHz grade's base for metal-only changes.

The table after
---------------

Release 2.1's routed tops (the sign-off's power on the tops of run 68):

.. list-table:: Tree cells by role, count and power (mW)
   :header-rows: 1

   * - Role
     - 1.067 GHz
     - 1.2 GHz
   * - trunk
     - 2, 0.068
     - 2, 0.078
   * - branch stages
     - 25, 0.554
     - 25, 0.622
   * - branch padding
     - 25, 0.067
     - 16, 0.049
   * - tap padding
     - 80, 0.073
     - 102, 0.099
   * - register buffers
     - 17, 0.095
     - 18, 0.117
   * - leaves
     - 583, 1.397
     - 643, 1.631
   * - port balance
     - 0, 0
     - 2, 0.000
   * - clock gates
     - 91, 0.162
     - 91, 0.182
   * - total clock network
     - 823, 2.415
     - 899, 2.777

.. list-table:: Hold buffers by path (release 2.1)
   :header-rows: 1

   * - Path
     - 1.067 GHz
     - 1.2 GHz
   * - memory inputs
     - 409
     - 171
   * - stream and other inputs
     - 954
     - 859
   * - tile pins
     - 457
     - 147
   * - scan links within a branch
     - 493
     - 578
   * - scan links between branches
     - 80
     - 105
   * - the rest
     - 320
     - 388
   * - total
     - 2,713
     - 2,248

Cells added by the top's layout: 10,866 at 1.067 GHz (design repair 6,299,
hold 2,713, clock tree 732, port buffers 431, scan 281, other 410) and
14,080 at 1.2 GHz (setup 5,161, design repair 4,720, hold 2,248, clock tree
807, port buffers 429, scan 263, other 452). The top's own power: 7.031 mW
(clock network 2.415, registers 2.427, logic 0.686, repair buffers 1.236,
hold buffers 0.267) and 8.134 mW (2.777, 2.673, 0.789, 1.625, 0.269).

Against release 2.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.067 GHz, run 62
     - 1.067 GHz, run 68
     - 1.2 GHz, run 62
     - 1.2 GHz, run 68
   * - top setup, hold (sign-off)
     - +52.0, +9.5 ps
     - +66.4, +10.4 ps
     - +42.5, +6.2 ps
     - +63.6, +10.8 ps
   * - port skew at SS, TT, FF (sign-off)
     - 11.9, 7.1, 10.3 ps
     - 17.5, 8.6, 6.8 ps
     - 29.5, 32.1, 36.2 ps
     - 29.9, 26.0, 25.3 ps
   * - mean clock arrival at SS, FF (sign-off)
     - 373.1, 217.1 ps
     - 374.7, 218.7 ps
     - 341.0, 200.1 ps
     - 339.5, 198.9 ps
   * - cells added by the top's layout
     - 12,620
     - 10,866 (-13.9%)
     - 17,678
     - 14,080 (-20.4%)
   * - hold buffers
     - 4,610
     - 2,713
     - 5,642
     - 2,248
   * - top's own power
     - 6.855 mW
     - 7.031 mW (+2.6%)
     - 8.087 mW
     - 8.134 mW (+0.6%)
   * - power on the workload
     - 99.33 mW
     - 99.50 mW
     - 112.37 mW
     - 112.42 mW
   * - static drop, top
     - 1.46%
     - 1.25%
     - 1.33%
     - 1.33%
   * - SLVT share of the top's cells (routed)
     - 0.1%
     - 0.2%
     - 4.1%
     - 10.3%

Flat timing over both netlists (run 68): setup +34.4 ps at SS and hold
+10.4 ps at FF in both modes at 1.067 GHz (release 2.0: +6.7 ps in
``func`` and +7.4 ps in ``shift``), setup +33.7 ps and hold +10.3 ps at
1.2 GHz (+6.2 ps). Mean insertion over all 29,793 registers at SS 368.5 ps
(320.8 to 406.2) and 338.8 ps (264.1 to 384.3), at FF 214.2 and 200.9 ps,
against 368.2 and 340.1 ps in run 62 and the bound of 380 ps.

Review
------

The tree's plan went to review with the requirements, the plan and the
table of release 2.0 alone, after the first trials and before the release
was built (design review, core clock tree to a designed aim). Eleven faults
came back. The ones that changed the flow: scan chain ends in a bank pair
lie outside the window whatever the branch's mean (T-1), which the far
registers' buffers, the bounded trials and the three-corner check answer;
TT was not held by the flow (T-2), which the check now fails; the aim was
an estimate and the RVT tile's cost unshown (T-11), which the trial with
the LVT tile answered. Scan links and tile pins (T-3, T-4), the bank read
(T-6), the gates' enables (T-7) and the clock slew (T-9) are covered by
flat timing and the sign-off in run 68; the spares' reach for a late clock
fix (T-10) is not closed.

Findings of release 2.0
-----------------------

Static drop of the grades. ``scripts/ir_compare.py`` reads both sign-offs'
per-node drop and per-instance power (``runs/power/ir_grades.txt``, run 62).
The 1.067 GHz top's 1.46% was one piece of cell rail, 7.7 um long between
``u_hist_bank2`` and ``u_hist_bank3``, fed by a single via and carrying 17
clock buffers of pair 1's register tree (107.6 uA through that via). At
1.2 GHz the same buffers stood one row up, fed every 5.4 um. At every tile
and memory node the 1.2 GHz drop is 11.8 to 13.8% higher, as its power is;
without that rail piece the 1.067 GHz worst node would read 1.19%. In run 68
the 1.067 GHz top reads 1.25%. Why the placer put the buffers in different
rows was not examined.

The 1.2 GHz top's metal-only stage. A change can name its cells by query
(``cell LABEL driver|load port:|pin:|net: [master:]``), resolved against
the base and failing on no match or more than one. The trial change finds
``res_tvalid``'s output buffer as the driver of its port, so one file serves
both grades, and ``make signoff`` runs the stage and its refusals in both:
in run 68 both trial changes are equivalent, with setup +75.8 and +80.1 ps
and hold +12.8 and +13.0 ps after the stage, and every refusal failed at
its own check in both grades, three query faults included
(``runs/top_metal_eco_grades.rst`` for run 65 on release 2.0's tops).

The activity run's clock count. The 1.2 GHz levels used the 1.067 GHz
design files, whose clock is 0.9375 ns, so the sign-off counted edges at
that period, while the workload entry ran the bench at 0.8333 ns first on
the command line. The grade's levels now have design files of their own
with the clock at 0.8333 ns and no workload entry; the sign-off counts
53,861 clock edges there, the power script takes the count from the
sign-off again, and ``make check-design-grades`` fails where a grade's
design file differs from the 1.067 GHz one in anything but the clock and
the constraints. The grade's bench, gate-level and mutant runs now run at
0.8333 ns as well (they ran at 0.9375 ns in release 2.0).

Sign-off lines
--------------

Run 68, ``make signoff`` in a clean clone of 15deea5 (4,682 s, exit 0)::

    SIGNOFF PASS pdr_tile: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pdr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS pdr_tile_1200: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pdr_top_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS pdr_top flat_timing func FF hold worst slack 10.4 ps
    PASS pdr_top flat_timing shift FF hold worst slack 10.4 ps
    port_skew/func/FF/clk 0.025321 ns (at most 0.041665), u_feeder1.hist_data_q[69]$_DFF_P_/CLK at 0.2242, mean 0.1989

The lock check reads ``N/A`` in a clone, which has no locked folder beside
it.

Run 69, ``signoff run --release`` on all four levels in the clone of run
68 (2,485 s, the tiles side by side, then one top at a time)::

    SIGNOFF PASS pdr_tile: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pdr_tile_1200: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pdr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS pdr_top_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Run 70 wrote both grades' hand-off views from run 68's build and read them
back (``make handoff handoff-check``, 11 of 11 checks in each grade), and
``make handoff-grades`` found the two grades' abstracts and pin-order files
equal, its fault case refused. Each grade's ``pdr_top.lef`` and
``pdr_top_pins.csv`` were compared with ``cmp`` to release 2.0's hand-off
of run 63: equal byte for byte in both grades; a pin-order file with one
edited row differs.

CI (``make ci``) passed on a clean clone of 03f3366 with an empty HOME in
958 s, beside run 69's release runs, and on 02c9839 in 566 s with the
machine otherwise quiet; it now runs the 1.2 GHz grade's bench at its own
clock as well (524 to 700 s for release 2.0).

Failed or unchecked
-------------------

The goals of fewer added cells at 1.067 GHz and of less power in both
grades are missed (goals missed, below). The stream inputs' hold buffers at
1.067 GHz rose from 675 to 954 with the branch at the same FF offset, and
the cause was not traced. The 1.2 GHz top's SLVT share after routing rose
from 4.1% to 10.3%, inside the 32% limit. The band's overflow stays pending
in both grades (runs 67 and 68). The scan chains' ends were not moved into a
compact branch; the port window holds them by moving their clocks. The
flow's extraction reads long clock wires up to 5 ps earlier than the
sign-off's. No spare was placed for late clock fixes. Runs in the working
tree before run 68 were killed once by hand to restart them on later code,
and one trial stopped on an edit of a clock gate under hold (fixed).

Goals missed
------------

The goal of 15% fewer added cells holds at 1.2 GHz (-20.4%) and is missed at
1.067 GHz (-13.9%; the best figure, -16.4%, came from a trial of run 66
whose 1.2 GHz top then missed the port window). The goal of 5% less power in
the top's own cells is missed in both grades (+2.6% and +0.6%). What limits
both: the tree's changes took back hold buffers on memory inputs, whose
data toggle only on writes, so their power was small (0.26 and 0.43 mW for
all hold buffers before, 0.27 mW after), while the clock network, 34% of
the top's own power, grew by the far registers' buffers and leaf trees and
by the memory gates' own outputs, which now drive the memories' clock pins
without padding. Registers (2.43 and 2.67 mW) and design repair (6,299 and
4,720 cells, placed before the tree) do not follow the tree. Attempts:
memory gates unpadded, the aim and the stream input's count, far ungated
registers with the late-register trials, a balance on global routes, and
the 1.067 GHz tile on LVT clock buffers.

Pictures
--------

The routed tops of run 68's layouts (``make pictures``, both grades):
``runs/images/pdr_top_route.png`` and ``runs/images/pdr_top_1200_route.png``.
The clock tables of both grades before and after stand in ``runs/clock``
(``run62_*`` and ``run68_*``, made by ``make pdr_top-clock-table``).
