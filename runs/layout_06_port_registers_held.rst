Port registers held through the flow
====================================

On the second netlist the port registers stood within 15 um of their pins
after placement (12.7 um at most), but the routed layout had 29
pass-through registers beyond the limit, the farthest at 18.9 um. The flow
had released them after global placement, and the hold buffers that the
fast corner needs on the ``pt_in_*`` inputs then pushed them away from the
pins as each repair legalized its new cells.

The port registers now stay fixed from their pre-placement to the end of
the flow, and the repairs place their buffers around them. No step failed
on the fixed registers, and the same netlist gave:

.. list-table::
   :header-rows: 1

   * - figure
     - released after global placement
     - held
   * - farthest port register in the routed layout
     - 18.9 um (29 over 15 um)
     - 10.6 um
   * - setup and hold WNS routed, extracted, worst corner
     - +25.4 ps, +7.6 ps
     - +26.2 ps, +7.1 ps
   * - hold buffers (after the tree, after global routing)
     - 4,449 and 952
     - 4,230 and 1,040
   * - worst drop, VDD and VSS (flow's final report)
     - 1.68%, 1.82%
     - 1.71%, 1.75%
   * - detailed routing violations
     - 0
     - 0

The floorplan check passed on the routed layout.
