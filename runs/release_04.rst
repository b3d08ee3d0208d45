Release sign-off of release 2.0
===============================

In the clean checkout of commit ``347a9c3`` that run ``signoff_13`` built,
``signoff run signoff/tqr_1200.toml -j 4 --release`` and then
``signoff run signoff/tqr.toml -j 4 --release`` applied the release bars to
the same layout, each into its own folder. Both gave ``SIGNOFF PASS`` with
nothing open, and both held the record of runs ``signoff_11`` and
``signoff_12`` (``record``, 24 of 24 each). Each took 26 minutes.

::

   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tqr_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tqr: 30 passed; not applicable: frozen, antenna, levels, faults
