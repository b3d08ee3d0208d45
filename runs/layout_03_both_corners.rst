Layout with both corners and the port register order
====================================================

The same netlist went through the project's flow settings, which load the
slow and the fast corner, with the new power grid. A first pass left one
pass-through register 15.4 um from its pin after legalization
(``pt_in_data[254]``). The pre-placement had taken the port registers in
the database's order, so the pins at the top of the north band, which have
rows on one side only, came last and found the nearest free places 12.9 um
away. The registers of pins near a corner of the core are now placed first.
The farthest register then lay 11.1 um from its pin before global placement
and 12.4 um after legalization. Placement blockages over the macro halos
were added at the same time, so that the placer keeps cells out of them.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS at placement, ideal clocks, worst corner
     - +18.7 ps
   * - hold WNS at placement, before the tree
     - -14.6 ps (fast corner, repaired after the tree)
   * - setup WNS routed, extracted, worst corner
     - +26.2 ps
   * - hold WNS routed, extracted, worst corner
     - +8.1 ps
   * - hold buffers (after the tree, after global routing)
     - 4,749 and 1,098
   * - global routing use
     - 21.6%
   * - detailed routing violations
     - 0
   * - worst drop, VDD and VSS (flow's final report)
     - 2.01%, 1.85%
   * - cells and cell area, fill and taps left out
     - 43,576, 6,189 um²
   * - SLVT share of the cells
     - 9.8%
   * - port registers' clock arrival from their mean, ``core_clk``
     - -12.9 to +5.8 ps (slow), -9.4 to +3.2 ps (fast)
   * - port registers' clock arrival from their mean, ``cfg_clk``
     - -1.3 to +1.0 ps

The fast corner and the scan shift paths, which the flow times with
``scan_en`` free, took most of the hold buffers: a scan input sits next to
the flop that drives it, so each link is a short path between two leaves of
the tree. The drop rose from 1.5% to 2.0% with them.

The ECO script ran on the routed database of the first pass in 12 seconds.
It found the setup and hold margins at +29.4 ps and +7.9 ps from the
extracted wires, added 1,063 hold buffers and resized 914 cells to reach the
10 ps hold margin, rerouted the 3,599 nets whose pins it had changed or
moved, and ended with no routing violations at +29.4 ps and +13.1 ps.

The kit's deck was run with its M5 to M9 and via rules alone on the routed
layout of the second run of the power grid. It found 664 markers, all of
rules that stock blocks break as well: short parallel runs on M5 (M5.S.5,
518) and via arrays under wide straps (V7.M8.AUX.2 84, V4.M5.AUX.2 57,
V5.M6.AUX.2 5). The cell layers and M1 to M4 were not run in this check.
The early sign-off (taps and constraints) passed on the placed layout.
