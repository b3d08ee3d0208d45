Power grid for the static drop
==============================

The first layout dropped 3.4% of the supply in its densest clusters, over
the 3% bar. To find which part of the grid sets the drop, each grid below
was built on the same netlist, placed, and analysed at placement with the
default switching activity (about 119 mW) and a source every 10.8 um along
every VDD strap on M9.

.. list-table::
   :header-rows: 1

   * - M5 pitch
     - M6 pitch and width
     - M7 to M9 pitch (M7 width)
     - worst drop
   * - 5.4 um
     - 5.4 um, 0.288 um
     - 10.8 um (0.544 um)
     - 5.15%
   * - 5.4 um
     - 5.4 um, 0.288 um
     - 5.4 um (0.544 um)
     - 4.65%
   * - 2.7 um
     - 5.4 um, 0.288 um
     - 10.8 um (0.544 um)
     - 2.80%
   * - 2.7 um
     - 2.7 um, 0.288 um
     - 10.8 um (0.544 um)
     - 2.29%
   * - 2.7 um
     - 2.7 um, 0.16 um
     - 5.4 um (0.288 um)
     - 1.93%
   * - 2.7 um
     - 2.7 um, 0.288 um
     - 5.4 um (0.544 um)
     - 1.86%

The M5 pitch sets most of the drop, because the current of a dense cluster
flows along the 0.018 um rails and up the M2-to-M5 via stacks, and both
carry half as much at half the pitch. The upper mesh matters less. The grid
now has M5 at 2.7 um, M6 at 2.7 um with 0.16 um straps, and M7, M8 and M9
at 5.4 um with 0.288 um M7 straps. That is within 0.07 points of the best
grid tried, and it takes about 11% of the M5 tracks, 17% of M6 and 13% of
M7, against 26% of M6 and 23% of M7 for the best.

The same netlist then went to the final database with the new grid.

.. list-table::
   :header-rows: 1

   * - figure
     - first grid
     - new grid
   * - worst drop, VDD and VSS (flow's final report)
     - 3.33%, 3.36%
     - 1.54%, 1.45%
   * - setup WNS at placement, ideal clocks
     - +61.9 ps
     - +28.7 ps
   * - setup WNS routed, extracted, slow corner
     - +37.7 ps
     - +32.3 ps
   * - hold WNS routed, slow corner
     - +11.3 ps
     - +13.3 ps
   * - global routing use
     - 20.1%
     - 21.3%
   * - detailed routing violations
     - 0
     - 0

Placement timing moved by 33 ps between the two runs although the logic is
the same, so part of that change is the spread of the placer rather than
the grid. Routing kept its margin: the densest spot is now the west end of
the north band at 100%, and detailed routing ended clean.

The drop figures rest on the default activity and on the memories' typical
power from their Liberty views, so they are estimates. Sign-off reads the
drop with the workload's activity and with the memory power of the
specification (2.5 mW for each 128x64 bank and 4 mW for each 256x64
memory). At the port registers the clock arrives within 12.3 ps of their
mean at the slow corner (868 core registers, 33 register-port registers).

