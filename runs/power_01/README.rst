Power of release 1.1 at the workload
====================================

Sign-off measured the power of release 1.1 (commit ``99c4f0f``, the ECO
layout of run ``signoff_07``) at the workload ``test=workload``, at the
typical corner, with ``signoff run signoff/tqr_eco1.toml --only power``
(5 minutes on 4 threads). ``flow/power_breakdown.py`` then split it by unit,
clock gate, memory and clock tree from sign-off's instance table and
activity, the final netlist and the final DEF, and wrote
``breakdown.txt`` here.

::

   figures: power_mw=74.438 internal_power_mw=38.758 switching_power_mw=6.2344 leakage_power_mw=1.4456
            clock_power_mw=3.5555 sequential_power_mw=6.7075 combinational_power_mw=6.308 macro_power_mw=57.867
   note: the power of fakeram7_128x64, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything,
         so power and IR drop are estimates

.. list-table:: Power groups (mW)
   :header-rows: 1

   * - figure
     - release 1.1
   * - ``power_mw``
     - 74.438
   * - internal, switching, leakage
     - 38.758, 6.234, 1.446
   * - clock, sequential, combinational
     - 3.556, 6.708, 6.308
   * - macro
     - 57.867 (28.0 from the specification's figures, 29.867 from the kit's model)
   * - logic (``power_mw`` less ``macro_power_mw``)
     - 16.571
   * - logic leakage (leakage less the macros' 1.289)
     - 0.157

The macro figure is the specification's 28 mW for the ten macros, which
does not change with activity, plus the kit's model, which charges each
macro 2.85 mW of internal power for the clock edges alone, whether ``ce`` is
asserted or not, and 0.129 mW of leakage. ``ce`` is asserted in 11.4 to
39.0% of core cycles (1.63 macro-cycles a cycle in all), so 84% of the
model's 28.5 mW is spent in cycles that access nothing.

By unit, the engines draw 3.8 and 3.4 mW, the clock tree 3.5 mW, the
network 2.5 mW and the sequencer 0.85 mW. Cells that synthesis named after
no register are counted in the unit of the registers that they drive.

Of the 10,040 flops, 7,983 are behind one of the 153 clock gates and 2,057
behind none. The flops behind no gate change in few of their clock cycles:

::

   u_network   core_clk   964 flops   change in  2.9% of cycles   1.305 mW
   u_seq       core_clk   646 flops              0.0%             0.843 mW
   u_recon     core_clk   154 flops              1.4%             0.205 mW
   u_regs_core core_clk    77 flops              0.0%             0.102 mW

Ten gates are enabled in 91.4% of core cycles while their flops change in
9 to 43% of them: the engines' ROM, product and accumulate gates, the
dequantizer's product and output gates and the network's two operand
gates, 3.2 mW of flop power in all.

The core clock tree has 621 buffers, at most 6 levels from the port to a
sink, and 18.5 mm of routed clock wire on 795 nets. Its buffers and the
gates draw all of ``clock_power_mw`` (3.56 mW), 21.5% of the logic power.

Not measured here: glitch power, since the activity comes from a
simulation without cell delays (sign-off's note), and the memories'
internal behaviour beyond the kit's model.
