Whole sign-off from a clean checkout
====================================

A fresh clone of main at commit ``d47e13d``, with an empty build folder,
ran ``make signoff``. It synthesized the RTL, ran the flow to GDS, wrote
the hand-off views, ran the whole sign-off at 4 jobs and then the project's
own checks, in 28.2 minutes in all, and exited 0.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 1313 s
   PASS  record       22 of 22 items passed, 0 s
   figures: bench_fwd_cycles_16x16=928 bench_latency_4x4=83 synth_cells=46084 cell_area_um2=8478.2 power_mw=74.412 setup_slack_ns=0.029411 hold_slack_ns=0.008246
   SIGNOFF PASS tqr: 30 passed; not applicable: frozen, antenna, levels, faults
   vt_share: PASS SLVT share 13.42% is within 32.0%
   clock_tree: PASS every corner and mode
   scan_shift: PASS every chain shifts its pattern with its length and inversion
   PASS: 6 of 6 faults found

Every figure equals the one that run ``signoff_05`` recorded, so the flow
rebuilt the same layout from the committed files. The rebuilt views equal
the committed ones in ``views/``. In CI's form, a clean clone of commit
``9ac1ff3``, which differs from ``d47e13d`` only in run records, ran
``.ci/run`` with only ``PATH`` (the system folders) and ``CI=true`` set and
passed its 12 steps in 7.6 minutes.
