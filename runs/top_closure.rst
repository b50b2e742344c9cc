Top closure: hold buffers, port skew and the band
==================================================

Runs 19 to 24 take up what run 14 left in the top: about 11,000 hold
buffers, a port skew 3 ps inside its window, a flow whose clock arrivals did
not predict the sign-off's, and the band's global-route overflow. Run 21 is
the build at commit 3d810c2 that both levels were signed off on. Figures are
the sign-off's unless a line names the flow or the project's own
measurements (``make pdr_top-clock-branches``, ``make
pdr_top-hold-correlation``).

Where the hold buffers sat
--------------------------

In run 14's routed top, 2,359 of the 11,249 hold buffers sat on the stream
inputs in front of the ingress registers, 3,908 on scan shift paths and most
of the rest on functional paths between clock-gate branches. Three causes
were found.

1. The stream inputs were padded far beyond what the sign-off needs. On the
   sign-off's own parasitics the ingress registers' inputs kept 47 to 63 ps
   of hold slack at FF. The clock tree stage repaired hold on the placement
   estimate, which read the ingress branch 37 ps later than the extraction
   does (371.6 against 334.1 ps at FF, mean over the 256 registers), and the
   inputs were repaired against budgets 30 ps earlier than the constraints
   give. Hold buffers that a later stage finds unneeded are never taken out.

2. Half of the scan links crossed between clock-gate branches. The chains
   were ordered by location alone, and 3,413 of their links joined flops of
   different gates, where the skew between branches and the derates on the
   paths that the branches do not share need hold buffers.

3. The 30 ps tightening of the input budgets had been set because the
   sign-off takes the reference register of the port budgets with one corner
   loaded. Loaded alone, the fast corner's reference comes from the mean
   over that corner, which is not the register that the flow picks with both
   corners loaded. On run 14's routed top the difference at the fast corner
   was 3.6 ps, not 30.

Fixes (commits 0f15b10 and 3d810c2):

- The flow sets the hold budgets, all zero, again against the register
  nearest the fast corner's own mean arrival, as the sign-off picks it, and
  the 30 ps tightening is gone.
- Setup repair at the clock tree and global route stages may add no hold
  buffer, and hold is repaired once, on the routed top's extraction, with a
  10 ps margin. The margin stands on the measured difference below.
- Each chain keeps its serpentine order through its columns, and within
  every 2 um stretch of a column the flops are taken clock gate by clock
  gate, the gate that the previous stretch ended with first. Links across
  gates fell from 3,413 to 1,474 and the chains' length from 77.5 to
  69.3 mm.

Run 19 (a trial of the first and third fixes with hold still repaired on
the estimates of global routes) had 6,472 hold buffers, and its stream
inputs still kept 47 ps of hold slack. Run 20 moved all hold repair to the
extraction and left 5,327. Run 21 also barred the setup repair's own hold
buffering before routing and left 4,875.

The flow's hold margin
----------------------

The hold correlation compares the hold slack at every register input of run
21's routed top on the router's extraction with that on the sign-off's
parasitics:

.. code-block:: text

   RECORD pdr_top hold_correlation FF 2470 endpoints under 30 ps; sign-off less flow: least -7.2,
          5th percentile -2.9, median -0.6, most 2.5 ps; worst 10.2 ps flow, 5.3 ps sign-off
   RECORD pdr_top hold_correlation SS 3 endpoints under 30 ps; sign-off less flow: least -3.5,
          5th percentile -3.5, median -1.5, most 2.2 ps; worst 13.6 ps flow, 15.8 ps sign-off

The sign-off reads single endpoints up to 7.2 ps worse than the flow (10.1
ps on run 20's layout), so the routed repair's 10 ps hold margin stays. The measurement fails when
an input is missing, as it did on a folder without the sign-off's parasitics:

.. code-block:: text

   FAIL pdr_top hold_correlation FF input is missing: .../nonexistent/pdr_top/parasitics/FF.spef

Port skew and the flow's clock arrivals
---------------------------------------

In runs 16 and 17 the flow saw the port registers within 15 ps of their
mean while the sign-off found them 57 ps early. The cause was the mean: the
sign-off measures each port register from the mean arrival over all
registers of the clock, as the constraints' reference does, while the flow
took the mean over the port registers alone (526.9 ps against 578.0 ps in
run 16). With the same parasitics the flow's mean over all registers equals
the sign-off's to 0.2 ps (578.8 against 578.6 ps at SS, 336.1 against
336.0 ps at FF, run 14). The router's extraction reads every clock arrival
8 to 9 ps earlier than the sign-off's parasitics, nearly evenly, which moves
the mean and the registers alike.

The flow now balances the port registers on the routed top's extraction, in
the ECO stage, against the mean over all registers. A clock gate whose port
registers are early as a whole gets one buffer ahead of it, so that its
branch moves together; single early registers get one on their leaf net.
Registers are moved only when more than 35 ps early, 12 ps inside the
window, because an input register clocked later needs more hold buffers.
Run 19 still balanced leaf nets against the old mean and failed:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.047942 ns (at most 0.046875),
        u_hist_ingress.hist_tready/CLK at 0.5715, mean 0.6194; 1 of 341 port registers over

