Renfrew-PDR flow reference
==========================

The block is built by make from the repository's root. Each level is
synthesized, laid out by the router in six stages (floorplan, power grid,
placement, clock tree, routing and a final ECO stage) and signed off by the
installed ``signoff`` command against its configuration in ``signoff/``.
Every result lands under the build folder, one folder a level
(``build/pdr_tile``, ``build/pdr_top``), and the sign-off writes under
``build/signoff``. A stage is redone when the content of one of its
scripts, constraints or settings, a library, a view of the tile or the
tool's version changes, or when the stage before it is redone. File dates
are not used, because the build folder outlives the checkout. The tools
that run each step and their versions are listed in ``tools/README.rst``.

Repository
----------

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``doc/``
     - specification, interface, integration notes, design review, this
       reference
   * - ``rtl/``
     - SystemVerilog RTL, one module per file; ``rtl/models`` holds
       simulation models of the SRAMs and the clock-gate cell
   * - ``model/``
     - bit-exact Python reference model and the generator of ``tests/cases``
   * - ``tb/``
     - self-checking top-level testbench
   * - ``constraints/``
     - SDC of each level and mode
   * - ``flow/``
     - layout scripts: ``flow/lib`` shared procedures, ``flow/pdr_tile``,
       ``flow/pdr_top``
   * - ``tools/``
     - everything specific to the tools, with their versions
   * - ``scripts/``
     - the project's own checks (layout targets, scan shift, four-state,
       flat timing)
   * - ``signoff/``
     - sign-off configurations, locked limits and the list of open items
   * - ``runs/``
     - run table, run records and layout pictures

Common variables
----------------

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Effect
   * - ``GRADE``
     - ``1067``
     - speed grade: ``1067`` builds the levels ``pdr_tile`` and
       ``pdr_top``, ``1200`` the levels ``pdr_tile_1200`` and
       ``pdr_top_1200``; any other value stops make
   * - ``OUTLINE``
     - ``standard``
     - outline of the top: ``compact`` builds the level
       ``pdr_top_compact`` of the 1.067 GHz grade beside its tile and
       synthesis, with its layout, checks, metal-only stage and hand-off in
       folders of their own (``build/pdr_top_compact``,
       ``build/checks_compact``, ``build/handoff_compact``)
   * - ``BUILD``
     - ``build``
     - build folder. The 1.2 GHz grade must be given a folder of its own,
       and ``make ci`` and ``make signoff`` use ``build/grade_1200``
   * - ``THREADS``
     - 8
     - threads of the layout, check and equivalence sessions (synthesis
       keeps its own setting)
   * - ``PLACE_SEED``
     - 1
     - seed of the top's placer. Runs that differ only in the seed show how
       much a result owes to the draw
   * - ``FLOW_HOME``
     -
     - OpenROAD-flow-scripts, whose ASAP7 platform supplies the kit

Any target builds the 1.2 GHz grade with ``GRADE=1200
BUILD=build/grade_1200``.

Continuous integration and sign-off
-----------------------------------

``make ci`` is the test command, which CI runs on every landing. It runs:

- the model's self-check, which also fails unless each entry of the log
  table, moved by one, changes a result word of the committed cases;
- the sign-off command's ``lock``, ``design``, ``bench`` and ``coverage``
  checks on both levels and ``mutants`` on the top;
- synthesis of both levels, and the tile's layout through global placement,
  which fails on an unconstrained endpoint, a constraint that matches
  nothing, an illegal macro or an unconnected supply;
- an equivalence proof of the placed tile's netlist against the RTL;
- ``signoff run --early`` on both levels;
- the project's layout and scan target checks on the tile, the four-state
  reset checks of the top and of the tile alone, and the check of the
  grades' design files.

It then repeats for the 1.2 GHz grade what its period changes: synthesis,
the tile's placement, its proof and layout check, both early runs, and the
bench at the grade's clock (``make ci-grade`` in ``build/grade_1200``).

