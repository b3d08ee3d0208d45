Release sign-off of release 2.1
===============================

In the clean checkout that run ``signoff_17`` built (commit ``ed8da4c``,
brought forward to ``148900f``, whose later commits change documents and
records only, so that no build input changed), the release bars were
applied to the built layouts with an empty environment, one run after
another, each into its own folder::

   signoff run signoff/tqr_compact.toml -j 8 --release --out build/signoff/release_tqr_compact
   signoff run signoff/tqr_1200.toml -j 8 --release --out build/signoff/release_tqr_1200
   signoff run signoff/tqr.toml -j 8 --release --out build/signoff/release_tqr

All three gave ``SIGNOFF PASS`` with nothing open, each held the record of
runs ``signoff_14`` to ``signoff_16`` and every committed view, and each
took about 14 minutes::

   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tqr_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tqr_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tqr: 30 passed; not applicable: frozen, antenna, levels, faults
