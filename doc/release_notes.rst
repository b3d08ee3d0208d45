Release notes
=============

Release 1.0
-----------

The TQR slice is the transform, quantization and reconstruction stage of one
rate-distortion stream of the AVS3 encoder, hardened in ASAP7 as the block
``tqr`` at 943 ps (1.06 GHz), with ten SRAM macros inside. Release 1.0 is
its first hand-off to chip integration. The integration notes describe how
you place, connect, clock, power and test the block.

Contents
~~~~~~~~

The release is built by ``make signoff``, which must give ``SIGNOFF PASS``
with the project's own checks passing, and then by ``make views``, which
writes these files into ``build/views/`` from the same layout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - view
   * - ``tqr.gds``
     - layout
   * - ``tqr.lef``
     - abstract
   * - ``tqr_ss.lib``, ``tqr_ff.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - ``tqr.v``
     - flat netlist
   * - ``tqr.spef``
     - parasitics
   * - ``tqr.sdc``, ``tqr_model.sdc``
     - functional constraints as timed on the layout, and the same without
       the port driving cells, from which the timing models are written
   * - ``tqr_pin_order.csv``
     - pin order, with each pin's edge, layer and centre
   * - ``tqr_scan_chains.tsv``
     - scan chains, flop by flop

The repository at the release commit holds the sources of these views: the
RTL, the testbench and the reference model, the constraints of the
functional and scan shift modes, the flow scripts, the sign-off
configuration with the specification's limits, the documents and the run
records.

Figures of the release layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure of these notes that depends on the layout or on the lane count
stands in this table. The integration notes give the clock, port, supply and
scan figures of the same layout, each with its run. Until the release layout
is signed off, both hold the figures of run ``signoff_02``.

.. list-table::
   :header-rows: 1
   :widths: 36 30 16 18

   * - figure
     - value
     - limit
     - run
   * - MAC lanes per engine
     - 8
     - 6 to 10
     - signoff_02
   * - layout built from commit
     - ``f9eaccb``
     -
     - signoff_02
   * - sign-off verdict
     - ``SIGNOFF PASS``, nothing pending
     -
     - signoff_02
   * - rebuild from a clean checkout
     - every recorded figure within 2%
     -
     - signoff_03
   * - 16 x 16 forward side
     - 1,024 cycles
     - 1,024
     - signoff_02
   * - 4 x 4 closed-loop latency
     - 80 cycles
     - 120
     - signoff_02
   * - setup slack, functional mode, SS
     - +27.2 ps
     - 0
     - signoff_02
   * - hold slack, both modes, FF
     - +7.3 ps
     - 0
     - signoff_02
   * - setup slack, scan shift mode, SS
     - +811 ps
     - 0
     - signoff_02
   * - clock-pin slew at TT
     - 36.8 ps
     - 60 ps
     - signoff_02
   * - SLVT share of cells
     - 9.06%
     - 32%
     - signoff_02
   * - placed cells, cell area
     - 42,043, 6,159 um2
     -
     - signoff_02
   * - placed utilization of the core
     - 52.8%
     - 44% to 60%
     - signoff_02
   * - DRC markers beyond a stock block's, router violations
     - 0, 0
     - 0
     - signoff_02
   * - coverage of lines and branches
     - 99.7%, 99.5%
     - 90%
     - signoff_02
   * - mutants found, all and control
     - 30 of 30, 17 of 20
     - 26 of 30, 14 of 20
     - signoff_02

Known limits
~~~~~~~~~~~~

* The kit gives the two memories a typical timing view only, which the
  constraints use at SS and FF with a 10% derate each way. Every figure
  that rests on that view is an estimate, as listed in the integration notes
  (Estimates). The kit has no layout for the memories either, so the GDS
  holds them as empty cells.
* The static drop was analysed with the supply fed at assumed bump
  positions on the M9 straps, and the memories at the power that the
  specification gives them. The drop figures hold only for those feed
  points (integration notes, Supply). A chip whose bumps lie elsewhere needs
  the analysis run again with its own positions.
* The ASAP7 kit has no antenna rules, so the sign-off had no antenna check
  to make. The abstract carries no antenna data either, so the chip's
  checks cannot judge the nets that enter the block.
* No run has yet compared the views with the layout's own sign-off timing.

Open items
~~~~~~~~~~

None at the time of writing.
