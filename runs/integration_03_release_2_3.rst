Run integration_03: clock insertion delay and port timing of release 2.3
=========================================================================

Release 2.3 lays out both parts again, from RTL in which a rejected unit
keeps its place in the ring until its discarded sample beats are drained.
The integration notes gave the clock, port, drop and view figures of
release 2.1's layouts (runs ``integration_02`` and ``signoff_14`` to
``signoff_16``), which release 2.2 kept. This run measured both parts again
on the final DEFs that sign-off passed in runs ``signoff_19`` to
``signoff_21``, and read the other layout figures of the notes from the
views, the flow's reports and those runs' reports. No flow, sign-off run or
``make views`` was started for it.

.. list-table::
   :header-rows: 1

   * - part
     - final DEF, sha256
     - parasitics
     - sign-off runs on the same DEF
   * - compact
     - ``build/flow/results/asap7/tqr/compact/6_final.def``,
       ``3129598fc0addf11102ef902fadde80c872107f5ec40d175c479aba2153e072c``
     - run ``signoff_19``
     - ``signoff_19`` (943 ps)
   * - mission's
     - ``build/flow/results/asap7/tqr/base/6_final.def``,
       ``0508cd3686e6b93d7e34c7239f29e596d748d0e16e580c676c9dfb1c811d0a51``
     - run ``signoff_20``
     - ``signoff_20`` (833 ps), ``signoff_21`` (943 ps)

Each sign-off report lists the same DEF checksum and the same checksums of
the four Liberty views that ``views/`` now holds.

Method
------

The sessions are those of run ``integration_02``, with the same commands::

   make -j 2 port-timing FINAL=build/flow/results/asap7/tqr/compact/6_final \
       PORT_PARASITICS=build/figures_03/tqr_compact_parasitics \
       PORT_TIMING=build/timing/ports_compact PORT_PERIODS=943
   make -j 2 port-timing PORT_PARASITICS=build/figures_03/tqr_1200_parasitics

``PORT_PARASITICS`` named copies of the parasitics folders of runs
``signoff_19`` and ``signoff_20``, taken as each run ended. Run
``signoff_21`` extracted the mission's DEF again, and its SS file differs
from that of ``signoff_20`` only in the date line. The compact part was
timed at 943 ps alone.

The own clock tree check and the scan shift check were run on each part's
final layout, with their output kept apart from the own checks' folder::

   make clock-tree CHECK_WORK=build/figures_03/checks
   make clock-tree CHECK_LAYOUT=build/flow/results/asap7/tqr/compact/6_final \
       CHECK_WORK=build/figures_03/checks_compact CHECK_PART=compact TQR_CORE_PERIOD=943
   make scan-shift CHECK_WORK=build/figures_03/checks
   make scan-shift CHECK_LAYOUT=build/flow/results/asap7/tqr/compact/6_final \
       CHECK_WORK=build/figures_03/checks_compact CHECK_PART=compact TQR_CORE_PERIOD=943

The latency and hold figures of the notes were recomputed from the
committed Liberty views at the new pin slews, and ``make liberty-figures``
passed on the edited notes.

The rest was read, not run:

* the clock pin capacitance and the Liberty views' ideal-edge means from
  ``figures.txt`` in ``build/views`` and ``build/views_compact``;
* the port register offsets, register clock pin slew, static drop and
  workload power from the reports of runs ``signoff_19`` to ``signoff_21``;
* both pin order files and both abstracts, which equal release 2.2's byte
  for byte, and the 257 pass-through pairs of each abstract;
* both parts' ``spare_cells.txt``;
* the chain lengths in both parts' ``tqr_scan_chains.tsv``;
* the nets on the ``cfg_clk`` pin in both final DEFs;
* the lane count in both final netlists (``g_lane[0]`` to ``g_lane[8]`` in
  each engine).

Report lines
------------

::

   port_timing: insertion at SS, core period 943 ps
   port_timing: core_clk driven by an ideal source at 38.45 ps
   port_timing: cfg_clk driven by an ideal source at 16.69 ps
   port_timing: core_clk 9884 flops, 10 memories, 0 gates, 0 without an edge
   outputs pt_out_*                833 SS bits 257 timed 257 budget  470.0 side  363.0 use  273.4 setup    89.6 pt_out_data[36]  hold  103.9 pt_out_data[241]
   scan_out[23:1]                  943 SS bits  23 timed  23 budget  377.2 side  565.8 use  382.3 setup   183.5 scan_out[23]     hold  122.2 scan_out[20]
   inputs cfg_*                    943 FF bits  42 timed  26 budget 1600.0 side 2400.0 use   85.1 setup  2314.9 cfg_wdata[7]     hold   10.2 cfg_wdata[23]
   outputs coef_*                  943 SS bits  75 timed  75 budget  515.0 side  428.0 use  208.7 setup   219.3 coef_valid       hold   98.3 coef_data[31]
   clock_tree: core_clk 10 memory clock pins at 181.1 to 193.2 ps, -19.0 to -6.9 from the flops' mean, limit 30 ps
   scan_shift: PASS every chain shifts its pattern with its length and inversion