``make signoff`` rebuilds every level of both grades from a clean checkout
to GDS and runs the whole sign-off and the project's own scripts, among
them the top's layout and scan checks and flat timing. Each grade's run
also applies the top's trial metal-only change and its refusals
(``tests/eco/top_inverter_pair.txt``), and the 1.067 GHz grade's run the
tile's metal-only change with its refusals and the layout guards' faults
(metal-only changes, below). Every step runs even when one before it has
failed, and the target fails when any of them failed. Only SIGNOFF PASS is
signed off.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``ci``
     - the test command, both grades
   * - ``checks``
     - the model's self-check and the sign-off checks of ``make ci`` alone
   * - ``signoff``
     - both grades from nothing, with every sign-off and project check
   * - ``signoff-grade``
     - the same for the grade that ``GRADE`` names
   * - ``early``, ``pdr_tile-early``, ``pdr_top-early``
     - ``signoff run --early`` on the placed tile and on the top's
       synthesized netlist

Synthesis and equivalence
-------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Variables
   * - ``synth``, ``pdr_tile-synth``, ``pdr_top-synth``
     - netlists in ``build/LEVEL/synth``. The top waits for the tile's slow
       timing view and abstract and reads them
     - ``PDR_TOP_TILE_LIB_SS= PDR_TOP_TILE_LEF=`` synthesize the top against
       the tile's RTL ports alone
   * - ``equiv``, ``pdr_tile-equiv``
     - the tile's synthesized netlist proved equal to its RTL
     -
   * - ``pdr_tile-equiv-placed``
     - the placed tile's netlist proved equal to its RTL
     -
   * - ``pdr_tile-equiv-release``
     - the tile's RTL compared with that of a release, whose sources are
       taken from git into the build folder
     - ``REFERENCE``, the release's commit (7223930)

Layout
------

The 1.067 GHz grade's tile, from release 1.4.1 on, is release 1.4's routed
tile (commit 3f8f013) with one metal-only change
(``flow/pdr_tile/changes/ret_valid_reset.txt``). Its base is built from that
commit in ``build/base``, and the tile's DEF, GDS, netlist, parasitics and
views come from the change. The top is laid out against the base's views,
and its sign-off reads the change's. The 1.2 GHz grade's tile is laid out
from the RTL.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``pdr_tile-floorplan``, ``pdr_top-floorplan``
     - floorplan and power grid (``2_power.odb``)
   * - ``pdr_tile-place``, ``pdr_top-place``
     - placement (``3_place.odb``)
   * - ``pdr_tile-cts``, ``pdr_top-cts``
     - clock tree (``4_cts.odb``)
   * - ``pdr_tile-route``, ``pdr_top-route``
     - routing and the ECO stage (``6_eco.odb``)
   * - ``pdr_tile-final``, ``pdr_top-final``
     - the routed DEF and the GDS with the kit's cell layouts, and the
       tile's, merged in (``final/``)
   * - ``pdr_tile-views``
     - the tile's abstract from its placement and its timing views at SS,
       FF and TT from the routed tile, for the top
   * - ``pdr_top-groute``
     - the route stage's global routing alone (``reports/5_groute.figures``),
       to judge a floorplan or placement before detailed routing
   * - ``pdr_top-congestion``, ``pdr_top-ir``
     - the band's congestion at global route and the first static drop, on
       the placed top
   * - ``pdr_top-power-sources``
     - fails where ``signoff/pdr_top.power.toml``, the bumps' feed points
       that the sign-off reads, differs from the grid that the flow built
   * - ``pdr_tile-image``, ``pdr_top-images``
     - pictures of stages in the build folder
   * - ``pictures``
     - the pictures under ``runs/images``, drawn again from the build
       (``PICTURE_WIDTH``, 800 pixels)

The top's final DEF waits for the flow's own check of the port registers'
window at SS, TT and FF, which writes ``reports/6_eco.port_window`` and
fails the build outside three quarters of the window (Renfrew-PDR
specification, Core clock tree).

