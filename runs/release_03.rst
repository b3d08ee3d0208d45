Release sign-off of release 1.2
===============================

``signoff run signoff/tqr.toml -j 4 --release`` judged the clean checkout
of commit ``af82304`` that run ``signoff_10`` had built, with the release
bars, in 25 minutes. Nothing was open or pending.

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  slack        36 of 36 items passed, 385 s
   PASS  crossings    11 of 11 items passed, 494 s
   PASS  routing      6 of 6 items passed, 672 s
   PASS  power        4 of 4 items passed, 1005 s
   PASS  ir           2 of 2 items passed, 1120 s
   PASS  drc          3 of 3 items passed, 1181 s
   PASS  gatesim      24 of 24 items passed, 1337 s
   PASS  mutants      2 of 2 items passed, 1460 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS tqr: 30 passed; not applicable: frozen, antenna, levels, faults

The figures are those of runs ``signoff_09`` and ``signoff_10``. CI
(``.ci/run`` on a clean clone of commit ``dd6839a``, with an empty
``HOME``) passed its 12 steps.
