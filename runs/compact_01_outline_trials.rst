Run compact_01: outline and setting trials of the compact part
==============================================================

The compact part of release 2.1 lays out release 2.0's RTL, synthesized at
943 ps (``build/synth_compact/tqr.v``, 47,040 cells, 9.8% SLVT by count), in
a square die of at most 19,112 um2. Run ``area_01`` derived a 138.24 um die
with a 2.16 um pin margin on every edge and the mission's channel (24 um)
and band (15.12 um), and estimated 71.9% to 72.4% utilization. This run builds
that outline and two smaller ones, and one setting at 138.24 um, and judges
each at global route, since detailed routing is started only on a global
route whose overflow is near zero.

Commands
--------

The compact layout is the flow variant ``compact``, built through the GDS.
Each trial is a variant of its own, built from the same netlist and scripts
through the timing ECO, with only the die and core changed (the core keeps
the 2.16 um margin on every edge) and, for the last, one placement setting::

   make gds-compact
   make compact-trial TRIAL_SIDE=136.08
   make compact-trial TRIAL_SIDE=133.92
   make compact-trial TRIAL_SIDE=138.24 TRIAL_NAME=density TRIAL_VARS="PLACE_DENSITY_LB_ADDON=0.10"

The smaller sides step down by 2.16 um (8 rows), about 574 um2 of core a
step. The south margin stays 2.16 um in every trial, so the prediction
macro's M4 pins stay on their tracks. The density trial lowers the
placement's density aim from the flow's ``PLACE_DENSITY_LB_ADDON`` of 0.20
to 0.10, to spread the cells of the band and the logic below it.

``compact-trial`` does not run the floorplan check. Each trial's placed
database (``3_place.odb``) was therefore written out as DEF by the router in
a read-only session (``tools/export_layout.tcl``), and the check was run on
it by hand::

   python3 flow/check_floorplan.py --part compact compact_136_08.def

Every item passed on all three trials, the macro track items included.
The compact layout's own placement is checked by ``make
check-floorplan-compact`` in CI.

Results
-------

The overflow is that of the first global route (the ``Total`` line of
``5_1_grt.log``). Setup and hold are the flow's own figures after the timing
ECO (``eco: after`` in ``5_5_eco.log``), from its own extraction and not
from sign-off. Utilization and density are the floorplan check's figures:
cells without taps and fill over the core, and over the core less each
macro with its halo.

.. list-table::
   :header-rows: 1

   * - figure
     - 138.24 um (``compact``)
     - 138.24 um, density aim 0.10
     - 136.08 um
     - 133.92 um
   * - die
     - 19,110.3 um2
     - 19,110.3 um2
     - 18,517.8 um2
     - 17,934.6 um2
   * - core
     - 133.92 um, 17,934.6 um2
     - 133.92 um, 17,934.6 um2
     - 131.76 um, 17,360.7 um2
     - 129.60 um, 16,796.2 um2
   * - utilization and density at placement
     - +21.98 ps, +8.83 ps
     - 68.6%, 67.5%
     - 70.8%, 70.9%
     - 73.2%, 74.6%
   * - global route overflow, tracks
     - 11 (M2 8, M4 3)
     - 26 (M2 9, M4 16, M6 1)
     - 127 (M2 27, M4 88, M6 12)
     - 110 (M2 25, M4 72, M6 13)
   * - overflowed gcells in the band, below it (congestion report)
     - 9, 2
     - 21, 3
     - 105, 2
     - 83, 5
   * - tightest area of the global route
     - x 117.4 to 119.7, y 125.4 to 127.7 um, 108%
     - x 114.0 to 116.3, y 128.8 to 131.1 um, 106%
     - x 119.7 to 122.0, y 119.7 to 122.0 um, 109%
     - x 114.0 to 116.3, y 119.7 to 122.0 um, 108%
   * - detailed route violations, after routing and after the ECO
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - setup slack at SS, 943 ps
     - +22.07 ps
     - +24.58 ps
     - +21.09 ps
     - +10.96 ps
   * - hold slack at FF
     - +9.28 ps
     - +9.38 ps
     - +9.11 ps
     - +9.25 ps
   * - SLVT share of logic cells
     - 4.12%
     - 3.63%
     - 3.22%
     - 3.74%
   * - spare groups moved off a keep-out
     - grid points 2 0 and 4 0, 1.08 um
     - 2 0 and 4 0, 1.08 um
     - 2 0 and 4 0, 3.24 um
     - 2 0 and 4 0, 3.24 um; 0 3 and 6 2, 0.54 um

