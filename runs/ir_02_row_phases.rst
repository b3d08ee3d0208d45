Run ir_02: supply drop at the four phases of a row
==================================================

A row of four slices stands on the chip's 50 um bump grid, but each part's
drop analysis placed the grid once, centred on the slice. Slice i of a row at
a pitch p sees the grid moved east by (-i p) modulo 50 um, which is 4.274 um
a slice at the mission's 145.726 um and 11.76 um a slice at the compact
part's 138.24 um. This run fed each slice at its own phase and ran the
sign-off's drop analysis at each.

What was run
------------

``signoff/power_sources.py`` gained ``--slice`` and ``--pitch``, which move
the bump grid of its feed points by that phase. The three configurations
name their feed-point file in a variable, ``sources``, whose default is the
committed file, so that a run can take another without any committed file
changing. ``make ir-phases`` writes the feed points of each phase under
``build/ir_phases`` and runs, for each configuration and phase::

   signoff run signoff/CONFIG.toml -j 2 --only ir -D sources=build/ir_phases/CONFIG_I_sources.toml \
       --out build/ir_phases/CONFIG_I

then ``signoff/ir_phase_table.py`` collects the drops from each run's
report. Each run repeats the power workload on the final netlist of its
part, about 7 minutes, three at a time. Phase 0's generated feed points
equal the committed ones byte for byte (the compact part's apart from the
header line), and its drops equal those of runs ``signoff_14`` to
``signoff_16``. The mission's part at 833 ps was also analysed at a pitch of
146.88 um (``IR_PITCH_MISSION=146.88``), the row pitch that keeps its pins on
the tracks and the site grid (integration notes, Placement grid).

Results
-------

Every run gave ``SIGNOFF PARTIAL`` with the IR check passing, and every
drop is within the limit of 3%.

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 12 20 12 20

   * - configuration
     - slice
     - grid moved east
     - ``VDD``
     - worst ``VDD`` at
     - ``VSS``
     - worst ``VSS`` at
   * - ``tqr`` (943 ps)
     - 0
     - 0
     - 0.87%
     - ``u_inv_bank2``
     - 0.99%
     - ``u_pred_mem``
   * - ``tqr``
     - 1
     - 4.274 um
     - 0.80%
     - ``clkbuf_leaf_23_core_clk``
     - 0.88%
     - ``u_pred_mem``
   * - ``tqr``
     - 2
     - 8.548 um
     - 0.87%
     - ``u_resid_mem``
     - 0.82%
     - ``clkbuf_2_1__f_core_clk``
   * - ``tqr``
     - 3
     - 12.822 um
     - 0.88%
     - ``u_resid_mem``
     - 0.81%
     - ``u_inv_bank2``
   * - ``tqr_1200`` (833 ps)
     - 0
     - 0
     - 0.90%
     - ``clkbuf_leaf_23_core_clk``
     - 1.01%
     - ``u_pred_mem``
   * - ``tqr_1200``
     - 1
     - 4.274 um
     - 0.87%
     - ``clkbuf_leaf_23_core_clk``
     - 0.89%
     - ``u_pred_mem``
   * - ``tqr_1200``
     - 2
     - 8.548 um
     - 0.91%
     - ``u_resid_mem``
     - 0.89%
     - ``clkbuf_2_1__f_core_clk``
   * - ``tqr_1200``
     - 3
     - 12.822 um
     - 0.92%
     - ``u_resid_mem``
     - 0.88%
     - ``clkbuf_leaf_23_core_clk``
   * - ``tqr_1200`` at 146.88 um
     - 1
     - 3.12 um
     - 0.87%
     - ``clkbuf_leaf_23_core_clk``
     - 0.91%
     - ``clkbuf_2_1__f_core_clk``
   * - ``tqr_1200`` at 146.88 um
     - 2
     - 6.24 um
     - 0.88%
     - ``clkbuf_leaf_23_core_clk``
     - 0.95%
     - ``u_pred_mem``
   * - ``tqr_1200`` at 146.88 um
     - 3
     - 9.36 um
     - 0.91%
     - ``u_resid_mem``
     - 0.85%
     - ``clkbuf_leaf_23_core_clk``
   * - ``tqr_compact`` (943 ps)
     - 0
     - 0
     - 0.89%
     - ``u_inv_bank2``
     - 1.02%
     - ``u_pred_mem``
   * - ``tqr_compact``
     - 1
     - 11.76 um
     - 0.85%
     - ``u_inv_bank2``
     - 0.90%
     - ``u_inv_bank2``
   * - ``tqr_compact``
     - 2
     - 23.52 um
     - 1.09%
     - ``u_pred_mem``
     - 0.89%
     - ``u_inv_bank2``
   * - ``tqr_compact``
     - 3
     - 35.28 um
     - 0.91%
     - ``u_inv_bank2``
     - 0.82%
     - ``u_fwd_bank1``

The mission's worst phase is slice 0's, 1.01% on ``VSS`` at 833 ps, so the
share that the integration notes left to the block holds for every slice.
The compact part's slice 2 is fed at 18 ``VDD`` points instead of 27,
because its ``VDD`` bumps fall between strap groups, and reaches 1.09%
(7.65 mV) at the prediction memory, above slice 0's 1.02%. The notes now
leave the compact block 1.09% of each rail (36% of the 3%). A pitch that
kept every slice at the analysed phase would be a multiple of 50 um, and the
least such pitch that keeps the pins on their tracks is 600 um, so no pitch
is offered and the share covers the worst phase.

What was not checked
--------------------

The analysis is static, at the workload's power at TT, with ideal supplies
at the feed points, as in the sign-off. The chip's own drop from the bumps
to the straps, and any current that a neighbour's pad shares with a slice,
are not modelled. Every figure rests on the kit's typical-only memory model
and on the specification's 2.5 and 4 mW a memory, so each is an estimate.