The ``port_timing`` lines and the first three table lines are the mission's
part, the ``coef_*`` line the compact part's, and the ``clock_tree`` line the
mission's part at SS. The sessions took the same mean arrivals as sign-off
(mission's, SS: ``core_clk`` 199.7 ps, ``cfg_clk`` 68.1 ps; compact, SS:
192.8 ps, 68.2 ps) and the same port slacks where sign-off reports one:
``pt_out_data[36]`` +89.6 ps at SS at 833 ps and ``scan_out[23]``
+183.5 ps at SS at 943 ps in the mission's part, ``coef_valid`` +219.3 ps
at SS in the compact part.

Results
-------

.. list-table:: Mission's part, release 2.2 against release 2.3
   :header-rows: 1

   * - figure
     - release 2.2 (``integration_02``)
     - release 2.3 (``integration_03``)
   * - ``core_clk`` pin capacitance at SS, and pin slew behind the BUFx4
     - 7.91 fF, 33.8 ps
     - 9.51 fF, 38.5 ps
   * - ``core_clk`` flops at SS (least, mean, largest)
     - 163.6, 191.0, 213.4 ps
     - 157.8, 186.4, 202.8 ps
   * - ``core_clk`` memories, SS and FF
     - 167.6 to 191.3 ps, 105.2 to 126.6 ps
     - 168.0 to 180.3 ps, 103.3 to 114.3 ps
   * - ``cfg_clk`` pin capacitance at SS, and pin slew
     - 11.43 fF, 43.7 ps
     - 2.72 fF, 16.7 ps
   * - ``cfg_clk`` flops at SS
     - 75.4, 76.9, 78.0 ps
     - 60.2, 64.2, 73.4 ps
   * - means with the BUFx4, SS, ``core_clk`` and ``cfg_clk``
     - 202.0 ps, 91.3 ps
     - 199.7 ps, 68.1 ps
   * - Liberty means at an ideal edge, SS
     - 183.5 ps, 67.9 ps
     - 178.7 ps, 61.0 ps
   * - memory pins from the flops' mean, own check, SS
     - -24.2 to -2.5 ps (``clock_02``)
     - -19.0 to -6.9 ps
   * - tightest port at 833 ps, SS
     - ``coef_error`` +78.7 ps
     - ``pt_out_data[36]`` +89.6 ps
   * - tightest port at 943 ps, SS
     - ``coef_error`` +188.7 ps
     - ``scan_out[23]`` +183.5 ps
   * - least hold slack, FF
     - ``cfg_wdata[7]`` +10.5 ps
     - ``cfg_wdata[23]`` +10.2 ps
   * - port registers' farthest offset from the mean, SS and FF
     - 27.4 ps, 17.1 ps (``signoff_15``)
     - 27.7 ps, 16.7 ps (``signoff_20``)
   * - worst register clock pin slew, TT
     - 31.4 ps (``signoff_15``)
     - 33.5 ps (``signoff_20``)
   * - static drop at 943 ps, ``VDD`` and ``VSS``
     - 0.87%, 0.99% (``signoff_16``)
     - 0.87%, 1.01% (``signoff_21``)
   * - static drop at 833 ps, ``VDD`` and ``VSS``
     - 0.90%, 1.01% (``signoff_15``)
     - 0.91%, 1.04% (``signoff_20``)

The mission's ``cfg_clk`` pin now drives a single root buffer,
``clkbuf_0_cfg_clk``, as the compact part's already did, where release
2.2's drove seven tree buffers. Its load fell from 11.43 to 2.72 fF and
its flops are reached 12.7 ps earlier on average. The ``core_clk`` pin
loads 1.6 fF more, so its slew behind the BUFx4 rose by 4.7 ps, and the
flops' mean still arrives 4.6 ps earlier. Which setting of the tree step
made either difference was not traced.

The block's use changed by more than 5 ps in ten groups: ``rec_*``
(-41.9 ps), ``coef_*`` (-37.6 ps), ``scan_in[23:1]`` (-33.4 ps), the
sample and descriptor inputs (-25.5 ps), ``scan_in[0]`` (-13.6 ps), the
register port outputs (-11.0 ps) and inputs (-6.9 ps), and the ready
outputs (+36.0 ps), ``pt_out_*`` (+24.3 ps) and ``scan_out[23:1]``
(+15.3 ps). The hold slack of the ready outputs rose from +57.6 to +99.6 ps
and that of ``scan_en`` fell from +46.1 to +29.9 ps. Every budget is still
met with at least 89.6 ps of setup and 10.2 ps of hold.