``make build/pdr_top/reports/wiring_3_place.txt`` writes the band's wiring
demand and routing resources on the placed top, and
``scripts/band_wiring.py`` turns it into the band's wiring table and, with a
route's guides, the usage of the band's gcell edges.

Metal-only changes
------------------

A change is a file that names its cells, directly or by query. The stage
applies it to a routed base by spare cells and new wires alone, then
compares the instances with the base's, compares the GDS's layers below V1
with the base's, and proves the netlist equal to the RTL. The tile's stage
also requires the abstract to equal the base's.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Variables
   * - ``pdr_tile-metal-eco``
     - the tile's change on its routed base, with its checks. Spares are
       taken within 30 um
     - ``PDR_TILE_ECO_CHANGE``, ``PDR_TILE_ECO_BASE``,
       ``PDR_TILE_ECO_BASE_GDS`` (set for the 1.067 GHz grade)
   * - ``pdr_top-metal-eco``
     - the same on the top, in ``build/pdr_top_metal_eco`` so that the
       top's layout stays as built. Spares are taken within 80 um
     - ``PDR_TOP_ECO_CHANGE`` (required), ``PDR_TOP_ECO_BASE``,
       ``PDR_TOP_ECO_BASE_GDS``

The fault targets show each guard refusing a bad input. A refusal counts
only with the verdict line of its own fault.

.. list-table::
   :header-rows: 1

   * - Target
     - Refuses
     - Variables
   * - ``eco-check-faults``
     - layouts made bad from a routed database and its GDS: a resized or
       moved cell, an empty instance list, an added M1 rectangle, missing
       cell layouts, a missing top cell and a truncated GDS. The unchanged
       layout and one with an added M2 rectangle pass
     - ``ECO_BASE_ODB``, ``ECO_BASE_GDS``, ``ECO_TOP`` (``pdr_tile``)
   * - ``pdr_top-eco-check-faults``
     - the same faults on the routed top
     -
   * - ``pdr_tile-metal-eco-faults``
     - the base's netlist, which misses the change, at the equivalence
       step, and a change with more AND2 gates than spares within reach
     -
   * - ``pdr_top-metal-eco-faults``
     - a change that inverts ``res_tvalid`` (equivalence), inverters with no
       spare within 80 um, the trial change routed on M2 and M3 alone
       (routing), delay cells on the ``hist_tready`` path (timing), and
       queries that find no cell, no port or more than one cell
     -

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Variables
   * - ``handoff``
     - the twelve views for chip integration in ``build/handoff``
       (Renfrew-PDR integration notes, Views)
     -
   * - ``handoff-check``
     - the views read back in a session of their own, as the chip reads
       them, never written again first; fails where they disagree
     - ``HANDOFF_VIEWS`` reads another folder
   * - ``handoff-grades``
     - the two grades' abstracts and pin-order files compared byte for byte
     - ``GRADE_VIEWS`` replaces the 1.2 GHz grade's folder
   * - ``handoff-grades-fault``
     - a copy with one pin moved by one grid step, which must fail the
       comparison
     -
   * - ``handoff-edges``
     - with ``OUTLINE=compact``, the compact top's pin order against the
       5:2 top's: west and north pins at its coordinates, east pins in its
       order and at its offsets along the edge
     - ``EDGE_REFERENCE`` reads another pin-order file
   * - ``handoff-edges-fault``
     - a copy of the compact pin order with one pin moved by one track,
       which must fail the comparison
     -

Project checks
--------------

