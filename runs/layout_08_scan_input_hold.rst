Hold at the scan inputs
=======================

Run ``signoff_04`` passed with a worst hold slack of +0.9 ps at FF, on the
input port ``scan_in[20]``. Every register-to-register path lay at +8 ps or
more, the flow's own margin of 10 ps less the difference between its timing
and the sign-off's. Only the scan inputs lay below::

   Startpoint: scan_in[20] (input port clocked by core_clk)
   Endpoint: u_recon.g_prefetch[2].entry_data[35]$_DFF_P_
                       0.1206 ^ u_recon.g_prefetch[3].entry_data[33]$_DFF_P_/CLK
                       0.1532   data arrival time
                       0.1373 ^ u_recon.g_prefetch[2].entry_data[35]$_DFF_P_/CLK
                       0.0009   slack (MET)

The port budget counts from the register whose clock arrival lies nearest
the mean, here at 120.6 ps at FF. A chain's first flop can be any flop, and
this one sits behind a clock gate and a buffer that drives 40 flops, 16.7 ps
later. A session of the flow's own timing on the final database, with both
corners loaded as the flow has them, gave +0.74 ps on the same path, so the
flow saw it but its hold repair at a margin of 10 ps did not lengthen it.

Two attempts did not hold:

- The flow's hold margin raised from 10 to 20 ps (same netlist, in the copy
  of run ``synth_02``) left the path at +0.6 ps.
- A buffer in front of each chain's first flop, added by the scan stitching,
  was first removed by the placer's buffer removal. Kept from it, it gave
  +1.8 ps, on another scan input whose first flop is clocked 28 ps after the
  reference register.

The third attempt times the scan inputs' hold 20 ps harder in the flow's
own runs than at sign-off (``constraints/tqr_func.sdc``, under
``SCAN_EN_FREE``, which only the flow sets). Sign-off reads the same file
without that setting, so its budgets are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - before (``signoff_04``)
     - after (slack check on the rebuilt layout)
   * - hold at FF, worst path
     - +0.9 ps, ``scan_in[20]``
     - +8.2 ps, register to register in ``u_input``
   * - setup at SS
     - +25.7 ps
     - +29.4 ps
   * - global-route overflow
     - 224
     - 206

The whole sign-off of the rebuilt layout is run ``signoff_05``.
