Vt recovery and timing ECO after routing
========================================

``make gds`` ran the flow to detailed routing, then the Vt recovery stage
(``flow/recover.tcl``, database ``5_4_recover``) and the timing ECO
(``flow/eco.tcl``, database ``5_5_eco``), and handed the ECO's database to
the fill, final report and GDS merge. The netlist is the synthesized one of
the memory clock gates. The memory clock hookup of the tree scripts, which is
being reworked, stopped at the gated memory clocks, so this run used a local
copy of the post-tree script in which each gate drives its macro's clock pin
directly. That copy is not part of the repository.

The recovery stage swapped 4,659 of the 6,909 SLVT data cells to LVT in 29
rounds, in 64 s. The 558 SLVT clock buffers were kept. The other 2,250 cells
lay within 3 ps of the setup floor or broke it when tried::

   recover: setup floor 22.00 ps, hold floor 0.37 ps
   recover: 4659 cells swapped to LVT, 2250 kept SLVT by the bounds
   recover: after setup 22.01 ps at slow, hold 0.37 ps at fast, setup TNS 0.00 ps
   eco: after setup 21.66 ps at slow, hold 12.27 ps at fast, hold TNS 0.00 ps

The ECO found 35 endpoints under the 10 ps hold margin, inserted 1,350 hold
buffers, resized 1,061 cells and routed 4,425 nets again, with no router
violations left, in 13 s.

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - after recovery
     - after ECO (final)
   * - flow setup at SS
     - +22.00 ps
     - +22.01 ps
     - +21.66 ps
   * - flow hold at FF
     - +0.37 ps
     - +0.37 ps
     - +12.27 ps
   * - sign-off setup at SS
     - +27.8 ps
     - not run
     - +25.8 ps
   * - sign-off hold at FF
     - +7.9 ps
     - not run
     - +11.6 ps
   * - SLVT share
     - 12.49 %
     - 4.70 %
     - 4.59 %
   * - logic leakage at TT
     - 132 uW
     - 98 uW
     - 97 uW
   * - total power at TT, default activity
     - 225 mW
     - 222 mW
     - 222 mW

Leakage and power come from ``make power-stages`` (typical cells, extracted
parasitics, the tool's default activity of 0.1, not the workload), so only
the leakage is comparable with the release figures. The sign-off run on the
final layout passed slack, electrical and routing.

Downsizing was not kept. Tried in a session on ``5_4_recover`` with the same
bounds, it resized 6,118 cells, lowered leakage at SS by 30 uW and left the
total power at SS unchanged (196 mW), because the weaker cells' internal power
rose by about as much as the switching power fell. It would have moved the
pins of every resized cell, so their nets would have needed routing again.
``repair_timing -recover_power 100`` changed no cell and removed the wires of
189 nets, so it was left out too.
