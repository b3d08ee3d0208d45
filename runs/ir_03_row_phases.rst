Run ir_03: supply drop of release 2.3 at the four phases of a row
=================================================================

Run ``ir_02`` fed each slice of a row at its own phase of the chip's 50 um
bump grid and ran the sign-off's drop analysis at each, on release 2.1's
layouts. Release 2.3 lays out both parts again, so the analysis was run
again on the new final layouts, with the same commands and no change to any
script or committed feed point.

What was run
------------

.. list-table::
   :header-rows: 1

   * - part
     - final DEF, sha256
   * - mission's
     - ``0508cd3686e6b93d7e34c7239f29e596d748d0e16e580c676c9dfb1c811d0a51``
   * - compact
     - ``3129598fc0addf11102ef902fadde80c872107f5ec40d175c479aba2153e072c``

::

   make ir-phases
   make ir-phases IR_PHASE_CONFIGS=tqr_1200 IR_PITCH_MISSION=146.88 IR_PHASE_WORK=build/ir_phases_146

The first make ran the 12 phases of ``tqr``, ``tqr_1200`` and
``tqr_compact`` in 58 minutes, three at a time, and the second the four
phases of ``tqr_1200`` at the pitch of 146.88 um in 22 minutes, both beside
the sign-off runs of release 2.3. ``signoff/ir_phase_table.py`` then read
each run's report. Every run gave ``SIGNOFF PARTIAL`` with the IR check
passing, and the table ends with ``ir_phase_table: every phase within
3.0%``.

The feed points of each phase are those of run ``ir_02``, because both
abstracts and their M9 straps are unchanged. Phase 0's generated feed
points equal the committed ones apart from the header line, and its drops
equal those of runs ``signoff_21`` (``tqr``), ``signoff_20``
(``tqr_1200``) and ``signoff_19`` (``tqr_compact``).

Results
-------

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
     - 1.01%
     - ``u_pred_mem``
   * - ``tqr``
     - 1
     - 4.274 um
     - 0.80%
     - ``u_inv_bank2``
     - 0.89%
     - ``u_pred_mem``
   * - ``tqr``
     - 2
     - 8.548 um
     - 0.83%
     - ``u_resid_mem``
     - 0.79%
     - ``u_pred_mem``
   * - ``tqr``
     - 3
     - 12.822 um
     - 0.84%
     - ``u_resid_mem``
     - 0.81%
     - ``u_inv_bank2``
   * - ``tqr_1200`` (833 ps)
     - 0
     - 0
     - 0.91%
     - ``u_inv_bank2``
     - 1.04%
     - ``u_pred_mem``
   * - ``tqr_1200``
     - 1
     - 4.274 um
     - 0.83%
     - ``u_inv_bank2``
     - 0.91%
     - ``u_pred_mem``
   * - ``tqr_1200``
     - 2
     - 8.548 um
     - 0.86%
     - ``u_resid_mem``
     - 0.81%
     - ``u_inv_bank1``
   * - ``tqr_1200``
     - 3
     - 12.822 um
     - 0.87%
     - ``u_resid_mem``
     - 0.85%
     - ``u_inv_bank2``
   * - ``tqr_1200`` at 146.88 um
     - 1
     - 3.12 um
     - 0.83%
     - ``u_inv_bank2``
     - 0.92%
     - ``u_pred_mem``
   * - ``tqr_1200`` at 146.88 um
     - 2
     - 6.24 um
     - 0.85%
     - ``u_inv_bank2``
     - 0.97%
     - ``u_pred_mem``
   * - ``tqr_1200`` at 146.88 um
     - 3
     - 9.36 um
     - 0.86%
     - ``u_resid_mem``
     - 0.81%
     - ``u_inv_bank1``
   * - ``tqr_compact`` (943 ps)
     - 0
     - 0
     - 0.89%
     - ``u_inv_bank2``
     - 1.01%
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

The mission's worst phase is still slice 0's, now 1.04% (7.29 mV) on
``VSS`` at 833 ps. The worst ``VDD`` drop at 833 ps moved from the clock
buffer ``clkbuf_leaf_23_core_clk`` to the bank ``u_inv_bank2``. The compact
part's slice 2, fed at 18 ``VDD`` points, again reaches 1.09% (7.63 mV) at
the prediction memory, above slice 0's 1.01%, so the share of 1.09% of each
rail (36% of the 3%) that the integration notes leave to the compact block
stands.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (``ir_02``)
     - release 2.3 (``ir_03``)
   * - mission's part at 943 ps, slices 0 to 3, ``VDD``
     - 0.87%, 0.80%, 0.87%, 0.88%
     - 0.87%, 0.80%, 0.83%, 0.84%
   * - mission's part at 943 ps, slices 0 to 3, ``VSS``
     - 0.99%, 0.88%, 0.82%, 0.81%
     - 1.01%, 0.89%, 0.79%, 0.81%
   * - mission's part at 833 ps, slices 0 to 3, ``VDD``
     - 0.90%, 0.87%, 0.91%, 0.92%
     - 0.91%, 0.83%, 0.86%, 0.87%
   * - mission's part at 833 ps, slices 0 to 3, ``VSS``
     - 1.01%, 0.89%, 0.89%, 0.88%
     - 1.04%, 0.91%, 0.81%, 0.85%
   * - mission's part at 833 ps and 146.88 um, slices 1 to 3
     - 0.87% to 0.91% ``VDD``, 0.85% to 0.95% ``VSS``
     - 0.83% to 0.86% ``VDD``, 0.81% to 0.97% ``VSS``
   * - compact part, slices 0 to 3, ``VDD``
     - 0.89%, 0.85%, 1.09%, 0.91%
     - 0.89%, 0.85%, 1.09%, 0.91%
   * - compact part, slices 0 to 3, ``VSS``
     - 1.02%, 0.90%, 0.89%, 0.82%
     - 1.01%, 0.90%, 0.89%, 0.82%
   * - worst phase, mission's and compact
     - 1.01% (slice 0, ``VSS``, 833 ps), 1.09% (slice 2, ``VDD``, 7.65 mV)
     - 1.04% (slice 0, ``VSS``, 833 ps), 1.09% (slice 2, ``VDD``, 7.63 mV)

What was not checked
--------------------

As in run ``ir_02``, the analysis is static, at the workload's power at TT
with ideal supplies at the feed points. The chip's own drop from the bumps
to the straps and any current that a neighbour's pad shares with a slice
are not modelled, and every figure rests on the kit's typical-only memory
model and on the specification's 2.5 and 4 mW a memory, so each is an
estimate. Slice 0 at 146.88 um equals slice 0 at the part's width and is
left out of the table.
