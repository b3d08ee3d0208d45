Sign-off of release 2.3: runs signoff_19, signoff_20 and signoff_21
===================================================================

The RTL of commit ``13959c7`` (a rejected new unit keeps its ring place
until its sample beats are drained, run ``seq_01``) was synthesized and
laid out again for both parts with ``make views`` and ``make views-compact``
(about 5 minutes each, side by side at 4 threads each), ``make
release-views`` copied the new views into ``views/``, and the three
configurations were signed off one after another, each with ``--record``
and ``-j 8``:

* ``signoff_19``: ``signoff run signoff/tqr_compact.toml -j 8 --record``,
  the compact part at 943 ps;
* ``signoff_20``: ``signoff run signoff/tqr_1200.toml -j 8 --record``, the
  mission's part at 833 ps;
* ``signoff_21``: ``signoff run signoff/tqr.toml -j 8 --record``, the
  mission's part at 943 ps.

The machine also ran the drop analysis at the bump phases and the row
timing beside them, so each run took 25 to 30 minutes instead of about 15.
Each gave ``SIGNOFF PASS`` with 29 checks passed and frozen, antenna,
levels, faults and record not applicable (record because each run wrote its
figures into ``runs/signoff.csv``). Lines of ``signoff_19`` and the verdicts
of all three::

   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  slack        36 of 36 items passed, 450 s
   PASS  bench        16 of 16 items passed, 1416 s
   PASS  mutants      2 of 2 items passed, 1765 s
   SIGNOFF PASS tqr_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS tqr_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS tqr: 29 passed; not applicable: frozen, antenna, levels, faults, record

The flow met timing in its own final figures at the first attempt, with no
change of script or setting: after the timing ECO the mission's part had
+16.27 ps of setup at 833 ps at the slow corner and +9.17 ps of hold at the
fast one, the compact part +20.29 ps and +9.28 ps. The abstracts and pin
order files equal release 2.2's byte for byte, and ``make views-match``
passed.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure, release 2.2 then 2.3
     - ``tqr`` (943 ps)
     - ``tqr_1200`` (833 ps)
     - ``tqr_compact``
   * - setup slack at SS
     - +132.0, +131.0 ps
     - +22.0, +21.0 ps
     - +26.5, +25.6 ps
   * - hold slack at FF
     - +8.8, +8.6 ps
     - +8.8, +8.6 ps
     - +8.7, +9.1 ps
   * - scan shift, setup
     - +787, +786 ps
     - the same
     - +787, +788 ps
   * - power at the workload
     - 48.69, 48.73 mW
     - 51.18, 51.23 mW
     - 48.24, 48.36 mW
   * - static drop, worst rail
     - 0.99%, 1.01%
     - 1.01%, 1.04%
     - 1.02%, 1.01%
   * - synthesized, placed cells
     - 48,586 and 59,527; 47,842 and 59,175
     - the same
     - 47,040 and 57,257; 47,266 and 57,491
   * - cell area
     - 8,810.3, 8,789.1 um2
     - the same
     - 8,569.8, 8,582.2 um2
   * - wire length
     - 381,440, 367,658 um
     - the same
     - 360,221, 360,380 um
   * - SLVT share of cells
     - 4.17%, 4.71%
     - the same
     - 4.12%, 4.16%
   * - global route overflow, tracks
     - 25, 37
     - the same
     - 11, 42
   * - line and branch coverage
     - 100.00%, 99.80%, the same
     - the same
     - the same
   * - mutants, all and control
     - 29 of 30, 17 of 20, the same
     - the same
     - the same

The global route's overflow is the first global route's ``Total`` line
(3 / 1 / 37 in the mission's part and 3 / 1 / 42 in the compact part, in
the same strip under the north edge as before), and detailed routing left 0
violations in both. The SLVT share is that of
``signoff/checks/vt_share.py`` on each final DEF. The mutation draw changed
with the RTL's lines: the survivors are 15, 92, 96 and 106, each equivalent
by the reasons in the bench's README, and the check proved mutants 4, 27
and 95 equivalent.

Not run in these runs: the project's own checks of the layouts, which
``make signoff`` runs (run ``signoff_22``).
