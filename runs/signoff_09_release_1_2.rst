Whole sign-off of release 1.2
=============================

``signoff run signoff/tqr.toml -j 4 --record`` judged the layout of commit
``8508d30`` (``make gds``: routing, Vt recovery, timing ECO, fill and GDS)
in 29 minutes and renewed the ``tqr`` rows of ``runs/signoff.csv``; the
rows of release 1.1's ECO level left the file with that level. ``make
own-checks views-match views-match-bad`` passed on the same layout.

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 142 s
   PASS  crossings    11 of 11 items passed, 379 s
   PASS  bench        16 of 16 items passed, 585 s
   PASS  routing      6 of 6 items passed, 649 s
   PASS  slack        36 of 36 items passed, 673 s
   PASS  power        4 of 4 items passed, 777 s
   PASS  ir           2 of 2 items passed, 1020 s
   PASS  rtl          7 of 7 items passed, 1066 s
   PASS  clocks       16 of 16 items passed, 1272 s
   PASS  drc          3 of 3 items passed, 1434 s
   PASS  gatesim      24 of 24 items passed, 1535 s
   PASS  mutants      2 of 2 items passed, 1655 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS tqr: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - release 1.1 (``signoff_07``, ``power_01``)
   * - ``power_mw`` (goal 56.0)
     - 48.34 mW
     - 74.44 mW
   * - logic power (goal 14.91)
     - 14.36 mW
     - 16.57 mW
   * - internal, switching, leakage
     - 13.04, 5.90, 1.404 mW
     - 38.76, 6.23, 1.446 mW
   * - clock, sequential, combinational, macro
     - 2.83, 5.23, 6.30, 33.98 mW
     - 3.56, 6.71, 6.31, 57.87 mW
   * - setup slack, functional, SS
     - +28.9 ps, ``coefficient_q[1]`` to ``product_q[21]`` in an inverse lane
     - +29.4 ps
   * - hold slack, FF
     - +8.8 ps, a scan link in the second pass's carry queue
     - +3.5 ps
   * - static drop, ``VDD`` and ``VSS``
     - 0.87%, 1.00%
     - 1.34%, 1.56%
   * - clock-pin slew at TT, port registers from the mean at SS
     - 30.6 ps, 22.0 ps
     - 32.4 ps, 9.9 ps
   * - placed and synthesized cells
     - 56,633 and 46,530
     - 55,751 and 46,541
   * - coverage, mutants
     - 99.85% lines, 99.61% branches; 30 of 30, 17 of 20
     - 99.8%, 99.6%; 30 of 30, 18 of 20
   * - 16 x 16 forward side, 4 x 4 latency
     - 928, 83 cycles
     - 928, 83 cycles

The own checks: the four-state reset check passed on the RTL, the
synthesized and the final netlist; the scan shift passed on all 24 chains
(209, 22 of 430 and 417 flops) with the 35 spare flops left out; the SLVT
share is 5.36% against 13.40%; the clock tree passed at both corners in
both modes, with the memory clock pins at -6.1 to +25.9 ps from the flops'
mean at SS and -4.1 to +18.2 ps at FF (limit 30 ps) and the port registers
within 22.6 ps; the floorplan check and its planted faults passed on the
final DEF; the abstract's outline, pins and pin order equal release 1.1's,
and the same comparison found the planted pin move.

Three control mutants survive, against a bar of 70%: 93 and 97 are the
equivalent survivors of release 1.0 (numbered 92 and 96 there), and 107
removes the reset term of the look-ahead's note flop in
``tqr_issue.sv``, which only changes power because the look-ahead gate
also opens directly on reset.

The memory clock pins sit up to 25.9 ps after the flops' mean at SS, where
run ``power_02`` had 7.5 ps. The layouts in between added the register
gates, the spare cells and the early input stages, and this run did not
trace which of them moved the memories' leaves. The limit of 30 ps holds
with 4.1 ps to spare. Not run here: the release bars (run ``release_03``).
