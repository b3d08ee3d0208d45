Run area_01: cell area, overflow and plan figures before the compact floorplan
===============================================================================

The compact part of release 2.1 puts release 2.0's RTL into a square die of
at most 19,112 um2 (138.24 um a side) at 943 ps. This run measures, on the
layouts that exist, what that die must hold: the placed cells by kind in
release 2.0 (commit ``347a9c3``, 833 ps) and release 1.2 (commit
``af82304``, 943 ps), the 2.0 RTL synthesized at 943 and at 833 ps, the cause
of release 2.0's global route overflow, and the wires that cross the
central channel and the pass-through band. The compact floorplan's figures
are derived from them at the end. Nothing here was placed or routed at the
compact size.

Inputs
------

Both layouts were read as they were built, never rebuilt. Release 2.0's
final DEF in its own build and in the build of main have the same checksum
(md5 ``4d4dfbd417c11662eb4cdf9502ccf4ff``), and the release 2.0 build was
used, since every file asked for was there. Release 1.2's build holds the
same set of results, logs and reports. Each layout's synthesized netlist
(``1_2_yosys.v``) is the one that its flow read, identical to the
``build/synth/tqr.v`` of that build.

Commands
--------

Synthesis ran twice in this checkout's own build folder, each time from a
clean ``build/synth``, and each result was copied aside::

   TQR_CORE_PERIOD=943 make synth    # kept as build/synth_943
   TQR_CORE_PERIOD=833 make synth    # kept as build/synth_833

The router (``ROUTER`` of ``tools/tools.mk``) ran ``runs/area_01/overflow.tcl``
in read-only sessions, as ``-exit -no_init -threads 4 runs/area_01/overflow.tcl``,
with the database, the window and an output folder in the environment. On
release 2.0's tree database (``4_cts.odb``, with ``4_cts.sdc``) it repeated
the flow's first global route in the session: the same routing script
(``flow/route.tcl``, which also packs the pass-through chains), pin access and
``global_route -congestion_iterations 30``. It reproduced the flow's result
exactly, 30 tracks on 29 gcell edges, and wrote a congestion report
byte for byte equal to the flow's ``congestion.rpt``. On ``5_1_grt.odb`` it
read the state after the global route's repairs without routing again.
The first session ran as follows, with ``$ROUTER`` standing for
the router, and the second the same way with ``AREA_DATABASE`` set to
``5_1_grt.odb`` and ``AREA_ROUTE=0``::

   FLOW_HOME=/opt/orfs/flow TQR_PORT_REGISTER_REACH=15.0 AREA_ROUTE=1 AREA_FLOW=flow \
     AREA_DATABASE=$RESULTS/4_cts.odb AREA_SDC=$RESULTS/4_cts.sdc \
     AREA_OUT=build/area_01/first_route AREA_WINDOW="30 110 145.726 145.726" \
     $ROUTER -exit -no_init -threads 4 runs/area_01/overflow.tcl

Each session wrote the gcells whose usage exceeds their capacity, per layer
from the gcell grid, every route guide in the north of the die with the
units at both ends of its net (followed through buffers and inverters of the
flow), and every cell placed there.

The Python scripts in ``runs/area_01`` did the rest:

.. list-table::
   :header-rows: 1

   * - script
     - what it reads and reports
   * - ``layout_cells.py``
     - final DEF, LEF and synthesized netlist: placed cells by kind
   * - ``netlist_area.py``
     - a synthesized netlist: cells, area and SLVT share by LEF area
   * - ``overflow_nets.py``
     - the router's tables: nets across each overflowed gcell edge, cells in a window, by unit
   * - ``def_cuts.py``
     - routed DEF: wires that cross cut lines, per layer and unit, and wire inside the pin margins
   * - ``region_cells.py``
     - the cell table of ``layout_cells.py``: cell area and density of floorplan regions
   * - ``floorplan_figures.py``
     - macro places, regions, areas and spare grid of a core, by the rules of ``flow/macros.tcl`` and ``flow/spares.tcl``

