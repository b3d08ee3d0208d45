Whole sign-off after the scan-input hold fix
============================================

The layout rebuilt with the scan inputs' flow hold budget (run
``layout_08``, commit ``f351abd`` of the constraints) went through a whole
sign-off run with ``--record`` at 4 jobs (33 minutes, with CI running
beside it) and gave ``SIGNOFF PASS``. ``make own-checks`` passed on the same
layout.

::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed, 1001 s
   PASS  drc          3 of 3 items passed, 1279 s
   PASS  mutants      2 of 2 items passed, 1382 s
   figures: bench_fwd_cycles_16x16=928 bench_latency_4x4=83 synth_cells=46084 cell_area_um2=8478.2 power_mw=74.412 setup_slack_ns=0.029411 hold_slack_ns=0.008246
   SIGNOFF PASS tqr: 29 passed; not applicable: frozen, antenna, levels, faults, record
   vt_share: PASS SLVT share 13.42% is within 32.0%
   clock_tree: PASS every corner and mode
   scan_shift: PASS every chain shifts its pattern with its length and inversion

Against run ``signoff_04``, setup at SS rose from +25.7 to +29.4 ps and
hold at FF from +0.9 to +8.2 ps. The drop stayed at 1.34% on VDD and 1.56%
on VSS, the workload power at 74.4 mW, and the mutation check now catches
30 of 30 and 18 of 20, with the workload run's per-spacing check. The
placed design has 55,655 cells. ``core_clk`` reaches its flops at
211.5 ps mean with 20.3 ps of skew at SS, and 128.4 ps with 14.8 ps at FF.
