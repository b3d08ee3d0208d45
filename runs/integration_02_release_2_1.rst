Run integration_02: clock insertion delay and port timing of release 2.1
=========================================================================

Release 2.1 adds the compact part and rebuilds the mission's layout with a
driver of its own for each memory clock gate (run ``clock_02``). The
integration notes gave release 2.0's clock and port figures (run
``integration_01``), which no longer describe the mission's layout, and had
no figures for the compact part. This run measured both parts on the final
DEFs that sign-off passed, and read the other layout figures that the notes
give from the views, the flow's reports and the sign-off reports. No flow,
sign-off run or ``make views`` was started for it.

.. list-table::
   :header-rows: 1

   * - part
     - final DEF, sha256
     - parasitics
     - sign-off runs on the same DEF
   * - compact
     - ``build/flow/results/asap7/tqr/compact/6_final.def``, ``834b9c85...``
     - run ``signoff_14``
     - ``signoff_14`` (943 ps)
   * - mission's
     - ``build/flow/results/asap7/tqr/base/6_final.def``, ``d570c5fc...``
     - run ``signoff_15``
     - ``signoff_15`` (833 ps), ``signoff_16`` (943 ps)

Method
------

The sessions are those of run ``integration_01``: one OpenROAD process on
one thread for each step, corner and period, with the kit's LEFs, the
libraries of one corner, the final DEF, the sign-off parasitics of that
corner and ``constraints/tqr_func.sdc`` (``constraints/tqr_shift.sdc`` for
the shift step). ``flow/port_tables.py`` then makes the tables::

   make -j 2 port-timing FINAL=build/flow/results/asap7/tqr/compact/6_final \
       PORT_PARASITICS=build/signoff/tqr_compact/parasitics \
       PORT_TIMING=build/timing/ports_compact PORT_PERIODS=943
   make -j 2 port-timing PORT_PARASITICS=build/signoff/tqr_1200/parasitics

``PORT_PARASITICS`` named copies of the parasitics folders of runs
``signoff_14`` and ``signoff_15``, kept after each run. Both are byte for
byte the folders that those runs write into ``build/signoff/``, so the
commands above give the same sessions. The SS and FF files of each run are
one file, since the kit has one set of extraction rules. Run ``signoff_16``
extracted the mission's DEF again, and its SS file differs from that of
``signoff_15`` only in the date line. The compact part was timed at 943 ps
alone, because it has no 833 ps bin.

The rest was read, not run:

* the clock pin capacitance and the Liberty views' ideal-edge means from
  ``figures.txt`` in ``build/views`` and ``build/views_compact``, whose
  Liberty views have the checksums that runs ``signoff_15`` and
  ``signoff_14`` list among their inputs;
* the port register offsets, register clock pin slew and static drop from
  the reports of runs ``signoff_14``, ``signoff_15`` and ``signoff_16``;
* the memory pin offsets of the own clock tree check from run ``clock_02``;
* both pin order files, compared column by column, and the pass-through
  pins and M9 straps of both abstracts;
* both parts' ``spare_cells.txt``, and the spare instances of release 2.0's
  final DEF (``93f76202...``, the DEF of runs ``signoff_11`` and
  ``integration_01``);
* the chain lengths in both parts' ``tqr_scan_chains.tsv`` and in release
  2.0's;
* the nets on the ``cfg_clk`` pin in both final DEFs;
* the lane count in both final netlists (``g_lane[0]`` to ``g_lane[8]`` in
  each engine).

Report lines
------------

::

   port_timing: insertion at SS, core period 943 ps
   port_timing: core_clk driven by an ideal source at 34.42 ps
   port_timing: cfg_clk driven by an ideal source at 16.04 ps
   port_timing: core_clk 9884 flops, 10 memories, 0 gates, 0 without an edge
   port_timing: 994 ports timed under constraints/tqr_func.sdc
   outputs coef_*                  833 SS bits  75 timed  75 budget  515.0 side  318.0 use  239.3 setup    78.7 coef_error       hold   98.6 coef_data[53]
   scan_out[23:1]                  943 SS bits  23 timed  23 budget  377.2 side  565.8 use  392.6 setup   173.2 scan_out[23]     hold  122.8 scan_out[8]
   inputs cfg_*                    943 FF bits  42 timed  26 budget 1600.0 side 2400.0 use   86.9 setup  2313.1 cfg_addr[7]      hold   10.1 cfg_req
   port_tables: note inputs cfg_* at SS, 943 ps: 16 of 42 ports have no setup path

The ``port_timing`` lines come from the compact part's insertion and ports
sessions at SS. The ``coef_*`` line is the mission's part, and the other
table lines are the compact part's. The sessions took the same mean arrivals as sign-off
(compact, SS: ``core_clk`` 207.0 ps, ``cfg_clk`` 66.7 ps; mission's, SS:
202.0 ps, 91.3 ps), and the same port slacks where sign-off reports one:
``scan_out[23]`` +173.2 ps and ``rec_error`` hold +81.6 ps at SS,
``pt_in_valid`` +322.9 ps and ``coef_tag[3]`` +318.1 ps at FF in the
compact part, ``coef_error`` +78.7 ps at SS at 833 ps and ``rec_last`` hold
+45.4 ps at FF in the mission's part.

Results
-------

