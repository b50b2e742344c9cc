Release 1.4.1: the tile's result valid during reset, by a metal-only change
===========================================================================

The tile's four-state run saw ``ret_valid`` unknown for the first cycle of
a reset: ``reset_n`` is registered from ``rst_n`` without a reset, and
``ret_valid`` took its synchronous reset from ``reset_n`` alone, so a tile
could present a valid of unknown value while the top was being reset. The
specification now states each tile output from the first clock edge of a
reset (Renfrew-PDR specification, Tile), and ``ret_valid`` clears on
``rst_n`` as well as on ``reset_n`` (commit c5bebbd). Release 1.4.1 applies
this to release 1.4's routed tile by the metal-only ECO stage alone: no
placement, clock tree or full route is redone, and the top's layout is
release 1.4's. Release 1.4.1 is commit 0073f28.

The change
----------

``flow/pdr_tile/changes/ret_valid_reset.txt`` lists one gate::

    gate reset_term and2 A=pin:u_output.ret_valid$_DFF_P_/D B=pin:u_input.reset_n$_DFF_P_/D
    load reset_term u_output.ret_valid$_DFF_P_/D

The stage mapped it onto ``spare_tile_2_and2_1``, 8.8 um from the centre of
its pins, and routed five nets again (the register's old input net, the
buffered ``rst_n``, the new net and the group's two tie nets). Detailed
routing ended with no violation. The stage's own timing on extracted wires
was the base's: setup +30.0 ps at SS and hold +11.0 ps at FF.

How the build works
-------------------

``make signoff`` in a clean clone of 0073f28 first extracts release 1.4's
commit (3f8f013, ``PDR_TILE_BASE_COMMIT``) with ``git archive`` into
``build/base/source`` and builds its tile there with that commit's own
make files, into ``build/base/build``. The ECO stage (``make
pdr_tile-metal-eco``) reads that routed tile and the change and writes
``build/pdr_tile/7_metal_eco.*``, from which the tile's DEF, GDS, netlist,
parasitics and views come. The top is synthesized and laid out with the
base tile's views, as release 1.4 was, and its GDS merges the changed
tile's GDS; its sign-off, flat timing and hand-off views read the changed
tile's views. The clone needs the repository's history for the base.

Checks of the change
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - instance list against the base
     - ``PASS eco_instances 28273 instances with the same names, masters, places and orientations``
   * - XOR of the frozen layers of the two GDS files
     - ``PASS gds_frozen_xor pdr_tile 19 frozen layers, 0 differ or are empty`` (14 s)
   * - equivalence of the changed netlist with the changed RTL
     - proved
   * - abstract against the base's
     - equal byte for byte
   * - sign-off's frozen check against the base's routed DEF
     - 7 of 7 (ports, pins, pin order, outline, placement, base layers,
       clock tree): 0 cells added, removed, resized or moved, 5 nets
       rerouted
   * - tile four-state check, RTL
     - fails on release 1.4's RTL (``ret_valid not 0 after 1 of 4 edges
       in reset``), passes on release 1.4.1's
   * - tile four-state check, gate level
     - fails on release 1.4's routed netlist, passes on the changed one

Each check of the stage was seen to fail on a bad input (``make
eco-check-faults`` and ``make pdr_tile-metal-eco-faults``): a resized cell
and a moved cell (instance list), an added M1 rectangle and a layout
streamed without the cells' layouts (frozen layers), release 1.4's netlist,
which misses the change (``equivalence ...: not equivalent``), and a change
of seventeen AND2 gates on the result word (``no free and2 spare within
30.0 um of (56.06, 5.00): the nearest, spare_tile_14_and2_1, is 34.0 um
away``). An unchanged layout and an added M2 rectangle were accepted.

The M1 layer of the changed GDS holds one shape more than the base's
(283,893 against 283,892), lying wholly on existing M1, so the XOR of the
layer is empty; the router drew it where a new via lands on a cell pin.

Sign-off and the project's checks
---------------------------------

