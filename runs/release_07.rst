Release sign-off of release 2.3
===============================

In the clean checkout of commit ``5408028`` that run ``signoff_22`` built,
the release bars were applied to the built layouts with an empty
environment, one run after another, each into its own folder::

   signoff run signoff/tqr_compact.toml -j 8 --release --out build/signoff/release_tqr_compact
   signoff run signoff/tqr_1200.toml -j 8 --release --out build/signoff/release_tqr_1200
   signoff run signoff/tqr.toml -j 8 --release --out build/signoff/release_tqr

The compact part's run started once ``make signoff`` had finished its
three sign-off runs, beside its own checks and row checks. All three gave
``SIGNOFF PASS`` with nothing open, and each held the record of runs
``signoff_19`` to ``signoff_21`` and every committed view. They took about
20 minutes each::

   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tqr_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tqr_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tqr: 30 passed; not applicable: frozen, antenna, levels, faults

The release runs judge the sign-off's own checks only. The row checks are
the project's own and ran in ``make signoff`` (run ``signoff_22``), and the
drop at the four bump phases in run ``ir_03``.
