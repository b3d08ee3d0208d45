Sign-off of release 2.1: runs signoff_14, signoff_15 and signoff_16
===================================================================

The working tree at commit ``037f784`` (the compact part, the memory gates'
own drivers, the QP sweep and the trial settings, unset) was signed off in
three whole runs, one after another, each with ``--record`` and ``-j 8``:

* ``signoff_14``: ``signoff run signoff/tqr_compact.toml -j 8 --record``,
  the compact part at 943 ps, 14 minutes;
* ``signoff_15``: ``signoff run signoff/tqr_1200.toml -j 8 --record``, the
  mission's part at 833 ps, 14 minutes;
* ``signoff_16``: ``signoff run signoff/tqr.toml -j 8 --record``, the
  mission's part at 943 ps, 15 minutes.

Each gave ``SIGNOFF PASS`` with 29 checks passed and frozen, antenna,
levels, faults and record not applicable (record because each run wrote its
figures into ``runs/signoff.csv``). The compact layout was rebuilt after
``signoff_14`` and the mission's layout before ``signoff_15``; both final
DEFs were byte for byte those that the runs judged (md5 ``76b04b99...`` and
``46d71d6c...``). The views were built from the same layouts, and
``rebuilt`` held every committed view to them (5 of 5 compact, 6 of 6
mission).

Lines of ``signoff_15`` (833 ps)::

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 90 s
   PASS  slack        36 of 36 items passed, 138 s
   PASS  power        4 of 4 items passed, 664 s
   PASS  gatesim      24 of 24 items passed, 727 s
   PASS  ir           2 of 2 items passed, 736 s
   PASS  mutants      2 of 2 items passed, 833 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS tqr_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

Lines of ``signoff_14`` (compact part)::

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  slack        36 of 36 items passed, 151 s
   PASS  ir           2 of 2 items passed, 729 s
   PASS  gatesim      24 of 24 items passed, 743 s
   PASS  mutants      2 of 2 items passed, 827 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS tqr_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

The compact part's drop items::

   drop/VDD  0.88729 % (at most 3), 6.21 mV at u_inv_bank2.u_macro (89.522, 49.68)
   drop/VSS  1.0153 % (at most 3), 7.11 mV at u_pred_mem.u_macro (127.7, 22.944)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_15``, mission, 833 ps
     - ``signoff_16``, mission, 943 ps
     - ``signoff_14``, compact, 943 ps
     - release 2.0 (``signoff_11``, ``signoff_12``)
   * - setup slack at SS
     - +22.0 ps
     - +132.0 ps
     - +26.5 ps
     - +19.7 ps, +129.7 ps
   * - hold slack at FF
     - +8.8 ps
     - +8.8 ps
     - +8.7 ps
     - +9.0 ps
   * - scan shift, setup and hold
     - +787 ps, +8.8 ps
     - the same
     - +787 ps, +8.7 ps
     - +788 ps, +9.0 ps
   * - ``power_mw``
     - 51.18 mW
     - 48.69 mW
     - 48.24 mW
     - 51.12 mW, 48.63 mW
   * - internal, switching, leakage
     - 14.88, 6.91, 1.400 mW
     - 13.18, 6.11, 1.400 mW
     - 12.98, 5.86, 1.394 mW
     -
   * - clock, sequential, combinational, macro
     - 3.24, 5.92, 7.43, 34.59 mW
     - 2.87, 5.25, 6.59, 33.98 mW
     - 2.84, 5.21, 6.21, 33.99 mW
     -
   * - static IR drop, worst rail
     - 1.01%
     - 0.99%
     - 1.02%
     - 1.01%, 0.99%
   * - die, core
     - 21,236 um2, 19,963 um2
     - the same
     - 19,110.3 um2, 17,934.6 um2
     -
   * - cell area, utilization (sign-off's measure)
     - 8,810 um2, 66.1%
     - the same
     - 8,570 um2, 72.2%
     - 8,798 um2
   * - placed cells, synthesized cells
     - 59,527, 48,586
     - the same
     - 57,257, 47,040
     - 59,572, 48,586
   * - port registers' clock arrival from the mean, clock-pin slew
     - 27.4 ps, 31.4 ps
     - the same
     - 30.4 ps, 29.8 ps
     -
   * - lines and branches covered, mutants killed
     - 99.85%, 99.60%; 29 of 30, 17 of 20
     - the same
     - the same
     - the same
   * - 16 x 16 forward side, 4 x 4 latency
     - 928, 83
     - 928, 83
     - 928, 83
     - 928, 83

The own checks ran on both layouts in the working tree (``make own-checks``
and ``make own-checks-compact``) and passed: four-state reset checks, the
scan shift of all 24 chains, the SLVT share (4.17% and 4.12%), the clock
tree at every corner and mode, and the floorplan check with its planted
faults (9 of 9 found in each).
