Hand-off views of release 1.1
=============================

``make views`` wrote the views of release 1.1 into ``build/eco/views/`` from
the final database of the ECO (run ``eco_02``), each timing model in a
session of its own with only its corner's libraries, as for release 1.0
(run ``views_01``). ``flow/view_figures.py`` read them back and ended with
``view_figures: PASS the views agree with each other and with the planned
edges``. ``make release-views`` copied them into ``views/1.1/``, and the
sign-off of release 1.1 (run ``signoff_07``) held the copies equal to the
rebuilt files (``rebuilt``, 5 of 5).

Against the views of release 1.0, after the header line:

* ``tqr.lef`` and ``tqr_pin_order.csv`` are equal, so the outline, the 1,000
  pins, their edges, layers and order, and the obstructions are unchanged.
* ``tqr.sdc`` differs only in the register that the port budgets of the
  register port take as their clock reference, because the ECO added
  registers on ``cfg_clk``.
* The timing models differ in the clock pins' and arcs' figures below.
  Every arc keeps within its port budget at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - release 1.0
   * - ``cfg_clk`` pin capacitance, SS and FF
     - 8.767, 9.594 fF
     - 8.560, 9.386 fF
   * - ``cfg_clk`` tree, mean arrival at SS
     - 57.0 ps
     - 55.5 ps
   * - ``cfg_clk`` shortest period at SS
     - 917.7 ps
     - 1,009.6 ps
   * - ``core_clk`` pin capacitance and mean arrival at SS
     - 9.088 fF, 191.1 ps
     - unchanged
   * - register port inputs, worst setup and hold at SS
     - 36.8 ps (``cfg_req``), 12.2 ps (``cfg_wdata[7]``)
     - 41.1 ps (``cfg_wdata[23]``), 9.8 ps (``cfg_wdata[3]``)
   * - register port outputs, late and early at SS
     - 189.7 ps, 163.2 ps
     - 190.3 ps, 163.1 ps
   * - longest clock-to-output, SS and FF
     - 500.2 ps, 285.7 ps
     - 500.2 ps, 285.7 ps

The shortest ``cfg_clk`` period that the model gives fell because the new
logic of the register file has longer paths than the comparator it
replaced. It stays far below the 4 ns of the specification.