In run 21 the balancing moved one clock gate and one leaf net, and the port
skew is 34.2 ps, 12.7 ps inside the window.

The tile's routed repair and its timing views now take the extraction
(commit 60c5945). The tile signs off with setup +32.0 ps, against +13.8 ps
in run 7, and the top's port skew passes on those views.

Clock branches
--------------

The tree builder's settings are unchanged. Two trials at the clock tree
stage did not narrow the branches: the router's own step that evens out a
standing tree cut its estimated skew from 136 to 118 ps but raised the hold
buffers at that stage from 5,265 to 6,086, and a 20 um bound on a leaf
cluster's span lowered the mean latency by 27 ps at FF and left the branch
offsets as they were (rms 12.6 against 11.8 ps on the estimate). The
branches of run 21 lie closer together than run 14's, as measured on the
router's extraction. The late branches of run 14, the histogram output
registers in their 86 um columns, came out 27 to 97 ps nearer the mean (bank
4's from +99.3 to +2.6 ps at SS). No change was aimed at them, so this is
the tree builder's answer to a different placement, not a fix.

Band overflow
-------------

With the hold buffers moved out of the global-route stage, its repair adds
little to the overflow. The first global route also improved, since the
placement that the clock tree stage hands on carries 6,243 fewer cells
(32,670 against 38,913).

The overflow lies at the south ends of the inner histogram pairs (banks 2
and 3 at x = 195 to 217 um, banks 4 and 5 at x = 335 to 352 um), almost all
of it one track on gcells that the memories' lower edge (y = 69.12 um) cuts,
where the wires leave the feeder channel between the two memories of a pair.
Of the 331 nets on the overflowing edges below banks 2 and 3, 146 belong to
the feeders' logic, 88 to the memories' pins and 64 to buffers and logic
cells outside both. Run 22 (a trial) placed the top for routability as well
as timing: 62 tracks before repair, but 422 after, and 29 ps less setup
slack after the tree. Run 24 (a trial, at 4 threads) put soft placement
blockages 12 rows deep at both ends of every pair: 896 tracks before repair
and 795 after. Neither was kept. The target of no overflow stays missed with
run 21's 70 tracks as the best figure; detailed routing ends with no
violation.

Sign-off of run 21
------------------

Both levels were signed off with ``signoff run --record`` on the build of
commit 3d810c2, and the project's checks (layout, scan shift, four-state and
flat timing) passed on it. The record figures in ``runs/signoff.csv`` come
from these runs.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 258 of the die's 1288 windows; --seed draws others
   PASS  goals        2 of 2 items passed
   figures: synth_cells=20083 die_area_um2=1.2258e+05 cell_area_um2=5305.2 power_mw=116.55
            setup_slack_ns=0.10314 hold_slack_ns=0.00536
   SIGNOFF PASS pdr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pdr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   PASS pdr_top flat_timing func SS setup worst slack 32.0 ps
   PASS pdr_top flat_timing func FF hold worst slack 5.4 ps
   PASS pdr_top flat_timing shift FF hold worst slack 5.4 ps
   RECORD pdr_top flat_timing func SS clock clk insertion delay 542.3 to 673.6 ps,
          mean 593.8 ps, skew 131.2 ps over 29649 registers

``make signoff`` on a clean clone of commit d3921d1 (run 25) rebuilt both
levels in 33 minutes at 8 threads and repeated both verdicts, the recorded
figures and every project check:

.. code-block:: text

   SIGNOFF PASS pdr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pdr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS pdr_top flat_timing shift FF hold worst slack 5.4 ps
   exit 0 after 1969 s

The clone stands apart from the specification's folder, so ``lock`` had
nothing to compare there.

.. image:: images/pdr_top_route.png
   :alt: routed top of run 21

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14 (148856d)
     - Run 21 (3d810c2)
   * - hold buffers in the top
     - 11,249
     - 4,875
   * - cells added after synthesis
     - 24,333
     - 17,586
   * - clock buffers on clk
     - 1,011
     - 755
   * - scan links across clock gates
     - 3,413
     - 1,474
   * - branch offset from the mean, SS, rms and range (ps, extraction)
     - 24.5, -42.7 to +99.3
     - 15.7, -35.2 to +34.8
   * - branch offset from the mean, FF, rms and range (ps, extraction)
     - 13.6, -23.9 to +55.2
     - 8.1, -28.5 to +24.4
   * - worst hold at FF, func and shift (ps)
     - +12.7, +12.7
     - +5.4, +5.4
   * - setup slack at SS (ps)
     - +38.5
     - +103.1
   * - clock skew, clock latency mean at SS (ps)
     - 166.6, 578.6
     - 111.4, 622.1
   * - port skew at SS (ps, window 46.9)
     - 43.9
     - 34.2
   * - global-route overflow before and after repair (tracks)
     - 131, 337
     - 70, 122

Not done: the tree's trunk and the clock gates' places were not designed by
hand, and the insertion delay grew by 44 ps. The input ports still take
about 3 hold buffers each, because an input's hold is timed from the
reference register's early arrival to the capturing register's late one,
with no common path credited, so the 5% derates on some 600 ps of latency
must be covered by the data path. About 10,700 repair buffers from setup
repair sit in the top in both runs and were not looked at.
