Whole sign-off of release 1.1
=============================

``signoff run signoff/tqr_eco1.toml -j 4 --record`` judged the ECO layout of
run ``eco_02`` with the patched RTL and bench of release 1.1, in 28 minutes,
and renewed the ``tqr_eco1`` rows of ``runs/signoff.csv``. The bench then
held an earlier draft of ``eco/bench.patch``, whose final form the
clean-checkout run judges again (run ``signoff_08``). ``make eco-own-checks``
passed on the same layout.

::

   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  frozen       11 of 11 items passed, 132 s
   PASS  slack        36 of 36 items passed, 378 s
   PASS  crossings    11 of 11 items passed, 410 s
   PASS  equiv        6 of 6 items passed, 420 s
   PASS  rtl          7 of 7 items passed, 964 s
   PASS  bench        16 of 16 items passed, 1183 s
   PASS  ir           2 of 2 items passed, 1428 s
   PASS  drc          3 of 3 items passed, 1532 s
   PASS  gatesim      24 of 24 items passed, 1577 s
   PASS  mutants      2 of 2 items passed, 1694 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS tqr_eco1: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.1
     - release 1.0 (``signoff_05``)
   * - setup slack, functional, SS
     - +29.4 ps
     - +29.4 ps
   * - hold slack, FF
     - +3.5 ps, ``error_pending`` to ``clear_holdoff[2]/SI``
     - +8.2 ps
   * - static drop, ``VDD`` and ``VSS``
     - 1.344%, 1.558%
     - 1.34%, 1.56%
   * - workload power at TT
     - 74.44 mW
     - 74.41 mW
   * - clock-pin slew at TT
     - 32.36 ps
     - 32.4 ps
   * - port registers' arrival, ``core_clk`` at SS
     - 9.9 ps from the mean
     - 9.9 ps
   * - synthesized cells, cell area
     - 46,541, 8,495.4 um2
     - 46,084, 8,478.2 um2
   * - coverage of lines and branches
     - 99.849%, 99.602%
     - 99.8%, 99.6%
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - ECO cells added, removed, resized, moved
     - 147, 51, 0, 0
     -
   * - ECO nets rerouted
     - 322
     -

The crossings check found the four new crossings with the schemes that the
configuration lists: the clear request, its acknowledge and the flag
through two-stage synchronizers, and the clear value qualified by the
synchronized request. The equivalence check proved the ECO netlist equal to
the resynthesized patched RTL with ``scan_en`` held at 0. The own checks
found 24 chains that shift with their lengths and inversions (chain 0 209
flops and chain 6 437, both inverted), no control output unknown after any
reset on the RTL, the synthesized and the final netlist, an SLVT share of
13.40%, a ``core_clk`` insertion delay of 211.5 ps mean and 19.4 ps skew at
SS, and the floorplan targets met on the final DEF.
