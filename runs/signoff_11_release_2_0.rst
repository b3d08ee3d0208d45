Whole sign-off of release 2.0 in both configurations
=====================================================

``signoff run signoff/tqr_1200.toml -j 4 --record`` (the 1.2 GHz grade,
833 ps, 26 minutes) and then ``signoff run signoff/tqr.toml -j 4 --record``
(the mission's 943 ps, 26 minutes) judged the one layout of commit
``79724a8`` (``make gds``: routing, Vt recovery, timing ECO, fill and GDS;
later commits change no RTL, constraint or flow input of it) and wrote the
``tqr_1200`` and ``tqr`` rows of ``runs/signoff.csv``. The views were
written from the same layout by ``make release-views`` and committed
before the runs, so ``rebuilt`` compared them with fresh ones. An earlier
attempt with ``--release --record`` together stopped at once, since a
release run compares with the record and may not write it.

Grade, 833 ps (``signoff_11``)::

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  crossings    11 of 11 items passed, 176 s
   PASS  slack        36 of 36 items passed, 360 s
   PASS  equiv        6 of 6 items passed, 509 s
   PASS  clocks       16 of 16 items passed, 886 s
   PASS  bench        16 of 16 items passed, 1017 s
   PASS  power        4 of 4 items passed, 1177 s
   PASS  gatesim      24 of 24 items passed, 1387 s
   PASS  drc          3 of 3 items passed, 1390 s
   PASS  mutants      2 of 2 items passed, 1548 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS tqr_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

Mission, 943 ps (``signoff_12``)::

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 143 s
   PASS  slack        36 of 36 items passed, 501 s
   PASS  crossings    11 of 11 items passed, 688 s
   PASS  bench        16 of 16 items passed, 701 s
   PASS  power        4 of 4 items passed, 902 s
   PASS  clocks       16 of 16 items passed, 1020 s
   PASS  gatesim      24 of 24 items passed, 1352 s
   PASS  drc          3 of 3 items passed, 1355 s
   PASS  mutants      2 of 2 items passed, 1529 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS tqr: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 833 ps
     - 943 ps
     - release 1.2 at 943 ps
   * - ``power_mw`` at the workload, TT (goal 56.0)
     - 51.12 mW
     - 48.63 mW
     - 48.34 mW
   * - internal, switching, leakage
     - 14.86, 6.85, 1.404 mW
     - 13.16, 6.06, 1.404 mW
     - 13.04, 5.90, 1.404 mW
   * - clock, sequential, combinational, macro
     - 3.21, 5.92, 7.40, 34.59 mW
     - 2.84, 5.25, 6.56, 33.98 mW
     - 2.83, 5.23, 6.30, 33.98 mW
   * - setup slack, functional, SS
     - +19.7 ps
     - +129.7 ps
     - +28.9 ps
   * - hold slack, FF
     - +9.0 ps
     - +9.0 ps
     - +8.8 ps
   * - scan shift, setup at SS and hold at FF
     - +788 ps, +9.0 ps
     - +788 ps, +9.0 ps
     - +857 ps, +8.8 ps
   * - longest ``set_max_delay``
     - 833 ps
     - 833 ps
     - 943 ps
   * - static drop, worst rail
     - 1.01%
     - 0.99%
     - 1.00%
   * - port registers from the mean at SS, clock-pin slew at TT
     - 27.8 ps, 30.3 ps
     - 27.8 ps, 30.3 ps
     - 22.0 ps, 30.6 ps
   * - placed cells, synthesized cells, registers
     - 59,572, 48,586, 10,093
     - the same
     - 56,633, 46,530, 10,086
   * - utilization
     - 66.0%
     - 66.0%
     - 65.0%
   * - 16 x 16 forward side, 4 x 4 latency
     - 928, 83 cycles
     - 928, 83 cycles
     - 928, 83 cycles
   * - coverage, mutants
     - 99.85% lines, 99.60% branches; 29 of 30, 17 of 20
     - the same
     - 99.85%, 99.61%; 30 of 30, 17 of 20

The SLVT share of the layout is 5.03% (the flow's count after the timing
ECO, 2,997 of 59,572 cells). Global routing ended with 30 tracks of
overflow (run ``timing_03``), and detailed routing left no violation.
Every memory figure rests on the kit's typical-only memory model. The own
checks were run by ``make signoff`` on a clean checkout (run
``signoff_13``).
