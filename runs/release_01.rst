Release 1.0 sign-off
====================

In the clean checkout of commit ``d47e13d`` that run ``signoff_06`` built,
``signoff run signoff/tqr.toml -j 4 --release`` judged the layout, the
views and the benches against the release bars in 22.9 minutes and gave
``SIGNOFF PASS`` with nothing open: no row in ``signoff/pending``, every
check passed or had nothing to judge.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  slack        36 of 36 items passed, 608 s
   PASS  drc          3 of 3 items passed, 1236 s
   PASS  gatesim      24 of 24 items passed, 1283 s
   PASS  mutants      2 of 2 items passed, 1363 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tqr: 30 passed; not applicable: frozen, antenna, levels, faults

The checks that had nothing to judge are the same as in every whole run:
no frozen database is configured, the kit has no antenna rules, the block
holds no hardened block of its own, and the project lists no planted
faults for the sign-off. The record check found every figure equal to run
``signoff_05``'s. Release 1.0 is this commit, with the views committed in
``views/``.
