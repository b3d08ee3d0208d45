Register gates
==============

Lever 2 of release 1.2, on top of the memory clock gates of run
``power_02``. From the gate and flop tables of ``power_01``, new gates were
put in front of the sequencer's ring and unit copies, the passes'
look-ahead and stage registers and the coefficient port, and the inverse
lanes' operand, product and accumulator registers now skip a zero written
over a zero (commits ``bfa3aa7`` to ``9b70ddf``; the table is in the
specification, *Clocks, resets and test*). The locked bench passed after
each step (928 and 83 cycles), and so did the engine bench at 6 to 10
lanes, the four-state reset check and the equivalence of the placed
netlist with the RTL. The estimate, 1.58 mW, was made from the enabled
shares that a counting build of the workload run measured for the new
gates, times each group's flop power per always-clocked flop in
``power_01``.

``make gds`` with the flow of run ``power_02``, then ``signoff run
--only power,slack,electrical,equiv`` (16 minutes on a loaded machine).

::

   PASS  equiv        6 of 6 items passed, 166 s
   PASS  electrical   13 of 13 items passed, 274 s
   PASS  slack        36 of 36 items passed, 275 s
   PASS  power        4 of 4 items passed, 396 s

.. list-table:: Power at the workload, typical corner (mW)
   :header-rows: 1

   * - figure
     - memory gates (power_02)
     - and register gates (power_03)
     - change
   * - ``power_mw``
     - 50.147
     - 48.729
     - -1.418
   * - logic power
     - 16.159
     - 14.745
     - -1.414
   * - ``sequential_power_mw``
     - 6.668
     - 5.200
     - -1.468
   * - ``clock_power_mw``
     - 3.166
     - 2.873
     - -0.293
   * - ``combinational_power_mw``
     - 6.325
     - 6.672
     - +0.347
   * - ``leakage_power_mw``
     - 1.416
     - 1.455
     - +0.039

By unit, the sequencer fell from 0.850 to 0.181 mW (estimate 0.66 mW
saved), the network from 2.477 to 2.147 mW (0.42), the inverse engine from
3.331 to 3.114 mW (0.50) and the clock tree's buffers from 3.024 to 2.676
mW. 8,988 of 10,086 flops are now behind a gate (7,983 of 10,040 before).
The combinational group rose by 0.35 mW: the 57 new gates' enable logic, the
zero tests of the inverse lanes and a new implementation's repair buffers.
The leakage rose by 39 uW for the same reasons and is now 10 uW over
release 1.1's 1.4456 mW, which the Vt recovery stage has to win back.

Measured saving 1.41 mW against the estimate of 1.58 mW. The estimate took
each flop's power as wholly clock power; the flops that toggle with data
keep their data power, and the new enable logic costs more than the 0.1 mW
allowed for it. The logic power, 14.745 mW, is under the target of 14.91
mW by 0.17 mW.

Setup +31.2 ps at SS, hold +8.6 ps at FF. Not run here: the clock-tree
check, the full sign-off and the own checks, which run on the release's
layout.
