First synthesis of the whole RTL
================================

``make synth`` synthesized the RTL of ``design.json`` with ``LANES`` = 8 at
the slow corner (SS, 0.63 V, 100 C), LVT and SLVT cells, against the
functional constraints. The whole run takes about 10 seconds on 4 threads.
A quick timing of the netlist in OpenSTA with the same constraints, ideal
clocks and no wires, gave the core paths below. The netlist then went
through ``make place`` (floorplan and global placement with the layout
scripts) and ``make equivalence``, which proved it equal to the RTL in about 20
seconds.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells
     - 33,530
   * - registers
     - 7,186
   * - standard cell area
     - 4,904 um2
   * - memory area (Liberty), 10 macros
     - 4,128 um2 (4,294 um2 by their LEF outlines)
   * - SLVT cells
     - 3,847 (11.5%)
   * - core slack by the synthesis estimate of the layout
     - +17 ps
   * - core slack in OpenSTA, no wires, ideal clocks
     - +101 ps, in ``u_quant`` (the scale product and the parity)
   * - cells at global placement, taps and memories aside
     - 36,643, with 2,039 buffers and 3,097 taps

Some lines of the reports::

   Note: [FLOW-040] 33540 cells, 7186 of them registers, area 9032.2; the clock of 943 ps is met with 17 ps to spare
   standard cells 33530, of them SLVT 3847 (11.5%)
   u_quant.parity$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_L)  898.89  797.40  101.49 (MET)

Lanes and the cell count
------------------------

The requirement estimates the slice at 50,000 placed cells and allows 6 to
10 MAC lanes an engine. Both engines refuse any value but 8 at
elaboration, so the other values were estimated from a synthesis that kept
the module hierarchy. One lane costs about 620 cells in ``tqr_mac_lane``
and 340 in its ``tqr_kernel_rom``, so each lane added to both engines adds
about 1,900 synthesized cells.

.. list-table::
   :header-rows: 1

   * - lanes
     - synthesized cells (estimate)
     - operand cycles of a 16-point pass, per line
     - 16 x 16 forward side
   * - 6
     - about 29,700
     - 48 (3 groups)
     - 1,536 cycles, over the limit of 1,024
   * - 8
     - 33,530 (measured)
     - 32 (2 groups)
     - 1,024 cycles
   * - 10
     - about 37,400
     - 32 (2 groups, 4 lanes idle in the second)
     - 1,024 cycles

Every transform length is a power of two, so 10 lanes take as many groups
as 8 for 8, 16 and 32 points, and the two extra lanes never shorten a
pass. Six lanes miss the throughput limit. Eight lanes are kept: the
count stays under the estimate of 50,000 (about 37,000 cells at global
placement, and 42,051 placed cells in the routed layout that sign-off
read), and reaching it with 10 lanes would add logic that does no work.
Running 10 lanes would also need the group size, the pair mode of 4-point
transforms, the packing of a group's results into 64-bit words and the
quantizer's drain of 8 outputs in 4 cycles to change, because all of them
assume 8.

Not checked here: the estimates for 6 and 10 lanes were not synthesized as
such, and the placed count after the clock tree and hold repair is the
layout runs' figure.
