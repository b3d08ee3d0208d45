Integration notes
=================

The slice is delivered as a hard macro, ``tqr``, for the encoder's top
level, which places four of them. This page lists what you need to place,
connect, clock and time it. The ports and their behaviour are in the
interface description.

Views
-----

``make views`` writes every hand-off view from the routed database into
``build/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``tqr.gds``
   * - abstract
     - ``tqr.lef``
   * - timing, slow corner (SS, 0.63 V, 100 C)
     - ``tqr_ss.lib``
   * - timing, fast corner (FF)
     - ``tqr_ff.lib``
   * - netlist
     - ``tqr.v``
   * - parasitics (ASAP7 has one set of extraction rules)
     - ``tqr.spef``
   * - constraints, as timed on the layout
     - ``tqr.sdc``
   * - constraints the timing models were written from
     - ``tqr_model.sdc``
   * - pin order
     - ``tqr_pin_order.csv``
   * - scan chains
     - ``tqr_scan_chains.tsv``

Each Liberty view is written in a session that loads only its own corner,
from constraints without the port driving cells, so that the clock-to-output
arcs of the fast view are the fast ones. The memories inside the block have
a typical timing view only, so every figure that rests on them carries a
10% derate and is an estimate.

Placement and supply
--------------------

The block is square and uses metal up to M7 for signals. M8 and M9 carry its
power mesh, and its supply pins are the M9 straps, ``VDD`` and ``VSS``.
Connect the chip's M9 mesh or bumps to those straps. The grid inside the
block is sized for a static drop of about 2% of the supply, which leaves the
rest of the 3% budget to the levels above it, because the drops add.

Keep the chip's signal routing off M8 and M9 over the block. The
pass-through bus enters on the west edge and leaves on the east edge, both
near the north end, so that two slices can be abutted west to east.

Clocks and resets
-----------------

``core_clk`` enters at the middle of the south edge and ``cfg_clk`` in the
west third of that edge. The two clocks are asynchronous. Port budgets count
from the mean clock arrival at the block's registers, and the Liberty views
include the clock insertion delay in their arcs, so balance the chip's tree
to the block's clock pin as its view says.

Assert both resets at power-up. Hold ``core_rst_n`` until at least four
``cfg_clk`` cycles after ``cfg_rst_n`` was asserted, and each reset for at
least its minimum length (8 cycles of its clock). After that either reset
can be asserted alone at any time.

Rules for the sinks
-------------------

The coefficient sink and the reconstruction sink have no ready. Each must
take one beat in every cycle in which its valid is high. A unit's
reconstruction beats leave at most one in two cycles, and its coefficient
beats at most one a cycle.

Scan
----

The block holds 24 scan chains. Chain 0 holds every ``cfg_clk`` flop and
chains 1 to 23 the ``core_clk`` flops, at most 500 flops a chain, so no
chain crosses a clock domain. Each stage of a chain inverts, because the
kit's scan flop has only an inverted output. The order, length and
inversion of each chain are in ``tqr_scan_chains.tsv``. ``scan_en`` must be 0 in functional operation, and both clocks run at
10 ns in scan shift.