Every trial kept 35 spare groups. The congestion report is written after
the first design repair, so its gcell counts can differ from the first
route's. The compact layout's final figures, after fill, are those of the
floorplan check: utilization 71.7% (8,570 um2 of cells, 4,294 um2 of
macros, core 17,935 um2), 57,257 cells without taps and fill, and density
72.2% in the 11,863 um2 outside macros and halos.

The trials were run first with an intermediate version of the memory clock
gate script (run ``clock_02``) and then again with the final one. The
overflow and the order of the outlines did not change.

.. list-table::
   :header-rows: 1

   * - trial
     - overflow, intermediate script
     - overflow, final script
     - setup, intermediate script
     - setup, final script
   * - 136.08 um
     - 129
     - 127
     - +20.16 ps
     - +21.09 ps
   * - 133.92 um
     - 101
     - 110
     - +13.78 ps
     - +10.96 ps
   * - 138.24 um, density aim 0.10
     - 26
     - 26
     - +24.58 ps
     - +24.58 ps

Where the compact layout overflows
----------------------------------

The first global route of the 138.24 um layout ends with 11 tracks over on
11 gcell edges, each one track over, 8 on M2 and 3 on M4, all on
horizontal layers. The repairs after it leave 8. Detailed routing ends with
no violation::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              317589         72744           22.91%             1 /  0 /  8
   M4              368728        138933           37.68%             1 /  0 /  3
   Total          2182492        625914           28.68%             2 /  0 / 11

The congestion report gives each gcell's place and the nets that cross it,
but not its layer. The nets are listed below by the unit of the cells that
they connect. Nets between flattened cells of no named unit are counted in
the total only.

.. list-table:: Overflowed gcells of the compact layout (band from y 120.96 um)
   :header-rows: 1

   * - x (um)
     - y (um)
     - nets
     - pass-through
     - quantizer
     - north inputs
     - others
   * - 39.90 to 40.47
     - 117.99 to 118.56
     - 19
     - 6
     - 4
     - 1
     - network 1, clock 1
   * - 39.90 to 40.47
     - 119.70 to 120.27
     - 18
     - 8
     - 4
     - 1
     - network 1
   * - 39.90 to 40.47
     - 121.41 to 121.98
     - 16
     - 7
     - 3
     - 1
     - 
   * - 7.98 to 8.55
     - 124.83 to 125.40
     - 17
     - 11
     - 0
     - 0
     - 
   * - 26.22 to 26.79
     - 125.40 to 125.97
     - 17
     - 8
     - 3
     - 1
     - 
   * - 41.04 to 41.61
     - 125.97 to 126.54
     - 18
     - 7
     - 2
     - 2
     - clock 1
   * - 58.71 to 59.28
     - 126.54 to 127.11
     - 10
     - 2
     - 3
     - 1
     - network 1
   * - 64.41 to 64.98
     - 128.25 to 128.82
     - 13
     - 5
     - 5
     - 2
     - clock 2
   * - 117.99 to 118.56
     - 129.39 to 129.96
     - 17
     - 6
     - 0
     - 3
     - 
   * - 7.98 to 8.55
     - 131.10 to 131.67
     - 17
     - 10
     - 0
     - 0
     - clock 1
   * - 26.22 to 26.79
     - 133.38 to 133.95
     - 16
     - 8
     - 3
     - 2
     - 

Nine gcells lie in the band (y 120.96 to 136.08 um) and two in the logic
north of the bank columns, 0.7 to 3.0 um below the band, at x 39.9 um above
the west edge of the forward column. Ten of the eleven lie in the west half,
between the west pins and x 65 um, and one at x 118 um, where the north
input unit stands beside the pass-through. Pass-through nets cross every
one of them, and quantizer nets eight of them.

