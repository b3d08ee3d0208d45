Clean-checkout sign-off of release 2.0
======================================

A clone of commit ``347a9c3`` with an empty ``build/`` ran ``make signoff``
in 59 minutes with an empty environment: synthesis, the flow to routing,
the Vt recovery stage, the timing ECO, fill and GDS, the views, the whole
sign-off of ``signoff/tqr.toml`` (943 ps) and then of
``signoff/tqr_1200.toml`` (833 ps), and the own checks. It ended with exit
code 0. The synthesized netlist, the final DEF and all six committed views
are byte for byte those of the working tree that runs ``signoff_11`` and
``signoff_12`` judged, and both runs held the record that those runs wrote
(``record``, 24 of 24 each).

::

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 300 s
   PASS  slack        36 of 36 items passed, 524 s
   PASS  bench        16 of 16 items passed, 588 s
   PASS  power        4 of 4 items passed, 995 s
   PASS  gatesim      24 of 24 items passed, 1312 s
   PASS  mutants      2 of 2 items passed, 1526 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tqr: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  slack        36 of 36 items passed, 519 s
   PASS  bench        16 of 16 items passed, 861 s
   PASS  power        4 of 4 items passed, 898 s
   PASS  gatesim      24 of 24 items passed, 1341 s
   PASS  mutants      2 of 2 items passed, 1532 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tqr_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   xcheck: PASS no control output unknown after reset
   xcheck: PASS no control output unknown after reset
   xcheck: PASS no control output unknown after reset
   scan_shift: PASS every chain shifts its pattern with its length and inversion
   vt_share: PASS SLVT share 5.03% is within 32.0%
   clock_tree: PASS every corner and mode
   clock-tree-bad: the bad input gave the expected miss
   PASS: 0 items failed
   compare_views: PASS outline, pins and pin order equal the reference
   views-match-bad: the bad input gave the expected miss
   make signoff: both sign-off runs and the own checks passed

The three ``xcheck`` lines are the RTL, the synthesized netlist and the
final netlist; ``PASS: 0 items failed`` is the floorplan check on the final
DEF, followed by its planted faults. The figures are those of runs
``signoff_11`` and ``signoff_12``.
