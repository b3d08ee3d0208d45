Run clock_01: memory clock pins of releases 1.2 and 2.0
=======================================================

Each memory wrapper clocks its macro through a gate of its own
(``u_<memory>.u_clock_gate.u_cell``). The tree is built without these gates.
``flow/post_cts.tcl`` then hangs each gate on the net that feeds the register
leaf buffer nearest to the macro's clock pin, swaps it to
``ICGx8DC_ASAP7_75t_SL`` and places it at the pin. In release 1.2's final
layout (the layout of run ``signoff_09``) the memory clock pins reached
+25.9 ps after the flops' mean at SS, against 7.5 ps in run ``power_02``
and the 30 ps limit of the clock tree check.

Cause
-----

Three gates hang on one weak net. The banks ``u_fwd_bank0``, ``u_fwd_bank1``
and ``u_fwd_bank2`` all found their nearest leaf under
``clknet_leaf_27_core_clk``, the fourth level of the tree, which a BUFx4
(``clkbuf_leaf_27_core_clk``) drives. The tree builder had sized that buffer
for five leaf buffers and one register gate, about 5.6 fF of pins. Each
ICGx8DC clock pin loads 5.9 fF at SS, so the three gates raised the pin load
to 23.3 fF and, with 9.0 fF of wire, the net to 32.2 fF. The buffer's delay
rose to 54.2 ps, where the other nets that take memory gates need 32 to 43 ps, and
the gates' clock pins saw 93 to 97 ps of slew, the worst of the whole tree.
The 54 flops below the same net arrive late as well (+27.7 ps), so the
whole branch is late, and ``u_fwd_bank2`` is the latest of the three
because it is the farthest gate, 37 um from the buffer and 33.7 um from its
leaf.

::

   cts: u_fwd_bank2.u_macro clocked by u_fwd_bank2.u_clock_gate.u_cell from clknet_leaf_27_core_clk, beside leaf clkbuf_leaf_65_core_clk 33.7 um away
   clock_tree: core_clk 10 memory clock pins at 201.8 to 233.8 ps, -6.1 to +25.9 from the flops' mean, limit 30 ps
   clock_tree: core_clk 11394 tree pins, worst slew 96.6 ps at u_fwd_bank2.u_clock_gate.u_cell/CLK

No later stage changed the branch. The tree step's database, written
after the post-tree script and its repair, and the final DEF hold the same
master for all 770 clock buffers and gates, so neither routing, the Vt
recovery nor the timing ECO resized or swapped a clock cell, and none of
these cells on a memory branch moved by more than 1 um. The gates sit 2.3 to 7.0 um from their pins
in both releases.

Two what-if timings on release 1.2's final layout confirm the load. With
placement parasitics, as at the tree step, the branch's flops sit +1.8 ps
from the mean without the three gates and +32.5 ps with them. With the
extracted parasitics, a larger driver in place of the BUFx4 brings the
branch back.

::

   what_if: placement estimate, as built       clkbuf_leaf_27_core_clk BUFx4_ASAP7_75t_SL delay 56.4 ps, slew 96.2 ps; u_fwd_bank0 +25.4 u_fwd_bank1 +27.6 u_fwd_bank2 +30.7; 54 flops below +32.5 ps
   what_if: placement estimate, gates off      clkbuf_leaf_27_core_clk BUFx4_ASAP7_75t_SL delay 35.9 ps, slew 31.8 ps; 54 flops below +1.8 ps
   what_if: extracted, driver BUFx12_ASAP7_75t_SL clkbuf_leaf_27_core_clk BUFx12_ASAP7_75t_SL delay 33.8 ps, slew 39.9 ps; u_fwd_bank0 -2.5 u_fwd_bank1 +1.3 u_fwd_bank2 +3.5; 54 flops below +1.6 ps

Release 2.0
-----------

The release 2.0 layout measured here is the first one built at 833 ps
with the quantizer queue and the dequantizer settings (commit
``ed7466d``). The final layout's figures are those of the clock tree check
in its sign-off run.

Release 2.0 runs the same tree and memory gate scripts and settings as
release 1.2. Its new netlist gives a new placement and tree, in which the
nearest leaves lie 5.6 to 21.0 um from the pins and no net takes more than
two memory gates. The three BUFx4 nets among them take two, one and one
gate, at 14 to 21 fF.
The latest pin is ``u_fwd_bank1`` at +5.5 ps, one of two gates on
``clknet_leaf_72_core_clk``, a BUFx4 at 20.5 fF. The same mechanism is at
work there on a smaller scale, since the 52 flops below that net move from
-6.4 to +12.6 ps with placement parasitics when the two gates are added.
Release 2.0 therefore meets the limit because of where its gates fell, and
the script still adds each gate's load to a net that was sized without it.