The tightest port at 833 ps is now ``pt_out_data[36]``. Its register drives
its output buffer and one more inverter through an INVx1 that the repair
step inserted (``rebuffer1491``). The inverter drives 19.4 fF, with a slew
of about 240 ps at SS in the sessions of run ``row_02``, where the same
stage sets the worst setup path between slices.

.. list-table:: Both parts at 943 ps (``integration_03``)
   :header-rows: 1

   * - figure
     - mission's part
     - compact part
   * - ``core_clk`` pin slew, SS
     - 38.5 ps
     - 31.6 ps
   * - ``core_clk`` flops at SS (least, mean, largest)
     - 157.8, 186.4, 202.8 ps
     - 161.5, 182.2, 198.5 ps
   * - ``core_clk`` memories, SS
     - 168.0 to 180.3 ps
     - 169.1 to 178.0 ps
   * - ``cfg_clk`` pin slew, SS
     - 16.7 ps
     - 19.4 ps
   * - ``cfg_clk`` flops at SS
     - 60.2, 64.2, 73.4 ps
     - 58.7, 63.1, 73.6 ps
   * - clock pin capacitance at SS, ``core_clk`` and ``cfg_clk``
     - 9.51 fF, 2.72 fF
     - 7.37 fF, 3.47 fF
   * - tightest port, SS
     - ``scan_out[23]`` +183.5 ps
     - ``coef_valid`` +219.3 ps
   * - least hold slack, FF
     - ``cfg_wdata[23]`` +10.2 ps
     - ``cfg_wdata[20]`` +10.3 ps
   * - memory pins from the flops' mean, own check, SS and FF
     - -19.0 to -6.9 ps, -14.4 to -3.5 ps
     - -14.8 to -5.1 ps, -9.1 to -2.1 ps
   * - port registers' farthest offset from the mean, SS (sign-off)
     - 27.7 ps (``signoff_21``)
     - 20.7 ps (``signoff_19``)
   * - worst register clock pin slew, TT (sign-off)
     - 33.5 ps (``signoff_21``)
     - 31.2 ps (``signoff_19``)
   * - static drop, ``VDD`` and ``VSS``
     - 0.87%, 1.01% (``signoff_21``)
     - 0.89%, 1.01% (``signoff_19``)
   * - workload power at TT
     - 48.7 mW (``signoff_21``)
     - 48.4 mW (``signoff_19``)

Against release 2.2 the compact part's flops' mean at SS arrives 13.3 ps
earlier (182.2 against 195.5 ps), its tightest port moved from
``scan_out[23]`` (+173.2 ps) to ``coef_valid`` (+219.3 ps), and its least
hold slack from ``cfg_req`` (+10.1 ps) to ``cfg_wdata[20]`` (+10.3 ps). Its
earliest memory pin is now 15.2 ps inside the own check's limit, where it
was 2.6 ps inside.

Both pin order files agree with release 2.2's in every one of the 998 rows,
and in each abstract all 257 ``pt_in_*`` and ``pt_out_*`` pairs have equal
heights and layers. In both parts every one of the 35 spare groups holds its
12 cells (35 tie cells, 70 inverters, 35 buffers, 70 NAND2, 70 NOR2 and 35
each of AOI21, OAI21, XOR2 and SDFH), and each tie cell stands where the
notes' table gives it. Both parts have chains of 209, 22 x 430 and 424 flops,
and the scan shift check passed every chain of both final netlists with
those lengths and inversions. Both final netlists have 9 lanes in each
engine.

Not checked
-----------

* The typical corner was not timed by these sessions. The clock pin slew at
  TT is sign-off's figure.
* The memories' figures rest on the kit's typical-only memory view and are
  estimates.
* The spare cells other than the tie cells were not compared with release
  2.2's places, since no list of that layout's spares was kept.
* Why the block's use of ``rec_*``, ``coef_*``, the ready outputs and the
  scan groups moved by 15 to 42 ps was not traced beyond the new placement
  and routing.
* The insertion delay was measured at 943 ps only. The mission's ports
  sessions at 833 ps gave the same means.
* ``cfg_addr[1:0]``, ``cfg_wdata[15:9]`` and ``cfg_wdata[31:25]`` have no
  timed path in either part.
* The sessions ran beside the three sign-off runs and the drop analysis of
  ``make ir-phases``, so their run times say nothing of a quiet machine.