This is the pattern that run ``area_01`` found in release 2.0, whose 30
tracks lay between x 35 and 81 um and at x 110 and 137 um, 24 of 29 gcells
inside the band. There the 257 pass-through nets fill most of the band's M4
and M6 tracks, and the placer puts much of the quantizer into the same
strip. Measured on the compact layout with the scripts of run ``area_01``
(cells with taps, over the area outside the union of macros and halos), the
band holds 1,529 um2 of cells at 75.5% density (release 2.0: 69.3%), 434 um2
of them the quantizer's, and the logic north of the columns 863 um2 at
68.2% (release 2.0: 60.6%). The window x 2 to 66 um, y 117 to 136 um holds
459 um2 of quantizer cells at 77.3% density. The overflow is smaller than
release 2.0's although the band is denser. The compact part's placement at
943 ps differs from 2.0's at 833 ps in many ways, and which of them lowered
the overflow was not measured.

The smaller outlines overflow in the same strip. Their band keeps its
height and its 257 nets, while the logic regions below it lose area.
105 of 107 and 83 of 88 gcells of their congestion reports lie in the band,
most on M4, and their tightest areas lie at the east end of the band, at
x 114 to 122 um.

Decision
--------

The compact part keeps the 138.24 um die. It is the smallest outline tried
whose global route overflow is near zero (11 tracks, each gcell one track
over). The 136.08 and 133.92 um outlines route clean and close in the flow,
but with about ten times the overflow, so they are rejected, since detailed
routing is started only on a global route with overflow near zero. The
lower density aim did not lower the overflow (26 tracks against 11), and
21 of its 24 reported gcells lie in the band as well.

Two more levers were tried on the 138.24 um die after the decision, each
aimed at the cause, and each judged at global route (all three runs below
detail-routed with no violation; setup and hold are the flow's after its
timing ECO):

.. list-table::
   :header-rows: 1

   * - trial
     - reason
     - global route overflow, tracks
     - setup at SS, hold at FF
   * - band held to 50% density during global placement
       (``make compact-trial TRIAL_NAME=band50 TRIAL_VARS="TQR_BAND_DENSITY=50"``)
     - run ``area_01``: keep the quantizer's cells out of the band, which
       the bus fills
     - 40
     - +24.29 ps, +9.41 ps
   * - bank columns one grid step (2.16 um) further south
       (``TRIAL_NAME=shift216 TRIAL_VARS="TQR_COLUMN_SHIFT=2.16"``)
     - every overflowed gcell lies at y 118 um or above and none in the
       south, so the logic north of the columns gets 8 more rows
     - 52
     - +21.98 ps, +8.83 ps
   * - the compact layout, for reference
     - 
     - 11
     - +22.07 ps, +9.28 ps

Both made the overflow worse: the cells that leave the band crowd the
logic under it, and the rows given to the north region are taken from the
south logic. ``TQR_BAND_DENSITY`` (``flow/place.tcl`` and
``flow/band_release.tcl``) and ``TQR_COLUMN_SHIFT`` (``flow/macros.tcl``)
stay in the scripts, unset in both parts, so that these trials can be
repeated; unset, they leave both layouts byte for byte as before (the
final DEFs of both parts were rebuilt and compared).

The aim of no overflow stays open after these three attempts (density aim,
band density, column shift) with the compact layout's 11 tracks as its best
figure. Its cause is the pass-through bus and the quantizer in the same
strip under the north edge, as in release 2.0. The band's height was not
varied, because the pins alone need 8.2 um of it and M6 is already nearly
full at its middle (run ``area_01``).

Not checked
-----------

The trials stop after the timing ECO: fill, the final report, sign-off, the
static IR drop and the own clock tree check were not run on them. Their
timing is the flow's own. The compact layout's utilization and density at
placement were not read. Which layer each overflowed gcell lies on was not found, because
the report does not give it and no router session was run to read the
gcell grid. Nets between flattened cells were not traced to a unit. The
trials' floorplan checks ran on DEFs written outside the flow, not by a
make target.
