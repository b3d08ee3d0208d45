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

The bank read, operand select and lane paths that the wider operand
selection could lengthen were read from the same layout at SS with the
sign-off's parasitics, in a session of their own (worst setup slack of
each group of endpoints):

.. list-table::
   :header-rows: 1

   * - paths
     - worst slack at SS
     - worst path
   * - bank read to the forward operand register
     - +364.6 ps
     - ``u_fwd_bank0`` to ``u_network.fwd_op_data[30]``
   * - bank read to the dequantizer's operands
     - +303.0 ps
     - ``u_inv_bank0`` to ``u_network.dequant_in_level[0]``
   * - slot selection into a lane's operand register
     - +265.5 ps
     - ``u_network.fwd_op_offset[1]`` to a forward lane's ``operand_q``
   * - kernel lookup
     - +29.4 ps
     - ``u_dequant.out_side[18]`` to an inverse lane's ``coefficient_q``
   * - accumulate
     - +35.4 ps
     - an inverse lane's ``load_q`` to its ``accumulator_q``
   * - multiply
     - +36.8 ps
     - an inverse lane's ``coefficient_q`` to its ``product_q``

The bank read keeps a wide margin: after the memory's output only the
field selection and the choice of fresh word, hold register or carry store
stand before the operand register, and each lane takes its slot in its own
first stage. The inverse lanes' kernel lookup, whose DST-VII entries
at 9 lanes are formed from their phase, sets the clock.