The memory pin offsets do not depend on the core period. The 2.0 layout
gives the same arrivals and the same flop mean at 833 and 943 ps, at both
corners.

.. list-table:: Memory clock pins against the flops' mean
   :header-rows: 1

   * - figure
     - release 1.2, 943 ps
     - release 2.0, 943 ps
     - release 2.0, 833 ps
   * - memory pins from the flops' mean, SS
     - -6.1 to +25.9 ps
     - -5.9 to +5.5 ps
     - -5.9 to +5.5 ps
   * - memory pins from the flops' mean, FF
     - -4.1 to +18.2 ps
     - -4.5 to +3.2 ps
     - -4.5 to +3.2 ps
   * - flops' mean insertion delay, SS and FF
     - 208.0 ps, 127.2 ps
     - 203.2 ps, 125.7 ps
     - 203.2 ps, 125.7 ps
   * - slowest driver above a memory gate, SS
     - 54.2 ps (BUFx4, three gates)
     - 44.4 ps (BUFx4, two gates)
     - 44.4 ps (BUFx4, two gates)
   * - worst slew at a memory gate's clock pin, SS
     - 96.6 ps
     - 62.3 ps
     - 62.3 ps

The tables below list every macro at SS, with FF alongside. All nets are at
the fourth level of the tree. The driver and wire column is the delay from
the driver's input to the gate's clock pin.

.. list-table:: Release 1.2
   :header-rows: 1

   * - macro
     - net (driver, memory gates)
     - driver + wire (ps)
     - gate (ps)
     - SS
     - FF
     - leaf beside
   * - ``u_fwd_bank0``
     - ``clknet_leaf_27`` (BUFx4, 3)
     - 54.2 + 3.0
     - 30.3
     - +19.7
     - +11.8
     - ``leaf_68``, 10.0 um
   * - ``u_fwd_bank1``
     - ``clknet_leaf_27`` (BUFx4, 3)
     - 54.2 + 6.7
     - 30.4
     - +23.6
     - +15.9
     - ``leaf_65``, 10.0 um
   * - ``u_fwd_bank2``
     - ``clknet_leaf_27`` (BUFx4, 3)
     - 54.2 + 8.9
     - 30.4
     - +25.9
     - +18.2
     - ``leaf_65``, 33.7 um
   * - ``u_fwd_bank3``
     - ``clknet_leaf_42`` (BUFx12, 3)
     - 36.7 + 16.4
     - 29.7
     - +6.7
     - +7.6
     - ``leaf_127``, 50.9 um
   * - ``u_inv_bank0``
     - ``clknet_leaf_30`` (BUFx8, 1)
     - 32.7 + 3.3
     - 26.7
     - -4.8
     - -0.8
     - ``leaf_80``, 6.6 um
   * - ``u_inv_bank1``
     - ``clknet_leaf_28`` (BUFx8, 1)
     - 32.0 + 2.9
     - 27.2
     - -5.9
     - -1.0
     - ``leaf_73``, 15.4 um
   * - ``u_inv_bank2``
     - ``clknet_leaf_52`` (BUFx8, 1)
     - 35.3 + 5.5
     - 28.1
     - -6.1
     - -2.2
     - ``leaf_130``, 33.2 um
   * - ``u_inv_bank3``
     - ``clknet_leaf_42`` (BUFx12, 3)
     - 36.7 + 15.4
     - 29.6
     - +5.6
     - +6.5
     - ``leaf_127``, 26.8 um
   * - ``u_pred_mem``
     - ``clknet_leaf_42`` (BUFx12, 3)
     - 36.7 + 5.6
     - 27.9
     - -4.3
     - -4.1
     - ``leaf_126``, 15.1 um
   * - ``u_resid_mem``
     - ``clknet_3_0__f`` (BUFx4, 1)
     - 42.8 + 4.1
     - 29.0
     - +11.6
     - +6.6
     - ``leaf_57``, 22.8 um

