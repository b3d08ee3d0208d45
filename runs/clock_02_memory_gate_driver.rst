Run clock_02: a driver of its own for each memory clock gate
=============================================================

Each memory macro is clocked through a gate of its own, which the tree is
built without. ``flow/post_cts.tcl`` then hangs each gate at the level of
the register leaf buffers nearest to the macro's clock pin. Run ``clock_01``
found why release 1.2's memory pins reached +25.9 ps after the flops' mean:
the script connected each gate to the net that feeds the nearest leaf
buffers (the leaves' net), which the tree had sized without the gate's
clock pin (about 6 fF at SS). Three gates on one BUFx4 net slowed that
driver and the 54 flops below it. Release 2.0 met the 30 ps limit only
because its gates fell on other nets. The compact part packs the tree
closer, which makes such a net likelier, so release 2.1 fixes the script at
its cause.

Tries that were not kept
------------------------

The first try resized the leaves' driver for the load that the gates add.
On the mission's tree as the flow builds it now, this changed nothing,
because every driver that took a memory gate was already a BUFx12, the
largest buffer that the tree may use. The worst net there,
``clknet_leaf_22_core_clk``, took four gates, and its load rose from
38.7 fF to 72.3 fF. The tree step's log of that try was overwritten by
later builds, and these two figures are what was read from it.

The second try gave each gate its own buffer, fed from the net above the
leaves' net, but placed the buffer beside the gate. The wire from the
leaves' driver to the gate then hung on the net above, which the tree had
sized without it as well. This try was not kept either.

Fix
---

Each gate now gets a tree buffer of its own, ``clkbuf_memory_<wrapper>``
(for example ``clkbuf_memory_u_fwd_bank0``), on a new clock net
``clknet_memory_<wrapper>``. The buffer is placed beside the leaves' driver
and fed from the same net as that driver, so the memory sees as many
stages as the flops of the nearest leaf, and the leaves' net keeps exactly
the load that the tree sized it for. The net above gains one buffer input
per gate. After the gates are placed at their pins, the script estimates
the placement parasitics and gives each new buffer the smallest tree buffer
whose drive strength over its net's load is at least that of the leaves'
driver over the leaves' net. The tree step's log gives each choice::

   cts: u_fwd_bank0.u_macro clocked by u_fwd_bank0.u_clock_gate.u_cell from clknet_leaf_4_core_clk through clkbuf_memory_u_fwd_bank0, level of leaf clkbuf_leaf_40_core_clk 7.9 um away
   cts: clkbuf_memory_u_fwd_bank0 drives 10.7 fF as BUFx8_ASAP7_75t_SL
   cts: clkbuf_memory_u_resid_mem drives 15.6 fF as BUFx8_ASAP7_75t_SL

.. list-table:: Gate drivers chosen by the tree step (``4_1_cts.log``)
   :header-rows: 1

   * - memory
     - mission's part: load, buffer
     - compact part: load, buffer
   * - ``u_fwd_bank0``
     - 10.7 fF, BUFx8
     - 9.2 fF, BUFx4
   * - ``u_fwd_bank1``
     - 10.1 fF, BUFx4
     - 9.6 fF, BUFx8
   * - ``u_fwd_bank2``
     - 9.8 fF, BUFx4
     - 14.9 fF, BUFx8
   * - ``u_fwd_bank3``
     - 13.0 fF, BUFx8
     - 9.0 fF, BUFx4
   * - ``u_inv_bank0``
     - 9.9 fF, BUFx4
     - 9.0 fF, BUFx4
   * - ``u_inv_bank1``
     - 8.9 fF, BUFx4
     - 12.2 fF, BUFx4
   * - ``u_inv_bank2``
     - 11.2 fF, BUFx4
     - 13.2 fF, BUFx8
   * - ``u_inv_bank3``
     - 12.6 fF, BUFx8
     - 9.1 fF, BUFx4
   * - ``u_pred_mem``
     - 11.7 fF, BUFx8
     - 14.2 fF, BUFx8
   * - ``u_resid_mem``
     - 15.6 fF, BUFx8
     - 12.4 fF, BUFx4

All are SLVT cells, as is the rest of the tree. In the mission's layout six
of the ten buffers are fed from ``clknet_leaf_13_core_clk``.

Mission's part
--------------

The mission's layout was built again with the fix, from the same netlist
and settings, with the flow at 833 ps. Its outline, pins and pin order are
unchanged. The memory pin offsets are those of the own clock tree check
(``make clock-tree``) on the final layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - with the fix
   * - setup slack at SS, the flow's own extraction, 833 ps
     - +14.45 ps
     - +17.66 ps
   * - global route overflow
     - 30 tracks
     - 25 tracks
   * - detailed route violations
     - 0
     - 0
   * - memory pins from the flops' mean, SS
     - -5.9 to +5.5 ps
     - -24.2 to -2.5 ps
   * - memory pins from the flops' mean, FF
     - -4.5 to +3.2 ps
     - -15.3 to +4.1 ps

With the fix the flow also reads hold +9.03 ps at FF, and SLVT cells are
4.17% of the logic cells (2,481 of 59,527). The check's lines at SS::

   clock_tree: core_clk 9884 flops, insertion delay 173.8 to 224.0 ps, mean 202.1, skew 50.2 ps
   clock_tree: core_clk 10 memory clock pins at 177.9 to 199.5 ps, -24.2 to -2.5 from the flops' mean, limit 30 ps
   clock_tree: core_clk 913 port registers, the farthest 28.1 ps from the mean (u_input.desc_data[32]$_DFF_P_/CLK)

Every memory pin now arrives early. Each new buffer drives only 9 to
16 fF, which likely makes the memory branch faster than a leaf buffer with
its flops, but the branches were not broken down by stage. The earliest pin
is 5.8 ps inside the 30 ps limit, and in the compact part 2.6 ps (below). A weaker buffer was tried on the compact
part: every new buffer forced to BUFx2, the weakest of the kit's buffers
in use (``make compact-trial TRIAL_NAME=gatex2`` with the candidate list
set to BUFx2 by a setting of the script that was then taken out again).
It gave -28.6 to +4.3 ps at SS and -18.3 to -3.3 ps at FF, by the same
check on that trial's routed database and the flow's parasitics: the
spread widened and the earliest pin stayed early, so the buffer's strength
is not what makes the memory branches early, and the sizing rule stayed.
A load matched to the leaves' was not tried. The sign-off figures of the mission's layout at both clocks are
those of runs ``signoff_15`` (833 ps) and ``signoff_16`` (943 ps):
setup +22.0 ps and +132.0 ps, hold +8.8 ps and
+8.8 ps (release 2.0: +19.7 and +129.7 ps, hold +9.0 ps).

Compact part
------------

The compact layout was built with the fixed script from the start, so it
has no figure before the fix. Its flow reads setup +22.07 ps at SS and hold
+9.28 ps at FF at 943 ps (run ``compact_01``). The own clock tree check
(``make own-checks-compact``) on that layout gives these lines at SS::

   clock_tree: core_clk 9884 flops, insertion delay 174.9 to 224.2 ps, mean 206.3, skew 49.3 ps
   clock_tree: core_clk 10 memory clock pins at 178.9 to 199.4 ps, -27.4 to -6.9 from the flops' mean, limit 30 ps
   clock_tree: core_clk 913 port registers, the farthest 31.4 ps from the mean (u_input.orig_port[77]$_DFF_P_/CLK)

.. list-table::
   :header-rows: 1

   * - figure
     - mission's part
     - compact part
   * - memory pins from the flops' mean, SS
     - -24.2 to -2.5 ps
     - -27.4 to -6.9 ps
   * - memory pins from the flops' mean, FF
     - -15.3 to +4.1 ps
     - -16.5 to -4.0 ps
   * - flops' mean insertion delay, SS
     - 202.1 ps
     - 206.3 ps
   * - farthest port register from the mean, SS
     - 28.1 ps
     - 31.4 ps

The check passes in both modes at both corners, but the compact part's
earliest memory pin is only 2.6 ps inside the 30 ps limit. The port
register offset has no limit in this check, since the sign-off command
judges it.

Not checked
-----------

The tree step's log of the first try was not kept, so its figures are
quoted, not reproduced. The timing of each memory branch was not broken
down by stage as in run ``clock_01``. The placement parasitics that size the
new buffers are estimates, and the offsets above come from the final
layout's extracted parasitics. Every memory figure rests on the kit's
typical-only memory model and is an estimate.