.. list-table:: Mission's part, release 2.0 against release 2.1
   :header-rows: 1

   * - figure, ideal source at the BUFx4's slew
     - release 2.0 (``integration_01``)
     - release 2.1 (``integration_02``)
   * - ``core_clk`` flops at SS (least, mean, largest)
     - 162.9, 190.6, 212.6 ps
     - 163.6, 191.0, 213.4 ps
   * - ``core_clk`` memories, SS and FF
     - 177.9 to 200.0 ps, 110.9 to 132.8 ps
     - 167.6 to 191.3 ps, 105.2 to 126.6 ps
   * - ``cfg_clk`` flops at SS
     - 75.1, 76.7, 77.8 ps
     - 75.4, 76.9, 78.0 ps
   * - clock pin capacitance at SS, ``core_clk`` and ``cfg_clk``
     - 7.50 fF, 11.49 fF
     - 7.91 fF, 11.43 fF
   * - Liberty means at an ideal edge, SS
     - 183.9 ps, 67.6 ps
     - 183.5 ps, 67.9 ps
   * - tightest port at 833 ps, SS
     - ``coef_error`` +73.0 ps
     - ``coef_error`` +78.7 ps
   * - tightest port at 943 ps, SS
     - ``scan_out[6]`` +171.2 ps
     - ``coef_error`` +188.7 ps
   * - least hold slack, FF
     - ``cfg_wdata[7]`` +10.4 ps
     - ``cfg_wdata[7]`` +10.5 ps
   * - port registers' farthest offset from the mean, SS
     - 27.8 ps (own clock tree check)
     - 27.4 ps (``signoff_15``)

The flops moved by at most 0.8 ps and the memories arrive 6 to 10 ps
earlier, which is the gate drivers' effect that run ``clock_02`` reported.
The block's use changed by more than 5 ps in eight groups: ``rec_*``
(-16.5 ps), ``pt_in_*`` (-22.0 ps), ``scan_out[23:1]`` (-27.6 ps),
``coef_*`` (-5.7 ps), ``scan_en`` (-5.1 ps), ``scan_in[23:1]`` (+36.1 ps),
``scan_out[0]`` (+8.2 ps) and the ready outputs (+5.3 ps). The hold slack
of the ready outputs fell from +66.9 to +57.6 ps and that of ``scan_en``
rose from +33.7 to +46.1 ps. Every budget is still met with at least
78.7 ps of setup and 10.5 ps of hold.

.. list-table:: Both parts at 943 ps (``integration_02``)
   :header-rows: 1

   * - figure
     - mission's part
     - compact part
   * - ``core_clk`` pin slew, SS
     - 33.8 ps
     - 34.4 ps
   * - ``core_clk`` flops at SS (least, mean, largest)
     - 163.6, 191.0, 213.4 ps
     - 165.1, 195.5, 213.3 ps
   * - ``core_clk`` memories, SS
     - 167.6 to 191.3 ps
     - 168.5 to 189.8 ps
   * - ``cfg_clk`` pin slew, SS
     - 43.7 ps
     - 16.0 ps
   * - ``cfg_clk`` flops at SS
     - 75.4, 76.9, 78.0 ps
     - 59.6, 63.3, 72.7 ps
   * - clock pin capacitance at SS, ``core_clk`` and ``cfg_clk``
     - 7.91 fF, 11.43 fF
     - 8.09 fF, 2.43 fF
   * - tightest port, SS
     - ``coef_error`` +188.7 ps
     - ``scan_out[23]`` +173.2 ps
   * - least hold slack, FF
     - ``cfg_wdata[7]`` +10.5 ps
     - ``cfg_req`` +10.1 ps
   * - port registers' farthest offset from the mean, SS (sign-off)
     - 27.4 ps (``signoff_16``)
     - 30.4 ps (``signoff_14``)
   * - worst register clock pin slew, TT (sign-off)
     - 31.4 ps (``signoff_16``)
     - 29.8 ps (``signoff_14``)
   * - static drop, ``VDD`` and ``VSS``
     - 0.87%, 0.99% (``signoff_16``)
     - 0.89%, 1.02% (``signoff_14``)

The ``cfg_clk`` pin of the mission's layout drives seven tree buffers
directly, and that of the compact layout a single root buffer
(``clkbuf_0_cfg_clk``). This fits the compact part's smaller pin load,
lower pin slew and earlier but wider arrival. Which setting of the tree step
made the difference was not traced.

The two pin order files agree in the edge, order, port, direction and layer
of all 998 rows. In ``tqr_compact.lef`` all 257 ``pt_in_*`` and
``pt_out_*`` pairs have equal heights and layers. The 420 spare cells of the
mission's layout have the same masters and places as those of release
2.0's, and the compact part's 35 groups include ``spare_12`` and
``spare_21`` moved 1.08 um down, as the flow's log reports for grid points
2 0 and 4 0. Both parts and release 2.0 have chains of 209, 22 x 430 and
424 flops, so chain 23 is true at ``scan_out``. Until this run the
integration notes gave release 1.2's 417 flops, inverted.
Both final netlists have 9 lanes in each engine.

Not checked
-----------

* The typical corner was not timed by these sessions. The clock pin slew at
  TT is sign-off's figure.
* The memories' figures rest on the kit's typical-only memory view and are
  estimates.
* The memory pin offsets of the own clock tree check come from run
  ``clock_02`` on the flow's parasitics. On sign-off's parasitics the
  sessions of this run put the mission's latest memory pin at +0.3 ps from
  the mean at SS, against -2.5 ps in the check. The check was not run again
  on sign-off's parasitics.
* Why the block's use of ``rec_*``, ``pt_in_*`` and the scan groups moved by
  16 to 36 ps was not traced beyond the new placement and routing of the
  mission's layout.
* Abutting two slices of either part was not checked for DRC or timing.
* The insertion delay was measured at 943 ps only. The mission's ports
  sessions at 833 ps gave the same latencies.
* ``cfg_addr[1:0]``, ``cfg_wdata[15:9]`` and ``cfg_wdata[31:25]`` have no
  timed path in either part.
