Run timing_03: the rebalanced stages at 833 ps
==============================================

Three RTL changes moved logic out of the stages that run ``timing_02``
found most in need of SLVT cells, without changing the number of stages or
any cycle count:

* the quantizer's capture stage holds a group as a queue of signs and one's
  complement magnitudes, so that the multipliers read registers and no step
  selection lies in the multiply half (commit ``ed7466d``);
* the dequantizer's scale, shift and odd-area flag are looked up in front
  of the network's inverse operand register (commit ``ed7466d``);
* the inverse lanes read DST-VII from a table, as the forward lanes do, in
  place of the phase arithmetic that shared the DCT-II multiply.

Each was laid out at 833 ps with the flow of release 1.2 and timed by
sign-off (``--only slack`` and ``--only power`` of ``signoff/tqr_1200.toml``).
The SLVT shares on near-critical paths come from ``make stage-timing`` with
the sign-off run's parasitics, over endpoints within 34 ps of failing
(about 30 ps of the flow's own slack).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - RTL of release 1.2 (``timing_02``)
     - quantizer queue and dequantizer settings
     - and the DST-VII table
   * - synthesized cells
     - 49,200
     - 49,264
     - 48,586
   * - SLVT share in synthesis
     - 21.5%
     - 21.0%
     - 17.0%
   * - synthesis estimate of worst slack, and where
     - -198.8 ps, quantizer multiply half
     - -87.0 ps, reconstruction
     - -119.7 ps, quantizer multiply half
   * - SLVT share after Vt recovery
     - 7.63%
     - 6.73%
     - 5.03%
   * - global-route overflow
     - 22 tracks
     - 11 tracks
     - 30 tracks
   * - sign-off setup at SS, 833 ps
     - +19.0 ps
     - +19.9 ps
     - +19.7 ps
   * - sign-off hold at FF
     - +8.4 ps
     - +9.1 ps
     - +9.0 ps
   * - power at the workload, TT, 833 ps
     - 51.10 mW
     - 51.25 mW
     - 51.12 mW

Setup stays near 20 ps in every column because the Vt recovery stage swaps
SLVT cells back to LVT until the flow's own slack reaches about 15 ps, so
the changes show as fewer SLVT cells, not as more slack. The quantizer
queue clocks six of its nine entries twice more a group, which the leakage
saved by fewer SLVT cells about pays back.

Near-critical paths by stage, SLVT share of their cells:

.. code-block:: text

   stage group                       timing_02         queue, settings    and DST-VII table
   quantizer: multiply half          54 ends  72.0%    29 ends  51.4%     42 ends  45.2%
   quantizer: level half             81 ends  61.1%    42 ends  69.2%     71 ends  59.4%
   dequantizer                       93 ends  58.6%    48 ends  56.0%     52 ends  56.7%
   inverse lane: kernel lookup       45 ends  69.4%    53 ends  74.1%     40 ends  57.6%
   forward lane: kernel lookup       45 ends  60.3%    42 ends  48.0%     39 ends  52.2%
   forward lane: multiply            44 ends  31.4%    37 ends  32.1%     22 ends  55.3%
   inverse lane: multiply            26 ends  29.2%    31 ends  29.7%     20 ends  55.1%

The stages that the changes touched now need fewer SLVT cells, and the
freed slack let recovery make other paths slower, which is why the lanes'
multiply took a larger share of the fewer SLVT cells left.

The overflow moved between runs with each new placement, from the
pass-through band in release 1.2 to the north logic between x = 48 and
81 um and y = 117 and 143 um here, one or two tracks on each of 29 gcell
edges. Detailed routing left no violation in any of the three layouts.

The kernel lookup's candidates
------------------------------

Before the DST-VII table was chosen, the kernel lookup stage (the operand
registers, the lane's offset add, the ROM and ``coefficient_q``, nine lanes
sharing their inputs) was synthesized alone at 833 ps with the project's
settings, for the old ROM and six candidates. Each candidate was compared
with the old ROM exhaustively, over every kernel, length, offset and index
that the engine accepts at every lane of 6 to 10 lanes in both
directions, and each comparison failed on a planted wrong entry. The
"least period" is the one that synthesis reaches with LVT cells when time
weighs far above area.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - ROM
     - stage cells, 9 lanes, forward / inverse
     - least period, forward / inverse
     - whole slice, cells
   * - phase arithmetic in the inverse lanes (release 1.2)
     - 3,150 / 2,812
     - 650 / 854 ps
     - 49,151
   * - DST-VII table in every lane (kept)
     - 3,150 / 2,574
     - 650 / 648 ps
     - 48,063
   * - and the DCT-II entry from a table by phase
     - 3,797 / 4,301
     - 573 / 570 ps
     - 49,767
   * - a 32 x 32 DCT-II table in place of the multiply
     - 9,106 / 9,799
     - 553 / 542 ps
     - 60,796
   * - a direct table of every control, lane number folded in
     - 9,382 / 9,462
     - 491 / 470 ps
     - 66,164
   * - a direct table of every control
     - 13,725 / 13,254
     - 514 / 528 ps
     - 67,630

The direct tables save another 100 to 180 ps but add 11,600 to 18,500
cells to the slice, 16% to 25% of its cell area, and the layout stands at
about 65% of a 70% utilization ceiling. The DST-VII table alone brings the
inverse lookup level with the forward one and makes the slice smaller. The
synthesis and comparison scripts of this study are not kept in the
repository, and their figures are synthesis estimates, not layout timing.

Not checked here: the mission's 943 ps (the whole sign-off runs both), and
whether the layout of the middle column would have routed with less
overflow again, since its placement is not kept.
