Error-flag ECO of release 1.1
=============================

``make eco-layout`` planned the change of register file revision 2
(``eco/rtl.patch``) and applied it to a copy of the final database of
release 1.0 (run ``signoff_06``, commit ``d47e13d``). The plan, the router
script and the flow's final report and GDS merge each took under a minute
on 4 threads. Sign-off checks of the result are in run ``signoff_07``.

The plan found 20 changed inputs, all in ``u_regs``: ``cfg_rdata[2:0]``
(the ``ID`` value and the flag's read), the 16 clear-point flops, which now
hold the clear value without reset, and the enable of their clock gate. It
copied 116 gates from the resynthesized netlist, reused 49 routed nets of
equal value, and added 31 registers: 22 on ``cfg_clk`` (clear request,
waiting clear and its 16-bit count, and two synchronizers of two flops) and
9 on ``core_clk`` (the request's synchronizer, the acknowledge, the flag and
the 5-bit hold-off). Random simulation found no changed input outside the
two register-file modules.

::

   eco: 20 endpoints changed, 31 registers added, 0 removed
   eco: 116 gates copied, 49 routed nets reused
   eco: estimate 147 cells added, 57 removed, 147 new nets, 145 routed nets touched or removed, and at most 64 clock, scan enable and scan chain nets
   eco: 51 dead cells removed
   eco: 22 new cfg_clk registers ahead of u_regs.clear_point\[6\]$_SDFF_PP0_ in chain 0
   eco: 9 new core_clk registers ahead of u_network.u_column_issue.g_strided.g_carry.g_carry_late\[23\].entry_data\[15\]$_DFF_P_ in chain 6
   eco: 253 nets rerouted
   [INFO GRT-0009] rerouting 253 nets.
   Total          1845161          3490            0.19%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 58.
   [INFO DRT-0199]   Number of violations = 0.

The incremental global route of the 253 nets whose pins changed ended
with no overflow on any layer, against 206 tracks of the full global route
of release 1.0 at the pass-through pin entries. Detailed routing started
from 58 violations around the new wires and ended with none. The 51
removed gates are the reset gating of the clear point, the comparator of
revision 1 and parts of the read selection of ``cfg_rdata[2:0]``. No cell
of release 1.0 moved or changed size.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (sign-off's ``frozen`` check)
     - estimate
     - target
     - result
   * - cells added
     - 147
     - 160
     - 147
   * - cells removed
     - 57
     - 65
     - 51
   * - cells resized, cells moved
     - 0, 0
     - 0, 0
     - 0, 0
   * - nets rerouted
     - at most 356
     - 375
     - 322

Sign-off counts 322 rerouted nets: 253 whose pins changed, 18 that the
router moved beside the new wires (two of them clock nets of
``cfg_clk``), and the 51 nets of the removed gates. The first trial of the
stage inserted each new register into the chains on its own and counted
329, which missed a first target of 300 taken from a count of the changed
pins alone. The estimate was then made by the plan, and the stage inserts
each clock's new registers as one run.

Timing before and after, from sign-off (release 1.0 from run
``release_01``, release 1.1 from run ``signoff_07``):

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - check
     - release 1.0
     - release 1.1
   * - setup, functional, SS
     - +29.4 ps, kernel lookup path
     - +29.4 ps, the same path
   * - setup, functional, FF
     - +335.9 ps, ``pt_in_data[62]``
     - +336.2 ps, the same path
   * - hold, functional, SS
     - +27.4 ps, a scan link in ``u_network``
     - +23.9 ps, a scan link in ``u_regs.u_error_sync``
   * - hold, functional and shift, FF
     - +8.2 ps, ``u_input`` prediction queue
     - +3.5 ps, the scan link from ``error_pending`` to
       ``clear_holdoff[2]``
   * - setup, shift, SS
     - +895.7 ps
     - +896.1 ps

The thinnest hold is on the scan input of a new flop, fed by the new flop
ahead of it in chain 6, which hangs on another clock leaf. The stage
repairs no hold, since the router's hold repair would also work on the
paths of release 1.0 that lie between the sign-off limit and the flow's
10 ps margin. The router script's own timing of the start, with the
parasitics of release 1.0, read +23.9 ps setup at SS and +5.6 ps hold at FF.

The layout picture of release 1.1 was drawn from the final DEF and differs
from the picture of release 1.0 in 0.14% of its bytes, which cannot be seen
at its size, so the README keeps one picture.
