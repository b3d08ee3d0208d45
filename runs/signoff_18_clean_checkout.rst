Clean-checkout sign-off of release 2.2
======================================

A clone of commit ``849e79d`` with an empty ``build/`` ran
``make signoff JOBS=8`` in 78 minutes with an empty environment (only
``PATH`` and an empty home set): synthesis of both parts, the flow to
routing, Vt recovery, timing ECO, fill and GDS of each part, the views of
each, the whole sign-off of ``signoff/tqr.toml`` (943 ps),
``signoff/tqr_1200.toml`` (833 ps) and ``signoff/tqr_compact.toml``
(943 ps), the own checks of both layouts, ``make views-match`` and its bad
input, and then the new checks of a row: ``make row-views-checks`` (the
Liberty figures and the pin tracks, each with its bad inputs),
``make row-timing`` (15 sessions) and ``make row-timing-bad``. It ended
with exit code 0::

   SIGNOFF PASS tqr: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tqr_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tqr_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   compare_views: PASS outline, pins and pin order equal the reference
   liberty figures: every figure of the notes agrees with the Liberty views
   pin tracks: every pin of tqr is on its track at the origin and at the 4 row positions
   row timing mission_833_SS_func: pass
   row timing compact_943_FF_func: pass
   row-timing-bad-skew: the bad input gave the expected miss
   row-timing-bad-swap: the bad input gave the expected miss
   row-timing-bad-parasitics: the bad input gave the expected miss
   make signoff: the three sign-off runs and the own checks passed
   real	77m45.395s

Every one of the 15 row-timing sessions passed at zero skew and at each
part's budget, and each of the 9 bad inputs of the run gave its expected
miss. Each sign-off run held the record of runs ``signoff_14`` to
``signoff_16`` (``record``, 24 of 24) and every committed view
(``rebuilt``, 6 of 6 for each mission configuration and 5 of 5 for the
compact part), so no recorded figure moved and ``runs/signoff.csv`` was not
renewed::

   PASS  coverage     3 of 3 items passed, 644 s
   PASS  ir           2 of 2 items passed, 715 s
   PASS  mutants      2 of 2 items passed, 867 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tqr_compact: 30 passed; not applicable: frozen, antenna, levels, faults

Both synthesized netlists, both final DEFs, both parts' hand-off netlists
and parasitics and all 11 committed views are byte for byte those of
release 2.1 (runs ``signoff_14`` to ``signoff_17``). The GDS files differ
only in their BGNLIB and BGNSTR time stamps (201 and 194 records), which a
comparison of every other record showed.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - ``tqr`` (943 ps)
     - ``tqr_1200`` (833 ps)
     - ``tqr_compact``
   * - setup and hold slack
     - +132.0 ps, +8.8 ps
     - +22.0 ps, +8.8 ps
     - +26.5 ps, +8.7 ps
   * - power at the workload
     - 48.69 mW
     - 51.18 mW
     - 48.24 mW
   * - line and branch coverage
     - 100.00%, 99.80%
     - the same
     - the same
   * - mutants, all and control
     - 29 of 30, 17 of 20
     - the same
     - the same

Every figure equals release 2.1's but the coverage, which rose from 99.85%
of lines and 99.60% of branches, because the splits case gained 70 units
(run ``qp_02``). The mutants' survivors are those of release 2.1 (15, 92,
96).

The make took 78 minutes against release 2.1's 57, because of the row
checks: the 15 row-timing sessions, six at a time, and the three bad
inputs, two of which are whole sessions.
