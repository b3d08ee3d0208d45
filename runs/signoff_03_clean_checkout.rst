Whole sign-off from a clean checkout
====================================

A fresh clone of main, with nothing built, ran ``make ci`` from an empty
environment (``HOME`` unset, only ``PATH`` and ``CI=true``) and then
``make signoff``. CI passed its 11 steps in about 7 minutes. ``make signoff``
synthesized the RTL, ran the flow to GDS, ran the whole sign-off at 4 jobs
and then the project's own checks, in 22.6 minutes in all, and exited 0.

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tqr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan_shift: PASS every chain shifts its pattern with its length and inversion
   vt_share: PASS SLVT share 9.06% is within 32.0%
   clock_tree: PASS every corner and mode

The record check compared the run's figures with ``runs/signoff.csv``, made
by run ``signoff_02``, and every one lies within 2%, so the layout rebuilds
from the committed files.
