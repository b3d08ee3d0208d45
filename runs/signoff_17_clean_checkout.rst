Clean-checkout sign-off of release 2.1
======================================

A clone of commit ``ed8da4c`` with an empty ``build/`` ran
``make signoff JOBS=8`` in 57 minutes with an empty environment (only
``PATH`` and an empty home set): synthesis of both parts (833 ps for the
mission's part, 943 ps for the compact part), the flow to routing, the Vt
recovery stage, the timing ECO, fill and GDS of each part, the views of
each, the whole sign-off of ``signoff/tqr.toml`` (943 ps),
``signoff/tqr_1200.toml`` (833 ps) and ``signoff/tqr_compact.toml``
(943 ps), then the own checks of both layouts and ``make views-match`` and
its bad input. It ended with exit code 0::

   SIGNOFF PASS tqr: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tqr_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tqr_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   compare_views: PASS outline, pins and pin order equal the reference
   views-match-bad: the bad input gave the expected miss
   make signoff: the three sign-off runs and the own checks passed
   real	57m10.624s

``JOBS=8`` on the command line sets the sign-off runs' job count; the
Makefile's default stays 4. Each run held the record of runs ``signoff_14``
to ``signoff_16`` (``record``, 24 of 24 each) and every committed view
(``rebuilt``, 6 of 6 for each mission configuration, 5 of 5 for the compact
part)::

   PASS  slack        36 of 36 items passed, 145 s
   PASS  ir           2 of 2 items passed, 624 s
   PASS  mutants      2 of 2 items passed, 821 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tqr_compact: 30 passed; not applicable: frozen, antenna, levels, faults

Both synthesized netlists and both final DEFs are byte for byte those of
the working tree that runs ``signoff_14`` to ``signoff_16`` judged, and
every view built in the clone equals its copy in ``views/``. The own checks
passed on both layouts: the four-state reset checks, the scan shift of all
24 chains, the SLVT share (4.17% and 4.12%), the clock tree at both corners
in both modes, the floorplan check and its 9 planted faults.