Each check writes its log under ``build/checks`` and prints its verdict
lines.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Variables
   * - ``check-layout``, ``check-layout-tile``, ``check-layout-top``
     - floorplan, pins, layers, keep-out, orientations, threshold voltages
       and chains of each placed level
     - ``PDR_TILE_CHECK_BUILD``, ``PDR_TILE_CHECK_NETLIST`` read the base's
       placement where the tile is a base with a metal-only change
   * - ``check-scan``, ``check-scan-tile``, ``check-scan-top``
     - a pattern shifted through every chain of the newest stitched netlist
       of each level
     -
   * - ``check-xprop``
     - the RTL top under the bench's reset sequence, in four states
     -
   * - ``check-rail-vias``
     - every piece of cell rail of the routed top with the vias that feed
       it; fails where a piece that carries cells has fewer than two
       (specification, floorplan, top)
     - ``RAIL_LAYOUT`` reads another database, under the name ``RAIL_NAME``
   * - ``check-xprop-tile``, ``check-xprop-tile-gates``
     - the tile alone from an unknown start through a reset, in RTL and on
       the routed netlist
     - ``XPROP_TILE_NETLIST``, a netlist that make does not build
   * - ``check-flat``
     - flat timing of the top with every tile from the sign-off's netlists
       and parasitics, in both modes at SS and FF, one session each
       (``make -k -j3``)
     -
   * - ``check-shift-clocks``, ``-tile``, ``-top``
     - each register behind a clock gate, traced back through the tree's
       buffers, has a hold and a setup path into one of its data pins in the
       shift mode, on the sign-off's netlist of each level; writes the first
       one's paths into its scan input beside the log
     - ``SHIFT_CLOCKS_FROM=synth`` reads the synthesized netlists (CI)
   * - ``check-shift-clocks-fault``
     - the same on the top with ``scan_en`` held at 1 on top of the shift
       constraints; passes only where the check fails
     -
   * - ``check-design-grades``
     - fails where a 1.2 GHz level's design file differs from the
       1.067 GHz one in anything but the core clock and the flow's
       constraints
     -
   * - ``pdr_tile-enable-mutants``
     - stuck-at-0 and stuck-at-1 mutants of each clock-gate enable of the
       tile, each on its own copy of the RTL, against the top's bench in
       four states and the tile's own bench
     - ``ENABLE_MUTANT_JOBS`` (4), ``ENABLE_GATES`` takes some gates by
       instance path

Analysis
--------

These targets read a build and write a table. They never lay anything out.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Variables
   * - ``pdr_tile-path-classes``, ``pdr_top-path-classes``
     - worst setup and hold slack of each path class on one stage
     - ``STAGE`` (``6_eco``), ``CLASS_GRADE`` (``GRADE``), ``CLASS_CORNER``
       (``SS`` or ``FF``), ``CLASS_FILE`` (``scripts/LEVEL.path_classes``)
   * - ``path-classes-faults``
     - the tile's check refusing a pattern that matches nothing, a path in
       two classes, a malformed class line and a missing database
     -
   * - ``pdr_top-clock-branches``
     - the routed top's clock arrivals by clock-gate branch at SS and FF
     - ``STAGE`` (``6_eco``), ``PARASITICS=signoff`` reads the sign-off's
       parasitics in place of the router's extraction
   * - ``pdr_top-hold-correlation``
     - hold slack at every register input of the routed top, the flow's
       extraction against the sign-off's, at SS and FF
     -
   * - ``pdr_top-cells``
     - the cells that the layout added to the top by step, place and path,
       with the top's own power by group from the sign-off's power of each
       cell
     - ``CELLS_BUILD``, ``CELLS_POWER``, ``CELLS_REPORT``
   * - ``pdr_top-clock-table``
     - the routed top's clock tree by role and branch, the aim that the
       balance used, and the hold buffers by the path they stand on
     - ``CLOCK_BUILD``, ``CLOCK_POWER``, ``CLOCK_REPORT``
   * - ``power-groups``
     - power of the tile by unit, kind and register group, the memories'
       enables against the schedule and the top's own cells by kind, from
       the sign-off's power of each cell
     - ``POWER_SIGNOFF``, ``POWER_BUILD``, ``POWER_REPORT``
   * - ``pdr_tile-spare-reach``
     - the share of the routed tile's register inputs and clock-gate enables
       that can take an AND2 from their nearest free spare and keep setup
       at SS
     - ``SPARE_REACH_LAYOUT``

``make pdr_top-clock-table`` was added after release 2.1 (15deea5), and
``make signoff`` does not run it. The commits after 15deea5 otherwise
change only documents, run records, the README and the pictures.
