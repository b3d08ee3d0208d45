Clock tree
==========

Lever 3 of release 1.2. Run ``power_02`` measured the core clock tree at
529 buffers, 6 levels and 18.4 mm of wire, and the gates sat within 9.3 um
of the centroid of their flops (a measurement on that layout), so the
gates were already near their flops. The tree builder's cluster size and
its gate cloning changed nothing at the tree step (``-sink_clustering_size``
32 and 48: 541 and 529 buffers; ``-clone_clock_gates``: the same tree,
byte for byte). Its slew aim did: at 60 ps the tree had 492 buffers and 5
levels, but the clock skew rose from 29 to 57 ps and the clock-pin slew at
TT to 54.6 ps (run on the netlist of ``power_02``). The next trial bounded
the skew as well: ``-max_slew 45 -max_skew 30``.

This run built that tree on the netlist of ``power_03`` with the spare
cells and without the Vt recovery stage (``make`` variant ``cts45``), and
sign-off ran ``--only power,slack,clocks`` on it.

::

   [INFO CTS-0018]     Created 428 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 5.
   [INFO RSZ-0032] Inserted 5449 hold buffers.
   PASS  slack        36 of 36 items passed, 474 s
   PASS  power        4 of 4 items passed, 496 s
   PASS  clocks       16 of 16 items passed, 1343 s

.. list-table:: Against run power_03, the same netlist with the default tree
   :header-rows: 1

   * - figure
     - power_03
     - power_05
   * - core clock tree buffers, levels
     - 553, 6
     - 428, 5
   * - hold buffers after the tree
     - 5,146
     - 5,449
   * - ``clock_power_mw``
     - 2.873
     - 2.602
   * - logic power (mW)
     - 14.745
     - 14.409
   * - ``leakage_power_mw``
     - 1.4553
     - 1.4448
   * - clock skew, port skew
     - not run
     - 40.2 ps, 25.9 ps
   * - clock-pin slew at TT (limit 60 ps)
     - not run
     - 47.5 ps
   * - setup at SS, hold at FF
     - +31.2 ps, +8.6 ps
     - +27.7 ps, +7.7 ps

The estimate was 0.3 to 0.5 mW; the tree saved 0.27 mW of clock power and
the logic power fell by 0.34 mW. Run ``power_04`` gives the default tree of
the same netlist 43.2 ps of skew and 25.7 ps of port skew, so the bounded
tree holds both. The clock-pin slew rose from 35.2 to 47.5 ps at TT, within
the 60 ps limit, and the 303 more hold buffers are part of the figure
above.

The tree was not kept. Its global route overflowed by 1,152 tracks in this
run, and by 995 in the full flow with the Vt recovery stage that followed
(``5_1_grt.log``: 714 tracks at the first routes, on M2, M4 and M6 in the
pass-through band and now on M3, M5 and M7 as well), where the default
tree's flow left 123. Detailed routing cleared it, and flow setup was
+20.2 ps after the ECO stage against +24.0 ps with the default tree. The
release has to end its global route with no overflow, and 0.34 mW is not
needed for the logic target (run ``power_04``: 14.45 mW against 14.91), so
``flow/settings.mk`` keeps the default aim and says why.

Not tried: cloning the gates by script. The gates whose flops spread
furthest (the dequantizer's product gate, 193 flops over 149 um, 10 buffers
below it, enabled in 91.4% of cycles) save little when cloned, because the
ungated tree would then reach each clone instead.
