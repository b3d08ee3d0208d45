Bench at every lane count
=========================

The top bench was built with Verilator at each lane count from 6 to 10
(``-DTQR_LANES=n``) from the RTL of commit ``d29ccba`` and ran all twelve
runs that ``design.json`` lists. The engine bench (``make bench-engine``)
ran both engines at 6, 8, 9 and 10 lanes on the same RTL and passed all
eight runs.

.. list-table::
   :header-rows: 1

   * - lanes
     - runs passed
     - ``fwd_cycles_16x16``
     - ``latency_4x4``
     - 4 x 4 behind 16 x 16
     - 4 x 4 behind 32 x 32, from its descriptor
     - ``cycles_32x32``
   * - 6
     - 11 of 12
     - 1,376
     - 91
     - 2,470
     - 19,553
     - 19,458
   * - 7
     - 11 of 12
     - 1,184
     - 93
     - 2,135
     - 16,868
     - 16,771
   * - 8
     - 12 of 12
     - 1,024
     - 80
     - 1,841
     - 14,712
     - 14,628
   * - 9
     - 12 of 12
     - 928
     - 83
     - 1,681
     - 13,178
     - 13,091
   * - 10
     - 12 of 12
     - 832
     - 84
     - 1,522
     - 11,931
     - 11,843

At 6 and 7 lanes the only failing run is ``test=workload``, which holds the
16 x 16 forward side to 1,024 cycles::

   BENCH FAIL run workload: 16x16 units leave every 1184 cycles, the limit is 1024

Every other output of every run matched the model bit for bit at every lane
count. The 16 x 16 figures equal the specification's pass lengths
(``2 * ceil(256 / LANES) * 16``) exactly, so the turns cost no cycle in the
stream. The queued figures follow the specification's ``3.5 * P16 + 60`` and
``3.5 * P32 + 360`` within 0.6% at every count. The second formula first
left out the 32 x 32 unit's 256 cycles of sample beats and read 2% to 3%
low, and the specification was corrected from these runs.

An earlier build of the same RTL, with a register at the packer's output,
gave 1,025 cycles at 8 lanes and 833 at 10, one cycle a unit at the turn
from the row pass to the column pass. The packer now passes its first word
on in the cycle in which the results arrive, and the memory port's flops
register it.
