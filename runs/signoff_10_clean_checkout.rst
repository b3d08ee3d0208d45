Clean-checkout sign-off of release 1.2
======================================

A clone of commit ``af82304`` with an empty ``build/`` ran ``make signoff``
in 33 minutes: synthesis, the flow to routing, the Vt recovery stage, the
timing ECO, fill and GDS, the views, the whole sign-off and the own checks.
It ended with exit code 0. The synthesized netlist and the final DEF are
byte for byte those of the working tree that run ``signoff_09`` judged, and
the sign-off record that ``signoff_09`` wrote held within 2% (``record``, 25
of 25).

::

   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 279 s
   PASS  power        4 of 4 items passed, 849 s
   PASS  bench        16 of 16 items passed, 859 s
   PASS  rtl          7 of 7 items passed, 996 s
   PASS  gatesim      24 of 24 items passed, 1380 s
   PASS  mutants      2 of 2 items passed, 1508 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS tqr: 30 passed; not applicable: frozen, antenna, levels, faults
   xcheck: PASS no control output unknown after reset          (RTL, synthesized and final netlist)
   scan_shift: PASS every chain shifts its pattern with its length and inversion
   vt_share: PASS SLVT share 5.36% is within 13.4%
   clock_tree: PASS every corner and mode
   clock-tree-bad: the bad input gave the expected miss
   PASS: 0 items failed                                         (floorplan on the final DEF, and its planted faults)
   compare_views: PASS outline, pins and pin order equal the reference
   views-match-bad: the bad input gave the expected miss

The figures are those of run ``signoff_09``. ``make signoff`` writes the
views twice, once ahead of the sign-off and once for the comparison with
release 1.1, and both give the same files.
