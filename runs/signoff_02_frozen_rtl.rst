Whole sign-off of the frozen RTL
================================

After the lint clean-up (RTL freeze, commit ``00a836b``) and the memory clock
buffers of the layout scripts, ``make gds`` rebuilt synthesis and the flow to
GDS in 100 seconds on 4 threads, and ``signoff run signoff/tqr.toml -j 8
--record`` judged the result in 10.6 minutes. ``make own-checks`` then ran the
project's own checks on the same layout in 2.9 minutes.

The result is ``SIGNOFF PASS``, with nothing pending, and every own check
passed. The figures went to ``runs/signoff.csv``.

::

   SIGNOFF PASS tqr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS pass 0.027198 ns, u_inv_engine.g_lane[6].u_lane.coefficient_q[2] to ...product_q[21]
   hold/func/FF pass 0.007255 ns, scan_in[15] to u_recon.rec_tag[5]/SI
   slew/func/TT pass 36.836 ps (at most 60), u_passthru.first_data[95]/CLK; 0 of 7186 pins over
   drop/VDD pass 1.3196 % (at most 3), 9.24 mV at u_inv_bank2.u_macro
   drop/VSS pass 1.536 % (at most 3), 10.8 mV at u_pred_mem.u_macro
   vt_share: PASS SLVT share 9.06% is within 32.0%
   scan_shift: PASS every chain shifts its pattern with its length and inversion
   clock_tree: core_clk 10 memory clock pins at 199.5 to 212.0 ps, +3.1 to +15.5 from the flops' mean, limit 30 ps

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run (signoff_01)
     - this run
   * - setup slack at SS
     - +32.2 ps
     - +27.2 ps
   * - hold slack at FF
     - +6.6 ps
     - +7.3 ps
   * - clock-pin slew at TT
     - 76.05 ps, 15 pins over 60 ps
     - 36.8 ps
   * - memory clock pins from the flops' mean at SS
     - 32.8 ps
     - 15.5 ps
   * - placed cells
     - 42,051
     - 42,043
   * - static drop, VDD and VSS
     - 1.32%, 1.51%
     - 1.32%, 1.54%

The setup slack moved from +44 ps on the layout of the clock-tree run to
+27 ps here, because the netlist of the frozen RTL differs a little, and the
worst path is again a lane's 16 x 7 multiply in the inverse engine. The
memories have a typical timing view only, so every figure that rests on them
(their paths, their power and the drop) is an estimate. Antennas are not
judged, because the kit has no antenna rules.

Placed timing of the same netlist, from the CI flow's placed DEF in OpenROAD
with the functional constraints, SS libraries, ideal clocks and placement
parasitics::

   worst slack max 4.16
   worst slack min 11.39
   tns max 0.00