They ran from ``runs/area_01`` as, for example::

   python3 layout_cells.py $RESULTS/6_final.def $RESULTS/1_2_yosys.v --lef $LEFS --tsv build/release20_cells.tsv
   python3 overflow_nets.py build/area_01/first_route $RESULTS/1_2_yosys.v \
     --window 48 117 81 143.37 --band 128.25 143.37
   python3 def_cuts.py $RESULTS/6_final.def $RESULTS/1_2_yosys.v --margin 2.16 2.16 143.532 143.37 \
     --cut band_middle,x,72.846,128.25,143.37 --cut channel_middle,y,63.72,60.838,84.888
   python3 floorplan_figures.py --die 138.24 --core 2.16 2.16 136.08 136.08 --cells 8610 8690 --lef $LVT_LEF

A cell of the synthesized netlist that has no unit in its name (the
flattened logic, ``_051790_`` and the like) is given the unit of the nearest
named register or gate in the netlist, counting cells between them and
skipping nets of more than 64 pins. This is an approximation for logic that
sits between two units.

Placed cells by kind
--------------------

Cells are sorted by name. Synthesized cells are instances whose names are
in the synthesized netlist, whatever their size or Vt after the flow. The
repair cells are those of the flow's design and timing repair, named
``rebuffer<N>``, ``remap<N>`` (logic rebuilt by timing repair) and
``load_slew<N>``. No other repair name occurs in either layout.
Hold buffers are ``hold<N>``, port buffers ``input<N>`` and ``output<N>``,
the clock tree ``clkbuf_*`` (memory clock gates are synthesized cells). Tie
cells are the ``TIELOx1`` cells that repair gave their own names. Tap cells
include the row-end cells (``PHY_EDGE_ROW_*``, same master). Fill and decap
cells are left out of the total.

.. list-table:: Placed standard cells of the final layouts
   :header-rows: 1

   * - kind
     - release 1.2, 943 ps
     - um2
     - release 2.0, 833 ps
     - um2
   * - synthesized
     - 46,047
     - 7,663.26
     - 47,635
     - 7,769.97
   * - repair (``rebuffer``, ``remap``, ``load_slew``)
     - 2,545 + 183 + 16
     - 229.36
     - 2,924 + 507 + 6
     - 292.65
   * - hold buffers
     - 5,825
     - 477.86
     - 6,501
     - 524.03
   * - port buffers
     - 977
     - 72.89
     - 974
     - 74.11
   * - clock tree (leaf + upper)
     - 417 + 143
     - 88.76
     - 396 + 149
     - 87.55
   * - tie cells of repair
     - 60
     - 2.62
     - 60
     - 2.62
   * - spare cells
     - 420
     - 47.46
     - 420
     - 47.46
   * - tap cells (611) and row ends (2,486)
     - 3,097
     - 90.31
     - 3,097
     - 90.31
   * - placed standard cells
     - 59,730
     - 8,672.52
     - 62,669
     - 8,888.71
   * - fill and decap, left out
     - 54,752
     - 5,481.95
     - 55,284
     - 5,265.76
   * - macros
     - 10
     - 4,293.70
     - 10
     - 4,293.70

Both cores are 141.372 x 141.21 um (19,963.1 um2), so the utilization is
65.0% for release 1.2 and 66.0% for release 2.0. The macro halos cover
1,505.6 um2 inside the core and leave 14,163.8 um2, in which the cells'
density is 61.2% and 62.8%. The flow removed 483 and 951 synthesized
instances, and the synthesized cells that remain take 10.6% and 9.5% more
area than the whole synthesized netlist, mostly through sizing. Release 2.0's extra 216 um2
are 107 um2 of synthesized cells, 63 um2 of repair (324 more ``remap``
cells) and 46 um2 of hold buffers. SLVT cells hold 420.6 um2 of the 2.0
layout, 87.6 um2 of it in the clock tree.

The tap step's log reports 1,046 row ends, while the DEF holds 2,486, two
for each of its 1,243 row segments. The difference was not traced.

