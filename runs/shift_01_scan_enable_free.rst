Scan enable free in shift mode
==============================

The shift mode held ``scan_en`` at 1 by case analysis, so its tree to every
scan flop and clock-gate test pin, and the capture paths at the shift
clock, were timed in no mode. With the enable left free under the 40%
budget of the core inputs, the timing and crossing checks of the signed-off
8-lane layout (``signoff run --only timing,crossings``, run ``shift_free``)
failed setup in shift at 190 endpoints, the ``SE`` pins of the ``cfg_clk``
flops::

   setup/shift/SS  -3417 ps, scan_en to the SE pins of chain 0

The enable launches on ``core_clk`` with its 4,000 ps budget, and the
bound of 943 ps on every path between the two clocks, then in the file
that both modes source, applied in shift too. Both clocks run in phase from
the one shift clock there, so the bound belongs to the functional mode
alone. It moved into ``tqr_func.sdc``, the hold exception between the
clocks stayed in both modes with its reason (no chain crosses, and capture
pulses one clock at a time), and the enable is timed against ``cfg_clk``
as well in shift. The crossings check also needed a reset entry for the
shift mode in ``signoff/tqr.toml``.

Run ``shift_both`` (``--only timing,crossings``, 9.1 minutes) then passed
every item on the same layout::

   PASS  slack        36 of 36 items passed, 226 s
   PASS  exceptions   3 of 3 items passed, 545 s
   PASS  clocks       16 of 16 items passed, 545 s
   figures: setup_slack_ns=0.027198 hold_slack_ns=0.007255 exceptions=7

Every whole run since times the enable in shift; on the release layout
shift setup is +896 ps and hold +8.2 ps at FF (run ``signoff_05``).