Run 51 is ``make signoff`` in a clean clone of 0073f28 with an empty HOME:
it built release 1.4's tile from its commit, applied the change, built the
top and ran the whole sign-off and every project check in 2,259 s, with no
check failed (153 PASS lines of the project's checks, none failing).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 48 (release 1.4)
     - Run 51 (release 1.4.1)
   * - tile: setup, hold at FF (sign-off)
     - +34.4, +11.8 ps
     - +34.4, +11.8 ps
   * - tile: power, static IR drop
     - 5.431 mW, 0.29%
     - 5.431 mW, 0.29%
   * - tile: cells added, removed, resized, moved; nets rerouted (frozen check)
     - 
     - 0, 0, 0, 0; 5
   * - top: setup, hold at FF (sign-off)
     - +52.0, +9.5 ps
     - +52.0, +9.5 ps
   * - top: power, static IR drop
     - 99.33 mW, 1.46%
     - 99.33 mW, 1.46%
   * - port skew at SS (window 46.9 ps)
     - 11.9 ps
     - 11.9 ps
   * - flat timing: setup at SS, hold at FF func and shift
     - +34.4, +5.8, +5.3 ps
     - +34.4, +6.7, +7.4 ps
   * - mean insertion delay at SS (flat timing)
     - 368.2 ps
     - 368.2 ps

The top's routed DEF of run 51 equals that of run 48 byte for byte, and so
does the base tile's routed DEF, so the top's layout did not change; its
GDS changes inside the tiles only. The flat timing's hold on the stream
input ports moved by 1 to 2 ps between the two runs, although the top's
layout is the same; those ports' budgets count from the register nearest
the mean clock arrival, which the changed tile's parasitics can move. The
tile's sign-off names the base's routed DEF as its frozen reference, and
its record check passed against run 48's rows.

Sign-off excerpts (run 51)::

    PASS  frozen       7 of 7 items passed, 52 s
    SIGNOFF PASS pdr_tile: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pdr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS pdr_tile xprop ret_valid 0 after all 4 edges in reset and known after all 32 edges after it
    PASS pdr_top flat_timing shift FF hold worst slack 7.4 ps

The lock check is not applicable in a clone outside the project's folder;
run 48 and run 50 ran it. The layout pictures of release 1.4 stand for this
release too, since its cells and places are release 1.4's
(``runs/images/pdr_tile_place.png``, ``runs/images/pdr_top_route.png``).

Run 53 is ``signoff run --release`` of both levels on the clone of run 51:
``SIGNOFF PASS pdr_tile`` and ``SIGNOFF PASS pdr_top`` (lock not applicable
there, as above). CI (``.ci/run``, ``make ci``) passed on a clean clone of
0073f28 with an empty HOME in 506 s.

Hand-off
--------

Run 52 wrote the hand-off views from run 51's build and read them back
(``make handoff handoff-check``, 11 PASS lines, none failing; the keep-out
closed on 10 of 10 metals). The handed-off tile netlist and parasitics are
the changed tile's. The top's abstract (``pdr_top.lef``) and pin-order file
equal release 1.3's hand-off (run 44) byte for byte, so nothing changes at
the top's ports.

The top's stage
---------------

The top has the same stage (``make pdr_top-metal-eco``), with an 80 um
reach, writing into a folder of its own. It was run once on the release's
top with a change that puts two inverter spares in series ahead of the
``res_tvalid`` output buffer (``tests/eco/top_inverter_pair.txt``), which
changes no function. It mapped them onto ``spare_east_1_inv_2`` and
``spare_east_1_inv_1`` (32.8 and 16.6 um), routed five nets, kept timing,
and passed the instance and frozen-layer checks. Its equivalence step
failed: the top's stitched netlist drives the tiles' ``scan_in`` pins from
the top's chains, which the RTL ties off, and the equivalence tool compares
a blackboxed tile at its pins (``the designs differ at u_tile0.scan_in[1]``).
The top's stage therefore cannot pass as it stands; a top change would need
the tiles' scan pins taken out of the comparison. This is a listed miss.

Not done or not run
-------------------

The check of the scan shift in ``make signoff`` also laid the changed RTL
out through placement in ``build/pdr_tile``, which no product view uses.
No test pattern was generated for the used spare, which is not on a scan
chain. The top's ECO stage was not run on a functional change.