Synthesis at 943 and 833 ps
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 RTL at 943 ps
     - 2.0 RTL at 833 ps
     - release 1.2, 943 ps
   * - standard cells
     - 47,040
     - 48,586
     - 46,530
   * - registers
     - 10,093
     - 10,093
     - 10,086
   * - cell area by LEF
     - 6,949.9 um2
     - 7,097.4 um2
     - 6,926.5 um2
   * - area in the synthesis log, with macros
     - 11,077.7 um2
     - 11,225.2 um2
     - 11,054.4 um2
   * - SLVT cells (the ``vt_share`` check's measure)
     - 4,600, 9.78%
     - 8,265, 17.01%
     - 6,842, 14.70%
   * - SLVT share of the cell area
     - 7.39%
     - 13.36%
     - 11.10%
   * - clock by the layout estimate
     - met, 9 ps to spare
     - missed by 6 ps
     - met, 16 ps to spare

``signoff/checks/vt_share.py`` counts cells, not area, and it passes both
new netlists. The area column is given beside it. The 833 ps netlist is
identical to release 2.0's (md5 ``cbe352dab83fb5228fa20cbb0a6550e2``), so the
synthesis is repeatable. At 943 ps the netlist has 1,546 fewer cells,
147.5 um2 (2.1%) less area and 3,665 fewer SLVT cells. The 943 ps netlist is
kept at ``/var/cache/tqr-area/build/synth_943/tqr.v``, md5
``1a397373ea7fea3b8f9ee6e7f807cc56``, sha256
``4f9b803739465f70c810038dd9388876df8d54c55151d995932f761c290c60ef``.

Cause of release 2.0's global route overflow
--------------------------------------------

The first global route ends with 30 tracks over on 29 gcells (0.57 um
square), every one on a horizontal layer and all in the north of the die.
The repairs after it leave 21 tracks on 21 gcells in ``5_1_grt.odb``, and
detailed routing ended clean::

   [INFO GRT-9038] Overflow: 30 tracks on 29 gcell edges, 0 edges short of tracks.
   M2              376694         85387           22.67%             2 /  0 / 12
   M4              421895        156091           37.00%             1 /  0 / 14
   M6              309538         99704           32.21%             1 /  0 /  4
   [INFO GRT-9011] Tightest area (52.4, 130.0) (54.7, 132.2) um: 105% of what detailed routing can fill; 0.1% of the die is above 100%.

.. list-table:: Overflowed gcells of the first route
   :header-rows: 1

   * - x (um)
     - M2, east-west
     - M4, east-west
     - M6, east-west
     - in the band
   * - 47.88 to 48.45 (y 117.4 to 128.8)
     - 2
     - 3
     - 2
     - 2 of 7
   * - 50.73 to 57.00 (y 131.7 to 143.1)
     - 3 (4 tracks)
     - 4
     - 0
     - all
   * - 74.67 to 80.94 (y 133.4 to 140.8)
     - 2
     - 2
     - 1
     - all
   * - 34.77 to 37.62
     - 2
     - 1
     - 0
     - all
   * - 110.01 to 110.58
     - 1
     - 3
     - 1
     - all
   * - 137.37 to 137.94
     - 1
     - 1
     - 0
     - all
   * - all 29 gcells, 30 tracks
     - 11 (12 tracks)
     - 14
     - 4
     - 24 of 29

Each gcell is one track over. The five gcells outside the band lie at x
47.9 um in the logic north of the forward bank column, up to 11 um below the
band. Across the 29 gcell edges the route guides carry 181 net crossings:
73 from the pass-through (its register-to-register nets and the pin chains),
67 from the quantizer's own nets, 19 from the north input unit, 14 from the
engines, network and sequencer, and 8 from the clock and scan enable. The
rest of each edge's usage is pin access of cells placed in the gcell. After
the repairs the 21 gcell edges carry 135 crossings: 64 of the quantizer, 56
of the pass-through, 9 of the north inputs.

.. list-table:: Cells placed in x 48 to 81 um, y 117 to 143.37 um at the first route
   :header-rows: 1

   * - unit and kind
     - cells
     - um2
     - of them in the band
   * - quantizer logic (``u_quant``)
     - 2,076
     - 315.6
     - 1,492, 225.2 um2
   * - quantizer repair, hold and tree cells
     - 113
     - 9.8
     - 68, 5.6 um2
   * - network logic (``u_network``)
     - 908
     - 141.3
     - 88, 17.4 um2
   * - north input logic (``u_input``)
     - 210
     - 48.7
     - 201, 47.4 um2
   * - north port registers (``orig_port``, ``pred_port``, ``desc_data``)
     - 62
     - 22.6
     - all
   * - hold buffers of the north inputs
     - 221
     - 18.3
     - 220, 18.2 um2
   * - port buffers of the north inputs
     - 63
     - 4.6
     - all
   * - pass-through inverters between its two stages
     - 112
     - 6.9
     - 80, 5.0 um2
   * - spare cells, taps and others
     - 273
     - 21.4
     - 137, 10.4 um2
   * - all
     - 4,038
     - 589.1
     - 2,411, 356.4 um2

The pass-through registers themselves are not in this window. The first
stage stands within 14.6 um of the west pins and the second within 14.6 um
of the east pins, so 257 nets run the full width of the die between them.

The overflow therefore comes from two things placed in one strip. The 257
pass-through nets fill most of the band's M4 and M6 tracks (next section), and
the placer puts most of the quantizer into the same band: 475 um2 of its
712 um2 of cells stand there, 1,492 cells between x 48 and 81 um alone. The
band's cell density is 69.3%, the highest of any region (table below). The
quantizer's local nets on M2 and M4 are the other half of the crossings at
every overflowed edge between x 30 and 81 um. At x 110 um the north input
unit takes the quantizer's place beside the pass-through. Release 1.2 had the
same floorplan and overflowed more at its first route (51 tracks on 51
edges: M2 19, M3 1, M4 23, M6 8).

.. list-table:: Cell density of the release 2.0 regions (free area outside macros and halos)
   :header-rows: 1

   * - region
     - size (um)
     - free um2
     - cells um2
     - density
     - largest units
   * - pass-through band
     - 141.37 x 15.12
     - 2,137.5
     - 1,482.4
     - 69.3%
     - quantizer 475, north inputs 440, pass-through 192, hold buffers 155
   * - north of the bank columns
     - 141.37 x 15.93
     - 1,989.2
     - 1,204.8
     - 60.6%
     - sequencer 358, network 292, quantizer 236
   * - channel inside the halos
     - 19.73 x 97.20
     - 1,917.8
     - 1,177.9
     - 61.4%
     - inverse engine 541, network 356
   * - west of the forward column
     - 39.80 x 110.16
     - 3,772.4
     - 2,239.9
     - 59.4%
     - forward engine 885, network 697
   * - east of the inverse column
     - 39.76 x 110.16
     - 3,545.8
     - 2,256.1
     - 63.6%
     - network 1,016, reconstruction 561
   * - whole core
     - 141.37 x 141.21
     - 14,163.8
     - 8,888.7
     - 62.8%
     - 

Channel, band and pins
----------------------

The wires of release 2.0's routed DEF were counted where they cross a cut
line. Tracks are the cut's length over the layer's pitch, before the supply
straps and the router's 25% adjustment. The router's own derating over the
whole die leaves 71% of M2, 74% of M4 and 68% of M6 tracks.

.. list-table:: Wires across cut lines, release 2.0 (nets, and share of the raw tracks)
   :header-rows: 1

   * - cut
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - nets
   * - channel centre x 72.85, y 17.28 to 110.16 (east-west)
     - 265, 12%
     - 
     - 228, 13%
     - 
     - 95, 7%
     - 
     - 571
   * - channel top y 110.16, 24.05 um (north-south)
     - 
     - 165, 26%
     - 
     - 107, 22%
     - 
     - 51, 14%
     - 316
   * - channel middle y 63.72 (north-south)
     - 
     - 169, 27%
     - 
     - 147, 30%
     - 
     - 84, 23%
     - 394
   * - channel bottom y 17.28 (north-south)
     - 
     - 112, 19%
     - 
     - 101, 21%
     - 
     - 55, 15%
     - 265
   * - band at x 30.0 (east-west)
     - 95, 28%
     - 
     - 153, 50%
     - 
     - 116, 50%
     - 
     - 345 (195 pass-through)
   * - band at x 48.5
     - 120, 34%
     - 
     - 142, 46%
     - 
     - 135, 57%
     - 
     - 385 (191)
   * - band at x 72.85
     - 87, 24%
     - 
     - 170, 56%
     - 
     - 148, 63%
     - 
     - 401 (189)
   * - band at x 110.6
     - 91, 25%
     - 
     - 165, 54%
     - 
     - 144, 61%
     - 
     - 394 (223)
   * - band at x 135.0
     - 96, 26%
     - 
     - 157, 50%
     - 
     - 99, 42%
     - 
     - 351 (341)
   * - north logic at x 72.85, y 110.16 to 128.25
     - 77, 18%
     - 
     - 109, 30%
     - 
     - 71, 25%
     - 
     - 252 (68)

At the middle of the band 189 pass-through nets run inside it (27 on M2, 73
on M4, 89 on M6) and the other 68 run below it, through the logic north of
the columns. There M6 carries 148 nets against about 160 derated tracks and
M4 170 against about 232, so the band is nearly full on M6 before the
quantizer's and the inputs' own nets are added. The north pin margin takes
the rest. It holds 4,466 um of signal wire (M4 1,895, M6 1,347, M2 1,059),
2,601 um of it pass-through and 1,402 um north inputs, so the router uses
the 2.356 um above the band as band capacity. The south margin holds 1,176 um,
almost all pin escapes of the south pins, and the west and east margins 186
and 255 um.

The channel shows no overflow. Its east-west crossings use 7% to 13% of the
tracks, and its north-south wiring at most 30%, so its width is set by the
cells placed in it and by the banks' read buses, not by tracks.

.. list-table:: Signal pins
   :header-rows: 1

   * - edge
     - pins
     - layers
     - span in release 2.0
     - span in the compact die
     - tracks per pin on its layer
   * - north
     - 190
     - 95 on M5, 95 on M7
     - 102.0 um (15% to 85% of the side)
     - 96.8 um
     - 21 M5, 16 M7 in the compact die
   * - south
     - 294
     - 147 on M5, 147 on M7
     - scan and register port 126 in 44.6 um, coefficients 75 in 46.6 um, reconstruction 91 in 25.5 um, two clocks
     - 42.1, 44.1 and 23.0 um
     - reconstruction, the tightest: 10.5 M5, 7.9 M7
   * - west
     - 257
     - 129 on M4, 128 on M6
     - the band, 15.12 um
     - the band, 15.12 um
     - 2.45 M4, 1.84 M6
   * - east
     - 257
     - 129 on M4, 128 on M6
     - the band, 15.12 um
     - the band, 15.12 um
     - 2.45 M4, 1.84 M6

The west and east pins alone take 6.19 um of M4 tracks (41% of the band's)
and 8.19 um of M6 tracks (54%). The M6 pins set the least band height that
could hold the pins at all, 8.2 um. The north and south pins need a few
percent of their edges' tracks.

Compact floorplan figures
-------------------------

The figures follow from the flow's scripts with the compact core, the same
channel, band and halo settings, and the rules above.

Die and core. The die is 138.24 um square (64 steps of 2.16 um),
19,110.3 um2 and 90.0% of release 2.0's. The core keeps a 2.16 um margin on
every edge and is 133.92 um square (2,480 sites of 0.054 um, 496 rows of
0.27 um), 17,934.6 um2.

Pin margins. The south margin must stay a multiple of 2.16 um, so that the
prediction macro's M4 pins lie on M4 tracks, and it carries the south pins'
escapes. The north margin carries band overflow wiring today, 4,466 um in
2.356 um. At 2.16 um it keeps 45 M4 and 33 M6 tracks above the band, where
release 2.0 had 49 and 36, so it must not shrink further. The west and east
margins hold only the pass-through pins (0.084 um shapes) and their entry
wires, and 2.16 um keeps the rows and sites on their grids. No edge needs
more than 2.16 um.

Channel. The channel stays 24.0 um (24.05 um between the columns after site
snapping). Its wiring would fit in less, but it holds 1,178 um2 of the
inverse engine's and the network's cells at the core's average density, and
its width only moves area between the channel and the engine regions
beside the columns, since the free area of the core does not depend on it.

Band. The band stays 15.12 um (56 rows). Its pins need 8.2 um, the 257
pass-through nets already fill the M6 tracks at its middle and spill 68
nets below it, and the overflow lies inside it. A lower band would push
more of the bus into the logic north of the columns, which shrinks from
15.93 to 10.80 um in the compact part. The data point to keeping other
logic out of the band, rather than to another height, as the way to remove
the overflow, which was not tried here. The quantizer's 475 um2 inside the
band and its local nets are the part that the floorplan can move.

.. list-table:: Release 2.0 and the compact part
   :header-rows: 1

   * - figure
     - release 2.0
     - compact part
   * - die
     - 145.726 um, 21,236.1 um2
     - 138.24 um, 19,110.3 um2
   * - core
     - 141.372 x 141.21 um, 19,963.1 um2
     - 133.92 x 133.92 um, 17,934.6 um2
   * - pin margins (west, south, east, north)
     - 2.16, 2.16, 2.194, 2.356 um
     - 2.16 um each
   * - macros, halos inside the core
     - 4,293.7 um2, 1,505.6 um2
     - 4,293.7 um2, 1,505.6 um2
   * - free area outside macros and halos
     - 14,163.8 um2
     - 12,135.2 um2 (-14.3%)
   * - placed standard cells
     - 8,888.7 um2 at 833 ps (measured)
     - about 8,600 to 8,700 um2 at 943 ps (estimate)
   * - utilization
     - 66.0%
     - 71.9% to 72.4%
   * - density outside macros and halos
     - 62.8%
     - 71.0% to 71.6%
   * - channel, band
     - 24.05 um, 15.12 um (y 128.25 to 143.37)
     - 24.05 um, 15.12 um (y 120.96 to 136.08)
   * - bank columns
     - x 44.118 and 84.888, y 17.28 to 110.16
     - x 40.392 and 81.162, y 15.12 to 108.00
   * - residual and prediction macros
     - (2.160, 82.080), (126.792, 2.160)
     - (2.160, 75.600), (119.340, 2.160)
   * - logic north of the columns
     - 15.93 um high, 1,989 um2 free
     - 10.80 um high, 1,265 um2 free (-36%)
   * - logic south of the columns
     - 12.96 um high
     - 10.80 um high
   * - engine regions beside the columns
     - 20.92 and 20.86 um wide
     - 17.19 and 17.14 um wide
   * - band free area
     - 2,137.5 um2
     - 2,024.9 um2
   * - spare groups on the 7 x 7 grid
     - 35 of 49
     - 33 of 49

The cell estimate takes the 943 ps netlist's 6,949.9 um2, grows it by the
10.6% that release 1.2's flow added to its synthesized cells at 943 ps
(7,689 um2), and adds release 1.2's flow cells (1,009 um2) with the tap cells
scaled to the smaller core (about -5 um2), which gives about 8,690 um2.
Release 2.0's growth of 9.5% gives about 8,610 um2. Both exceed the
floorplan check's ceiling of 70%, so the compact part needs its own ceiling.
If release 2.0's band content (1,482 um2) were placed again in the compact
band, its density would rise from 69.3% to 73.2%.

Spare grid. ``floorplan_figures.py`` applies the spare script's rules (group
centres of a 7 x 7 grid, the lower row of even index, a group dropped when a
row is cut there or its rows meet a macro's halo plus 2.16 um). On release
2.0's core it drops the same 14 grid points as the flow's log (0 4, 0 5,
2 1 to 2 5, 4 1 to 4 5, 6 0, 6 1) and keeps 35. On the 133.92 um core the grid
pitch is 19.131 um and the centres lie at 11.72, 30.86, 49.99, 69.12, 88.25,
107.38 and 126.51 um. The same 14 points fall on macros or their halos, and
grid points 2 0 and 4 0 (x 49.99 and 88.25, y 11.72 um) are dropped too. Their
rows at 11.34 and 11.61 um lie inside the keep-out of bank 3 in each column, which begins at
15.12 - 4.32 = 10.80 um. 33 groups (396 cells) remain, and every group name
from ``spare_12`` on shifts. The two groups fit on the rows at 10.26 and 10.53
um, which end exactly at the keep-out, so moving a blocked group to the
nearest free pair of rows keeps 35.

What was not measured
---------------------

No compact floorplan was built, placed or routed. Its cell area, utilization
and density are estimates from the two layouts' growth over synthesis, and
its congestion was not measured. The 943 ps netlist was not run through the
flow or the equivalence check, and no timing was run in this record beyond
synthesis's own estimate. The cut counts use raw tracks, and the derated
capacities quoted are the router's whole-die averages, not the band's own.
The nets across an overflowed edge account for part of its usage only, the
rest being pin access inside the gcell, and the unit of a flattened cell is
the nearest named one, which can misplace logic between two units. The
spare figures model the tap cells' spans as absent, which can shift a group
by a few sites. The tap step's count of row ends was not reconciled with the
DEF.
