Runs
====

Each run that decided something has a record beside this table. Figures are
at the slow corner (SS, 0.63 V, 100 C, 5% OCV) unless the column says
otherwise; hold is at the fast corner. WNS and TNS are setup slack in ps,
area is standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - a4d6964
     - pdr_tile
     - trial synthesis, 7 to 13 candidates
     - -48 to -84 (ideal clocks)
     -
     -
     -
     -
     -
     - first_synthesis.rst
   * - 2
     - d1ccd6d
     - both
     - synthesis, 13 candidates
     - -56.0 tile, -190.7 top (ideal clocks)
     - -932.5, -612.0
     -
     -
     -
     - 1,962.5 tile
     - first_synthesis.rst
   * - 3
     - c7d91fc
     - pdr_tile
     - routed, ECO, sign-off
     - +18.2
     - 0
     - +8.3
     - 0
     - 0
     - 2,343
     - tile_first_layout.rst
   * - 4
     - 9207751
     - pdr_tile
     - routed, ECO, sign-off PASS
     - +13.8
     - 0
     - +9.5
     - 0
     - 0
     - 2,347
     - tile_signoff.rst
