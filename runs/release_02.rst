Release sign-off of release 1.1
===============================

In the clean clone of commit ``99c4f0f`` that run ``signoff_08`` had built,
``signoff run signoff/tqr_eco1.toml -j 4 --release`` judged the ECO layout
of release 1.1 against the release bars in 25 minutes. Nothing was open,
and the verdict was ``SIGNOFF PASS``.

::

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  bench        16 of 16 items passed, 826 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tqr_eco1: 31 passed; not applicable: antenna, levels, faults

Its figures equal those of ``signoff_08``: setup slack +29.4 ps at SS, hold
slack +3.5 ps at FF, 46,541 synthesized cells, 8,495.4 um2 of cells, 74.44
mW at TT, the 16 x 16 forward side in 928 cycles, the 4 x 4 latency 83
cycles and a clear delay of 5 ``cfg_clk`` cycles. Release 1.0 was signed
off with ``--release`` in run ``release_01``.