.. list-table:: Release 2.0
   :header-rows: 1

   * - macro
     - net (driver, memory gates)
     - driver + wire (ps)
     - gate (ps)
     - SS
     - FF
     - leaf beside
   * - ``u_fwd_bank0``
     - ``clknet_4_1__f`` (BUFx8, 2)
     - 36.7 + 4.1
     - 28.4
     - -0.8
     - -1.2
     - ``leaf_80``, 7.8 um
   * - ``u_fwd_bank1``
     - ``clknet_leaf_72`` (BUFx4, 2)
     - 44.4 + 3.8
     - 29.0
     - +5.5
     - +3.2
     - ``leaf_113``, 14.5 um
   * - ``u_fwd_bank2``
     - ``clknet_leaf_72`` (BUFx4, 2)
     - 44.4 + 2.8
     - 29.0
     - +4.5
     - +2.0
     - ``leaf_112``, 5.8 um
   * - ``u_fwd_bank3``
     - ``clknet_leaf_62`` (BUFx8, 2)
     - 35.7 + 2.4
     - 27.8
     - -5.9
     - -4.3
     - ``leaf_111``, 6.4 um
   * - ``u_inv_bank0``
     - ``clknet_leaf_53`` (BUFx8, 2)
     - 35.4 + 3.7
     - 27.5
     - +1.8
     - +2.2
     - ``leaf_97``, 5.6 um
   * - ``u_inv_bank1``
     - ``clknet_leaf_53`` (BUFx8, 2)
     - 35.4 + 4.7
     - 28.3
     - +2.1
     - +2.8
     - ``leaf_95``, 6.7 um
   * - ``u_inv_bank2``
     - ``clknet_4_4__f`` (BUFx4, 1)
     - 39.7 + 2.2
     - 28.1
     - -1.6
     - -1.7
     - ``leaf_115``, 10.2 um
   * - ``u_inv_bank3``
     - ``clknet_leaf_62`` (BUFx8, 2)
     - 35.7 + 2.6
     - 27.1
     - -4.9
     - -3.4
     - ``leaf_107``, 6.9 um
   * - ``u_pred_mem``
     - ``clknet_leaf_58`` (BUFx4, 1)
     - 39.3 + 2.7
     - 27.5
     - -4.7
     - -4.5
     - ``leaf_105``, 19.5 um
   * - ``u_resid_mem``
     - ``clknet_4_1__f`` (BUFx8, 2)
     - 36.7 + 6.1
     - 28.3
     - +1.4
     - +0.9
     - ``leaf_83``, 21.0 um

No fix was made. The branch would be held by sizing the driver of each net
that takes a memory gate for its new load after the gates are hung, or by
hanging no more than one gate on a net. The what-if above puts
``clknet_leaf_27`` at -2.5 to +3.5 ps with a BUFx12, but on release 2.0's
``clknet_leaf_72`` a BUFx8 already moves the two pins to -5.9 and -7.0 ps,
so the size has to be chosen from the timing of each net.

How it was measured
-------------------

The scripts are in ``runs/clock_01``: ``memory_clocks.tcl`` times each
memory branch, ``what_if.tcl`` resizes or removes cells in the session
only, ``net_report.tcl`` lists the nets' loads, and ``clock_cells.py``
compares the clock cells of two DEFs.

OpenROAD read each final DEF with its SPEF, the kit's LVT, RVT and SLVT
cells and the two memories at SS and at FF, and the functional constraints
with ``TQR_CORE_PERIOD`` at 943 ps for release 1.2 and at 833 and 943 ps for
release 2.0, with the clocks propagated and ``scan_en`` left free as the
clock tree check does. Each pin's arrival is taken midway between its early
and late arrival, and the offsets reproduce the check's figures for both
layouts. The leaf beside each gate comes from the tree step's log. The tree
step's databases were exported as DEF by the router and compared with the
final DEFs by cell master and place.

Not checked
-----------

The run ``power_02`` layout is no longer at hand, so which nets its gates
hung on, and why it reached only 7.5 ps, was not traced. The what-if
figures are analysis only: no driver was resized in a layout and the flow
was not run, so their effect on hold, routing and the other branches is
unknown. No database was kept between the tree builder and the repair in the
same step, so that repair's effect on ``clkbuf_leaf_27_core_clk`` was not
seen directly. The placement-parasitic what-if stands in for the tree
builder's own view, and it balances the branch with the BUFx4 once the
gates are off. The shift mode
was not timed here. Every memory figure rests on the kit's typical-only
memory model with a 10% derate and is an estimate.
