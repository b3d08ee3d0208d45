Vt recovery and spare cells
===========================

Lever 4 of release 1.2, with the spare cells and the routed-database ECO
of the new flow, on top of the register gates of run ``power_03``.
``make gds`` now routes, runs the Vt recovery stage (``flow/recover.tcl``,
``5_4_recover``), which swaps SLVT cells to their LVT twins in groups in
order of setup slack and takes back a group that costs setup below the
floor or hold, then the timing ECO (``flow/eco.tcl``, ``5_5_eco``), and
then the flow's fill, final report and GDS merge (run ``recover_01`` has
the stage's development). The spare cells of run ``layout_09`` go in after
scan stitching. The ECO repairs hold to 3 ps (commit ``b9fdb2c``).

::

   recover: before SLVT 7760 of 57008 logic cells (13.61%)
   recover: 7190 SLVT data cells to try, 570 SLVT clock cells kept
   recover: 4445 cells swapped to LVT, 2745 kept SLVT by the bounds
   recover: after setup 23.99 ps at slow, hold 7.42 ps at fast, setup TNS 0.00 ps
   recover: after SLVT 3315 of 57008 logic cells (5.81%)
   recover: stage took 65 s
   eco: 302 nets rerouted
   eco: after setup 23.99 ps at slow, hold 9.36 ps at fast, hold TNS 0.00 ps

``signoff run --only power,slack,clocks,electrical,equiv,routing`` took 25
minutes on a loaded machine:

::

   PASS  equiv        6 of 6 items passed, 129 s
   PASS  electrical   13 of 13 items passed, 297 s
   PASS  slack        36 of 36 items passed, 297 s
   PASS  routing      6 of 6 items passed, 444 s
   PASS  power        4 of 4 items passed, 571 s

.. list-table:: Power at the workload, typical corner (mW)
   :header-rows: 1

   * - figure
     - register gates (power_03)
     - and Vt recovery, spares (power_04)
     - change
   * - ``power_mw``
     - 48.729
     - 48.436
     - -0.293
   * - logic power
     - 14.745
     - 14.452
     - -0.293
   * - ``leakage_power_mw``
     - 1.4553
     - 1.4052
     - -0.0501
   * - ``combinational_power_mw``
     - 6.672
     - 6.391
     - -0.281
   * - ``sequential_power_mw``, ``clock_power_mw``
     - 5.200, 2.873
     - 5.245, 2.816
     -

The estimate for lever 4 was 0.03 mW of leakage; the logic leakage fell by
50 uW, from 0.166 to 0.116 mW, as 4,445 of 7,190 SLVT data cells became
LVT. The rest of the 0.29 mW is internal and switching power of the
combinational cells. This run does not separate the swap's share of it
from that of the ECO's 3 ps margin, which adds 94 cells where the 10 ps of
the earlier stages added 1,332 in a trial before it. The 420 spare cells leak 0.4
uW and draw nothing else. The SLVT share is 5.81% of the logic cells by
the flow's count (``vt_share.py`` on the final DEF: 5.81%), against 13.40%
in release 1.1.

Setup +27.2 ps at SS, hold +9.0 ps at FF, clock skew 43.2 ps, port skew
25.7 ps, clock-pin slew 35.2 ps at TT. The skew grew from 29.4 ps in run
``power_02`` with the 57 new register gates, whose branches the tree
balances against the rest.

Not run here: the clock-tree own check, the whole sign-off, views.
