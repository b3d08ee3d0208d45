Memory clock pins on buffers of their own
=========================================

The first whole sign-off left two clock misses on the layout of the first
netlist. The clock-pin slew at TT was 76.05 ps on 15 of 7,186 pins, over the
limit of 60 ps. The project's own clock tree check put the memories' clock
pins up to 32.8 ps from the flops' mean at the slow corner, over the plan's
30 ps.

Cause
-----

The final DEF was read at TT with its extracted parasitics, and each slow pin
was traced back to the root. All 15 pins hang on two leaf nets of the
ungated tree, and both of those nets also carry memory clock pins.

.. list-table::
   :header-rows: 1

   * - leaf net
     - driver
     - loads
     - slowest flop clock pin at TT
   * - ``clknet_leaf_92_core_clk``
     - BUFx8, SLVT
     - 12 flops, ``u_fwd_bank3`` and ``u_inv_bank3``
     - 76.0 ps (``u_network.fwd_bank_addr[23]``)
   * - ``clknet_leaf_55_core_clk``
     - BUFx4, SLVT
     - 3 flops and ``u_resid_mem``
     - 71.4 ps (``u_input.smp_ready``)

The 15 flops on these two nets are exactly the 15 pins over the limit. Leaf
fanout is not the cause, since the leaves without a memory drive up to 55
flops and stay under 54 ps at TT. The gated branches are among them, and
none of the slow pins lies behind a clock gate. The clock pin of each memory loads
25 fF in its Liberty view, as much as about 40 flop clock pins. The tree is
built with the memory clock pins taken off, so that it balances the
registers alone, and the post-tree script then connected each memory pin to
the nearest register leaf. That leaf had been sized for its flops only. Leaf
92 was nearest to two banks and took 50 fF, and leaf 55 is a BUFx4. The same
extra load made these memories the latest clock pins of the tree, which
accounts for the 32.8 ps.

Fix
---

The post-tree script in ``flow/post_cts.tcl`` now gives each memory clock
pin a buffer of its own (the last and largest entry of ``CTS_BUF_LIST``,
BUFx12 SLVT). The buffer is fed from the net that drives the nearest register
leaf buffer, so the memory sees as many buffer stages as the flops of that
leaf. It is placed at the memory's clock pin and legalized before the repair.
No flow setting changed. The comment in ``flow/cts.tcl`` now names the new
step.

Runs
----

The flow ran in a variant of its own from the synthesized netlist of the
first whole sign-off to GDS in 59 seconds. Placement gave the same database
as before. A second run from the same netlist with the final scripts gave
the same final DEF. After the tree and its repair the figures were read with
placement parasitics at SS, TT and FF. On the routed layout, the sign-off
command then ran the ``clocks``, ``slack``, ``electrical`` and ``placement``
checks, and the project's clock tree, floorplan and SLVT share checks ran as
well.

::

   clocks: slew/func/TT 46.309 ps (at most 60), u_passthru.first_data[186]$_DFF_P_/CLK; 0 of 7186 pins over
   clocks: port_skew/func/SS/core_clk 0.010129 ns (at most 0.04715), u_input.pred_port[79]$_DFF_P_/CLK
   clock_tree: core_clk 10 memory clock pins at 195.5 to 210.4 ps, -4.9 to +10.1 from the flops' mean, limit 30 ps
   clock_tree: core_clk 7912 tree pins, worst slew 54.0 ps at clkbuf_u_pred_mem_u_macro/A
   clock_tree: PASS every corner and mode

.. list-table::
   :header-rows: 1

   * - figure
     - memory pins on register leaves
     - memory pins on own buffers
   * - worst flop clock-pin slew at TT (sign-off)
     - 76.05 ps, 15 pins over 60 ps
     - 46.3 ps, none over
   * - memory clock pins from the flops' mean at SS
     - +6.6 to +32.8 ps
     - -4.9 to +10.1 ps
   * - core_clk skew over the flops at SS and FF
     - 38.8 ps, 24.2 ps
     - 21.8 ps, 17.3 ps
   * - farthest port register from the mean at SS (sign-off)
     - 26.8 ps
     - 10.1 ps
   * - worst setup slack (SS) and hold slack (FF), sign-off
     - +32.2 ps, +6.6 ps
     - +43.6 ps, +8.3 ps
   * - hold buffers after the tree and after global routing
     - 4,230 and 1,040
     - 3,727 and 916
   * - placed cells and cell area
     - 42,051 and 6,183 um2
     - 41,827 and 6,169 um2
   * - detailed routing violations
     - 0
     - 0

After the tree and repair, with placement parasitics, the flops' skew was
17.8 ps at SS, the memories lay between -1.5 and +9.6 ps of the flops' mean,
and the shortest core_clk period was 926 ps at SS. The worst slew at any
pin of the tree is now the input of the prediction memory's buffer, which
lies 25 um from the nearest register leaf (54.0 ps at SS and under 45 ps at
TT). The constraints set no clock-path slew limit, so the own check reports
that pin and does not judge it.

Not run
-------

No whole sign-off ran on this layout. Its DRC, LVS, drop, power, gate-level
simulation and equivalence checks are still to be judged. The timing
figures that touch the memories rest on their typical views with a 10%
derate, so they are estimates.
