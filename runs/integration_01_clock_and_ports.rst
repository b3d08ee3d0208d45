Run integration_01: clock insertion delay and port timing of release 2.0
========================================================================

The integration notes still gave release 1.0's clock insertion delay (run
``signoff_05``) and port budgets at 943 ps only. This run measured both on
release 2.0's final layout at the mission's 943 ps and the grade's 833 ps,
and the notes now give its figures. The final DEF
(``build/flow/results/asap7/tqr/base/6_final.def``, sha256 ``93f76202...``)
is the input of the sign-off slack run at 833 ps whose parasitics
(``build/signoff/main833/parasitics/SS.spef`` and ``FF.spef``, which are the
same file) every session read. No sign-off run, flow or ``make views`` was
started for it.

Method
------

Each session is one OpenROAD process on one thread with the kit's LEFs
(``KIT_LEFS``), the libraries of one corner (``SLOW_CELL_LIBS`` or
``FAST_CELL_LIBS`` with ``MEMORY_LIBS``), the final DEF, the parasitics and
``constraints/tqr_func.sdc`` at ``TQR_CORE_PERIOD``:

* ports, at SS and FF and at 943 and 833 ps: every signal port's worst
  setup and hold slack (``slack_max`` and ``slack_min`` of the port), with
  the constraints' BUFx4 on every input and 10 fF on every output, and each
  register's clock latency midway between early and late arrival;
* insertion, at SS and FF: the same latencies with each clock pin driven by
  an ideal source at the slew that the BUFx4 gave in the ports session,
  since a driving cell can't be taken back once set and is kept off the
  clock pins while the constraints are read;
* shift, at SS and FF: the ports again under ``constraints/tqr_shift.sdc``,
  which is the one mode in which ``scan_en`` is not held at 0.

