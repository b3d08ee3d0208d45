Run grt_03: delay cells for hold, and the first stage two levels early
======================================================================

Two trials on the cause that run ``grt_01`` found, the three or four hold
buffers that each ``pt_in_data`` bit needs between its pin and its first
stage, each as a full flow on the netlist of run ``power_03`` with the
scripts of commit ``f1f67ed`` (variants ``hb`` and ``early2``, about two
minutes each). Run ``grt_02`` took the approach that was kept.

Freeing the kit's hold cells
----------------------------

``HB1xp67`` to ``HB4xp67``, which the platform bars with every ``xp``
size, were freed for the hold repair after the tree, so that one cell
could give the delay of several buffers.

::

   [INFO RSZ-0032] Inserted 3548 hold buffers.          (5,146 with buffers only)
   [INFO GRT-9011] Tightest area (4.6, 142.5) (6.8, 144.8) um: 118% of what detailed routing can fill
   [INFO GRT-9010] 678 gcell edges exceed the adjusted capacity by 827 tracks

The repair needed 1,598 fewer cells, but the global route overflowed by 827
tracks against 253 with buffers only, with the tightest area still at the
west end of the band. The run did not trace why fewer cells gave more
overflow. Not kept.

First stage two levels early
----------------------------

The pass-through first stage's gate was hung two tree levels above its
leaf, which put it on the root net.

::

   cts: u_passthru.u_first_gate.u_cell moved from clknet_leaf_0_core_clk up to clknet_0_core_clk
   [INFO RSZ-0032] Inserted 4780 hold buffers.
   [INFO GRT-9010] 282 gcell edges exceed the adjusted capacity by 301 tracks
   clock_tree: core_clk 908 port registers, the farthest 49.4 ps from the mean (u_passthru.first_data[148]$_DFF_P_/CLK)   (SS)

366 fewer hold buffers, no gain in overflow (301 tracks against 253), and
the first-stage registers 49.4 ps ahead of the mean at SS, outside the
port window. One level early, as run ``grt_02`` keeps it, holds them
within 23 ps.
