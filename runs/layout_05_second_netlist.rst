Second netlist through the layout
=================================

The netlist of the RTL as committed with the top (33,540 instances, 7,186
registers) went through the layout scripts to the final database, with the
project's flow settings and both corners.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core at 46.1%
     - 141.37 x 141.21 um
   * - scan chains
     - chain 0 with 187 ``cfg_clk`` flops, chains 1 to 23 with up to 305
       ``core_clk`` flops
   * - farthest port register after legalization
     - 12.7 um
   * - setup WNS at placement, ideal clocks, worst corner
     - +41.0 ps
   * - setup and hold WNS routed, extracted, worst corner
     - +25.4 ps, +7.6 ps
   * - hold buffers (after the tree, after global routing)
     - 4,449 and 952
   * - global routing use, detailed routing violations
     - 21.0%, 0
   * - cells and cell area, fill and taps left out
     - 42,168, 6,198 um²

The floorplan check passed on the placed layout. The drop was read at the
slow corner (116 mW at the default switching activity) with two models of
the feed from above the block:

.. list-table::
   :header-rows: 1

   * - sources on each M9 strap
     - VDD
     - VSS
   * - every 10.8 um
     - 1.71%
     - 1.85%
   * - every 50 um
     - 2.18%
     - 2.31%

Both stay under the 3% bar. The drop at sign-off depends on the sources
that its configuration names, on the workload's activity and on the
specification's memory power, so these figures are estimates.