The block's use of a group is the block's side of its budget less the
group's worst setup slack. The own clock tree check ran as ``checks.mk``
runs it, at both periods, into folders of this run. The lane count was read
from the instance names of the final netlist (``g_lane[0]`` to
``g_lane[8]`` in ``u_fwd_engine`` and ``u_inv_engine``), and the clock pin
capacitance from ``build/views/figures.txt``, whose views were written from
the same layout (``6_final.spef`` of the views equals the flow's).

::

   make -j 2 port-timing PORT_PARASITICS=build/signoff/main833/parasitics
   TQR_CORE_PERIOD=943 python3 signoff/checks/clock_tree.py build/flow/results/asap7/tqr/base/6_final.def \
       build/signoff/main833/parasitics/SS.spef --jobs 2 --out build/checks/clock_tree_943  # and 833

``make port-timing`` runs ``flow/port_timing.tcl`` once for each step,
corner and period, and ``flow/port_tables.py`` makes the tables. The
sign-off run ``signoff_11`` on the same layout writes the same parasitics to
``build/signoff/tqr_1200/parasitics``, the target's default.

Report lines
------------

::

   port_timing: core_clk 9884 flops, 10 memories, 0 gates, 0 without an edge
   port_timing: cfg_clk 209 flops, 0 memories, 0 gates, 0 without an edge
   port_timing: 994 ports timed under constraints/tqr_func.sdc
   clock_tree: core_clk 9884 flops, insertion delay 173.7 to 223.4 ps, mean 201.5, skew 49.7 ps
   clock_tree: core_clk 10 memory clock pins at 188.7 to 210.9 ps, -12.8 to +9.4 from the flops' mean, limit 30 ps
   clock_tree: core_clk 913 port registers, the farthest 27.8 ps from the mean (u_input.desc_data[32]$_DFF_P_/CLK)
   clock_tree: cfg_clk 209 flops, insertion delay 89.6 to 92.3 ps, mean 91.2, skew 2.7 ps
   clock_tree: PASS every corner and mode
   outputs coef_*   833 SS bits  75 timed  75 budget 515.0 side 318.0 use 245.0 setup  73.0 coef_error    hold  99.0 coef_data[53]
   inputs pt_in_*   833 SS bits 257 timed 257 budget 470.0 side 363.0 use 261.6 setup 101.4 pt_in_valid   hold  51.3 pt_in_data[90]
   inputs cfg_*     943 FF bits  42 timed  26 budget 1600.0 side 2400.0 use 87.9 setup 2312.1 cfg_write hold 10.4 cfg_wdata[7]

The clock tree check gave the same lines at 943 and 833 ps, and the ports
sessions of the two periods gave the same latencies. The ports sessions
took the same reference registers and mean arrivals as the sign-off slack
run at 833 ps (``core_clk`` 201.506 ps at SS and 125.237 ps at FF), and the
same port slacks where that run reports one (``pt_in_valid`` +101.354 ps
and ``coef_error`` +72.955 ps at SS, ``cfg_rdata[27]`` hold +47.11 ps at
FF).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, ideal source at the BUFx4's slew
     - release 1.0 (``signoff_05``)
     - release 2.0 (``integration_01``)
   * - ``core_clk`` pin slew, SS and FF
     - 37 ps, 19 ps
     - 33 ps, 17 ps
   * - ``core_clk`` flops at SS (least, mean, largest)
     - 188.0, 199.0, 208.3 ps
     - 162.9, 190.6, 212.6 ps
   * - ``core_clk`` flops at FF
     - 114.7, 122.8, 129.4 ps
     - 102.8, 120.0, 140.1 ps
   * - ``core_clk`` memories, SS and FF
     - 195.9 to 203.6 ps, 121.3 to 127.6 ps
     - 177.9 to 200.0 ps, 110.9 to 132.8 ps
   * - ``cfg_clk`` pin slew, SS and FF
     - 35 ps, 19 ps
     - 44 ps, 23 ps
   * - ``cfg_clk`` flops at SS
     - 60.0, 63.7, 71.7 ps
     - 75.1, 76.7, 77.8 ps
   * - ``cfg_clk`` flops at FF
     - 36.9, 39.6, 44.9 ps
     - 46.3, 48.9, 50.7 ps
   * - clock pin capacitance, ``core_clk`` and ``cfg_clk`` at SS
     - 9.09 fF, 8.56 fF
     - 7.50 fF, 11.49 fF
   * - port registers' farthest offset from the mean at SS
     - 9.9 ps (sign-off)
     - 27.8 ps (own clock tree check)

The ``core_clk`` spread grew from 20.3 to 49.7 ps. Of the 400 earliest
flops, 301 are the pass-through's first stage (256) and the descriptor
input registers (45), which release 1.2 began to clock one tree level
early. The ``cfg_clk`` mean rose by 13.0 ps with a pin that loads 2.9 fF
more. This run did not trace that change.

Two extra sessions at SS explain why the Liberty views' means are shorter
(``core_clk`` 183.9 ps, ``cfg_clk`` 67.6 ps in ``figures.txt``). With a
zero-slew source the means fall to 182.9 and 67.2 ps, and with the flow's
own parasitics in place of sign-off's they move by +1.0 and +0.4 ps.

The port budgets themselves did not change. The worst port slacks at SS
are +73.0 ps (``coef_error``) at 833 ps and +171.2 ps (``scan_out[6]``) at
943 ps, and the least hold slack is +10.4 ps at FF (``cfg_wdata[7]``). The
integration notes carry the table by group.

Not checked
-----------

* The typical corner was not timed, and the insertion delay was measured at
  943 ps only (the ports sessions showed the same latencies at 833 ps).
* The memories' figures rest on the kit's typical-only memory view and are
  estimates.
* The sessions read the kit's sequential libraries as the Makefile lists
  them. Sign-off reads its own copies, which leave out the ``when``
  condition of the clock gates' arcs. The two agree to 0.003 ps on the
  ``cfg_clk`` mean and exactly on every figure compared above.
* Sign-off's own port skew figure of release 2.0 was not read, since the
  slack run does not make it. The figure above is the own clock tree
  check's.
* ``cfg_addr[1:0]``, ``cfg_wdata[15:9]`` and ``cfg_wdata[31:25]`` have no
  timed path at any corner or period.
* With the case analysis on ``scan_en`` lifted under the functional
  constraints at 943 ps, as the flow's own runs time it at 833 ps,
  ``scan_en`` misses the fixed 833 ps crossing bound to
  ``u_regs.u_unit_sync.g_bit[4].u_second/SE`` by 9.3 ps at SS, because its
  budget grows to 377.2 ps while the bound stays. The same path has
  +34.7 ps at 833 ps.
  Functional operation holds ``scan_en`` at 0, and in the scan shift mode
  it has +5,516.2 ps, so no sign-off mode sees the miss.
