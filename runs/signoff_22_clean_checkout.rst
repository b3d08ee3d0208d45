Clean-checkout sign-off of release 2.3
======================================

A clone of commit ``5408028`` with an empty ``build/`` ran
``make signoff JOBS=8`` with an empty environment (only ``PATH`` and an
empty home set): synthesis of both parts, the flow to routing, Vt
recovery, timing ECO, fill and GDS of each part, the views of each, the
whole sign-off of ``signoff/tqr.toml`` (943 ps), ``signoff/tqr_1200.toml``
(833 ps) and ``signoff/tqr_compact.toml`` (943 ps), the own checks of both
layouts, ``make views-match`` and its bad input, and the row checks. It
ended with exit code 0 after 108 minutes, of which the last 40 ran beside
the release runs of run ``release_07``::

   SIGNOFF PASS tqr: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tqr_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tqr_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   compare_views: PASS outline, pins and pin order equal the reference
   liberty figures: every figure of the notes agrees with the Liberty views
   row timing mission_833_SS_func: pass
   row timing compact_943_FF_func: pass
   row-timing-bad-parasitics: the bad input gave the expected miss
   make signoff: the three sign-off runs and the own checks passed

Both final DEFs are byte for byte those of the working tree that runs
``signoff_19`` to ``signoff_21`` signed off (md5 ``7c3f881d...`` for the
mission's part and ``3f7a8a71...`` for the compact part), and every built
view equals the committed one. Each run held the record of those runs
(``record``, 24 of 24) and every committed view (``rebuilt``, 6 of 6 for
each mission configuration and 5 of 5 for the compact part)::

   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  coverage     3 of 3 items passed, 810 s
   PASS  mutants      2 of 2 items passed, 1168 s
   PASS  record       24 of 24 items passed, 0 s

The own checks gave these figures of the final layouts:

.. list-table::
   :header-rows: 1

   * - own check
     - mission's part
     - compact part
   * - floorplan check, utilization and density outside macros and halos
     - 65.5%, 63.3% (allowed 44% to 70%)
     - 71.8%, 72.3% (allowed 68% to 76%)
   * - SLVT share
     - 4.71%
     - 4.16%
   * - scan shift, 24 chains
     - pass
     - pass
   * - clock tree at every corner and mode
     - pass
     - pass
   * - floorplan check's planted faults
     - 9 of 9 found
     - 9 of 9 found

All 15 row-timing sessions passed at zero skew and at the budgets of
``signoff/checks/row.mk`` (run ``row_02``), and every planted fault of the
row, view and clock-tree checks gave its expected miss.
