Tile, first layout
==================

The tile flow ran from the synthesized netlist to GDS at 4 threads (run 3,
commit c7d91fc). The outline came from the synthesized cell area at 58%: a
core of 81.918 x 41.310 um in a die of 84.078 x 43.470 um. Ports are on M5
in the east half of the south edge.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS (ps)
     - Hold at FF (ps)
   * - placed
     - 14,201
     - 67.2%
     - -0.8
     - +2.5
   * - clock tree
     - 14,771
     - 69.3%
     - +21.1
     - +9.0
   * - routed, repaired
     - 15,006
     - 69.7%
     - +10.7
     - +10.9

The router reported no violation. The worst placed paths were the penalty
multiply in the depth select and the correlator's lane products.

The sign-off then failed every check that reads the routed netlist:

.. code-block:: text

   ERROR rtl  error run: yosys exited with 1: .../layout/final.v:65058: ERROR:
   Cannot add cell `\scan_en_tree_0_0' because a signal with the same name
   was already created
   FAIL  parasitics  fail SS: 132 of 16633 loaded nets have no or partial
   parasitics (unrouted or open?): scan_en_tree_0_0, ...

The scan-enable buffer tree gave each buffer and the net that it drives the
same name. A Verilog netlist keeps cells and nets in one name space, and the
SPEF's nodes of those nets were read as pins. The tree now names its nets
apart (commit f29377c). The die was also made the 2:1 rectangle, where only
the core had been: 85.86 x 42.93 um. The tile's bench failed to build
because the rest of the RTL instantiates the SRAMs, whose models were then
added to the tile's bench files.

Layout, timing, DRC and LVS passed in that run. The structure check listed
eight unread inputs, the low byte of the stored depth (``fwd_data[135:128]``),
which is always zero because a depth is a whole bin. They are listed as
allowed.
