Clean-checkout sign-off of releases 1.0 and 1.1
===============================================

A fresh clone of commit ``99c4f0f``, with an empty build folder, ran ``make
signoff`` in 63 minutes on this machine (``JOBS`` = 4, the flow at 4
threads). It synthesized release 1.0 and ran the flow to GDS, wrote the
views of release 1.0, patched the RTL and bench of release 1.1, synthesized
them, planned and applied the ECO on the routed database and wrote the
views of release 1.1. It then signed off both levels in turn, each followed
by its own checks. Every step passed and the command exited 0.

::

   SIGNOFF PASS tqr: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  frozen       11 of 11 items passed, 102 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tqr_eco1: 31 passed; not applicable: antenna, levels, faults

The clone rebuilt the same layouts as the working tree: the final DEF of
each level is byte for byte that of runs ``signoff_06`` (release 1.0) and
``signoff_07`` (release 1.1), and the five committed views of each release
equal the rebuilt ones (``rebuilt``, 5 of 5 at each level). The ECO gave
147 cells added, 51 removed, none resized or moved, and 322 nets rerouted,
within its targets.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 (``tqr``)
     - release 1.1 (``tqr_eco1``)
   * - setup slack, SS
     - +29.4 ps
     - +29.4 ps
   * - hold slack, FF
     - +8.2 ps
     - +3.5 ps
   * - synthesized cells, cell area
     - 46,084, 8,478.2 um2
     - 46,541, 8,495.4 um2
   * - workload power at TT
     - 74.41 mW
     - 74.44 mW
   * - 16 x 16 forward side, 4 x 4 latency
     - 928, 83 cycles
     - 928, 83 cycles

The own checks passed on both layouts: the four-state reset check on the
RTL, the synthesized and the final netlist of each release, the scan shift
of every chain (release 1.1: chain 0 with 209 flops and chain 6 with 437,
both inverted), the SLVT share (13.42% and 13.40%), the clock tree at every
corner and mode with its bad input, and the floorplan check on the final
DEF with its six planted faults.
