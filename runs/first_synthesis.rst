First synthesis
===============

The tile was synthesized at the slow corner with registers kept, at 937.5 ps
and with 60% of the period outside its ports, for four values of
``NUM_CANDIDATES`` (run 1, RTL of commit a4d6964, trial scripts outside the
repository). The slack is at ideal clocks before repair.

.. list-table::
   :header-rows: 1

   * - Candidates
     - Cells
     - Registers
     - Worst slack (ps)
   * - 7
     - 9,040
     - 2,187
     - -48
   * - 9
     - 10,258
     - 2,430
     - -44
   * - 11
     - 11,707
     - 2,598
     - -63
   * - 13
     - 12,648
     - 2,793
     - -84

Each candidate costs about 600 cells on some 4,800 that do not depend on the
count. The estimate of 27,000 cells a tile is out of reach in the accepted
range, so ``NUM_CANDIDATES`` was set to 13, the value nearest it. Nothing was
added to reach the estimate. The tile's outline follows the real cell area.

Run 2 is the project's synthesis (commit d1ccd6d) with 13 candidates:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - SLVT
     - Worst slack, ideal clocks (ps)
   * - pdr_tile
     - 12,996
     - 2,841
     - 0.8%
     - -56.0
   * - pdr_top (tiles as black boxes)
     - 20,088, with 16 SRAMs and 8 tiles
     - 6,968
     - 0.2%
     - -190.7

The tile's cells by unit are: correlator 6,317, depth select 3,390, input
1,368, line smoother 754, weight generator 527, output 197, control 93, and
350 at the tile's own level. The top's own logic is 2,100 cells over its
18,000-cell estimate. The rotation network (6,774 cells, 8 x 192 bits forward
and 8 x 64 back with their registers) and the eight bank feeders (about 570
each) make most of it. About a quarter of the top's cells are inverters,
because the kit's flip-flops have only an inverted output and synthesis keeps
each register's polarity.

The top's worst path at ideal clocks ran from ``res_tready`` (fanout 118)
into the egress. The egress was changed so that ``res_tready`` reaches only
the output register's enables (commit 62e7d95).
