Floorplan
=========

The slice is one flat block in a square core. The two engines sit west and
east of a central channel, and the eight transpose banks stand in two columns
on either side of that channel with their pins facing into it, so that the
permutation network in the channel reaches all 512 bits of read data over a
short distance. The two sample memories sit in opposite corners, close to the
units that write and read them. A band along the north edge carries the
reference-sample bus from the west edge to the east edge, clear of the
channel.

.. code-block:: text

      north: desc_, smp_ pins (middle 70% of the edge)
    +-------------------------------------------------------------+
    | pt_in_ stage 1 |     pass-through band, 15.12 um    | stage 2 pt_out_
    |                 u_input, u_seq                              |
    | [resid MY]       [F0 MY] |           | [I0 R0]               |
    |                  [F1 MY] |  channel  | [I1 R0]               |
    |  forward engine  [F2 MY] | u_network | [I2 R0] inverse engine|
    |  u_quant         [F3 MY] |   24 um   | [I3 R0]   u_dequant   |
    |  u_regs                                  u_recon  [pred R0]  |
    +-------------------------------------------------------------+
      south: scan_, cfg_, cfg_clk, resets | core_clk, coef_ | rec_

The scripts in ``flow/`` build this floorplan on the synthesized netlist.
They find every macro, port and register by query, so the same scripts serve
every netlist of the design. The figures below come from the first
synthesis, which read 34,214 instances, unless they name the second
netlist (33,540 instances).

Outline
-------

The core is square and holds the cells and macros of the synthesized netlist
at 46% utilization. The floorplan step reads 4,878 um² of cells and
4,294 um² of macros, 9,172 um² in all, which gives a core of 19,895 um².
Rows are 0.27 um high and sites 0.054 um wide, so the core comes out as
141.16 um by 140.94 um, square to within one row. A margin of 2.16 um
(8 rows, 45 M4 tracks) on every side holds the pins, so the die is
145.7 um square. The outline is fixed at RTL freeze: the layout settings
give the die (0, 0) to (145.726, 145.726) um and the core (2.16, 2.16) to
(143.532, 143.37) um, which is what 46% gave for the netlist of that time.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells at the floorplan
     - 4,878 um²
   * - macros (2 of 16.72 x 42.0 um, 8 of 16.72 x 21.6 um)
     - 4,294 um²
   * - utilization at the floorplan
     - 46%
   * - core
     - 141.16 x 140.94 um
   * - die
     - 145.5 x 145.5 um

The scan swap, the port buffers, the clock tree and repair add area after
the floorplan. The outline was fixed at RTL freeze with 8 lanes, and the
lane count was later set to 9 from measured counts, so the placed
utilization is now about 64% (run ``synth_02``). The floorplan check
accepts a placed utilization from 44% to 70%, so that it finds both an
outline that was sized from a stale netlist and a netlist that has outgrown
its outline.

Macros
------

Every macro is placed by the flow at a position computed from the core,
and then fixed.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - place
   * - ``u_resid_mem/u_macro``
     - MY, pins east
     - against the west edge of the core, with its top one halo below the
       north band
   * - ``u_fwd_bank0..3/u_macro``
     - MY, pins east
     - a column whose east side is 12 um west of the core's centre line,
       bank 0 at the top
   * - ``u_inv_bank0..3/u_macro``
     - R0, pins west
     - a column whose west side is 12 um east of the centre line, bank 0 at
       the top
   * - ``u_pred_mem/u_macro``
     - R0, pins west
     - in the south-east corner, against the east and south edges of the core

The two bank columns are centred vertically between the south edge and the
north band. Each bank stands 2.16 um above the next, because the router
cannot reach the lowest pin of a bank that sits on another (abutted banks
left one M4 spacing fault at each of the six joints). Every macro bottom
lies on a 2.16 um grid, which is a whole number of rows (0.27 um) and of M4
tracks (0.048 um), so the M4 pins of every bank and memory lie on M4 tracks
in both orientations. Macro sides lie on the site grid. Rows are cut 2.16 um
around every macro. This halo, a placement blockage too, keeps cells off the
pin edges, where the router needs room to reach 138 pins in 21.6 um, and it
leaves every row piece between two macros at least 14 um long, so that each
piece gets a tap cell.

Central channel
---------------

The channel between the bank columns is 24 um wide. The busiest horizontal
cut through it is its middle, which is crossed by the read buses of the
four upper banks (256 wires), the three write buses that run the height of
the columns (one of 64 bits for the forward banks and two for buffers X and
Y), and the addresses and enables of the upper banks (36 wires), about 480
wires in all. M3, M5 and M7 give 61 vertical tracks per micron once the
supply straps are taken out, so 24 um carries these wires on a third of its
tracks. The rest is left to the network's own wiring and to the engine
operand paths, which cross the banks on M6 and turn down into the channel.

North band
----------

The 257 pass-through wires run east along the top of the core on M4 and M6.
These two layers give 20.8 and 13.7 tracks per micron (M6 less its supply
straps), and the wires are planned to take half of the tracks, so the band
is 257 / (0.5 x 34.5) = 14.9 um high, rounded up to 56 rows (15.12 um). No
macro stands in the band. The first pass-through stage is placed at the
west edge and the second at the east edge, each next to its pins, so the
bus crosses the block once, in the band, and never enters the channel.

Pins
----

Pins are placed by the flow in groups, evenly over a span of their edge.
Pins on the north and south edges alternate between M5 and M7, and pins on
the west and east edges between M4 and M6. The flow writes the pin order,
with each pin's edge, layer and place, to ``tqr_pin_order.csv`` in its
results.

.. list-table::
   :header-rows: 1

   * - edge
     - span
     - ports, in order
     - pins
     - pitch
   * - north
     - middle 70% of the edge
     - ``desc_*``, ``smp_valid``, ``smp_ready``, then each sample's
       ``smp_orig`` bits beside its ``smp_pred`` bits
     - 190
     - 0.54 um
   * - south, west third
     - from the corner to 3 um short of the third
     - ``scan_en``, ``scan_in[i]`` beside ``scan_out[i]``, ``cfg_rst_n``,
       ``cfg_*``, ``core_rst_n``, and ``cfg_clk`` at the end
     - 127
     - 0.36 um
   * - south, middle third
     - the third, with ``core_clk`` at the centre
     - ``coef_*``, half on each side of ``core_clk``
     - 76
     - 0.63 um
   * - south, east third
     - from the third to the prediction memory's halo
     - ``rec_*``
     - 91
     - 0.28 um
   * - west
     - the north band
     - ``pt_in_valid``, then ``pt_in_data`` from bit 255 down
     - 257
     - 0.059 um
   * - east
     - the north band
     - ``pt_out_*`` in the same order, each at the height of its input
     - 257
     - 0.059 um

The reconstruction pins stop short of the prediction memory, because no
register could stand within 15 um of a pin under that macro.

Port registers
--------------

Every register that a port reaches through buffers or inverters alone is a
port register. Before global placement the flow places each of them at the
free place nearest to the point where its pin meets the core, and fixes it
there for the rest of the flow, so that repair and legalization place the
other cells around it. Registers of pins near a corner of the core go
first, because they have rows on fewer sides. On the second netlist the
farthest of the 901 port registers lies 10.6 um from its pin in the routed
layout, against the limit of 15 um. The register port's address, data,
write and request inputs and the two input valids meet logic before their
first register, so they have no port register of their own.

The pass-through bits are placed once more before global routing, after
hold repair has added its buffers. Each ``pt_in_data`` bit's port buffer,
hold buffers and first-stage register, and each ``pt_out_data`` bit's
second-stage register, inverter and port buffer, are put in one row from
the edge of the core inward, with the register farthest from the pin, so
that every bit crosses its register column once. The rows are filled from
the bottom of the band up, and the chains stand as far apart as still keeps
every register within 14.6 um of its pin. Left to legalization, these
buffers ended behind the register column, and each bit crossed it three
times, which overflowed the global route at both ends of the band.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of each net
     - use
   * - M1, M2
     - east-west
     - 0.018 um
     - 0.54 um
     - rails on the row edges
   * - M5
     - north-south
     - 0.12 um
     - 2.7 um
     - straps over the whole core, macros included, joined to the M2 rails
       and to the macros' M4 supply pins
   * - M6
     - east-west
     - 0.16 um
     - 2.7 um
     - straps
   * - M7
     - north-south
     - 0.288 um
     - 5.4 um
     - straps under the M9 straps, which join M6 to M8, because both run
       east-west
   * - M8
     - east-west
     - 1.6 um
     - 5.4 um
     - mesh
   * - M9
     - north-south
     - 1.6 um
     - 5.4 um
     - mesh, and the block's supply pins

The static drop may take 3% of the 0.63 V supply, 18.9 mV, on each rail.
The block's own grid is sized to stay near 2% when every M9 strap is fed,
which leaves about 1% for the chip's grid above the block, since the two
drops add. The drop is set in the dense clusters of the engines, where the
current of many cells runs along the 0.018 um rails and up the via stacks
from M2 to M5, so the M5 pitch sets most of it. At a 5.4 um M5 pitch the
first layout dropped 3.4%. At 2.7 um, with the pitches above, the estimate
at placement is 1.9% (119 mW at the default switching activity, sources
every 10.8 um along each M9 strap) and the flow's final report reads 1.5%.
These straps take about 11% of the M5 tracks, 17% of M6 and 13% of M7.
The memories count 30 mW in this estimate, from their typical Liberty
views, against the 28 mW of the specification (2.5 mW for each 128x64 bank
and 4 mW for each 256x64 memory), so the figures are estimates.

The vias between M6 and M7 are cut at a pitch of 0.078 um and those between
M8 and M9 at 0.114 um, because the grid generator's default pitches break
the cut spacing rules of the kit. On the routed layout the kit's deck finds
no fault on M5 to M9 and their vias beyond those that stock blocks also
show (via arrays under wide straps, and short parallel runs on M5). Signals
use M2 to M7, and M8 and M9 carry the grid alone.

Scan chains
-----------

Every flop is swapped for the kit's scan flop (SDFH) of the same drive and
threshold voltage after the floorplan, with its scan enable on ``scan_en``.
After a first global placement the flops are ordered along 5 um wide strips
of the core, up one strip and down the next, and the order is cut into
chains. Chain 0 holds the 187 flops of the ``cfg_clk`` domain, and chains
1 to 23 share the 6,725 flops of the ``core_clk`` domain, 293 each at most,
so each chain stays in one clock domain and under the limit of 500 flops.
No chain ends on the first stage of a synchronizer. The flow writes the
chains, flop by flop, to ``tqr_scan_chains.tsv`` in its results.

The SDFH has only an inverted output (QN), and each flop's scan input is
the QN of the one before it, so every stage inverts. In shift, a bit that
enters ``scan_in[i]`` lands inverted in every second flop of the chain, and
leaves on ``scan_out[i]`` inverted once for each flop of the chain.

Spare cells
-----------

The core holds 35 groups of spare cells, so that a later fix of the logic can
be made in the metal layers alone. The groups stand at the centres of a 7 x 7
grid over the core, about 20 um apart, so that every logic cell has a group
within about 14 um. A group must stay 4.32 um clear of a macro (its
2.16 um halo and as much again), because the halo's edge fills with the
macros' hold and clock buffers. A grid point that lies on a macro gets no
group. Every part takes exactly 35 groups (``TQR_SPARE_GROUPS``). Where the
grid gives fewer, the groups of points that lie only in a keep-out are moved
to the nearest pair of free rows, the shortest moves first, and the flow
stops if it can't reach 35. In the mission's part the grid alone gives 35
groups and none moves: 12 points lie on macros, and points 2 5 and 4 5 lie
beside one and get no group. Each group takes two rows, about 2.9 um wide,
and holds these LVT cells.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - cell
     - per group
     - in all
     - instance names
   * - ``TIELOx1``
     - 1
     - 35
     - ``spare_NN_tie``
   * - ``INVx2``
     - 2
     - 70
     - ``spare_NN_inv_0``, ``spare_NN_inv_1``
   * - ``BUFx2``
     - 1
     - 35
     - ``spare_NN_buf``
   * - ``NAND2x1``
     - 2
     - 70
     - ``spare_NN_nand2_0``, ``spare_NN_nand2_1``
   * - ``NOR2x1``
     - 2
     - 70
     - ``spare_NN_nor2_0``, ``spare_NN_nor2_1``
   * - ``AOI21x1``
     - 1
     - 35
     - ``spare_NN_aoi21``
   * - ``OAI21x1``
     - 1
     - 35
     - ``spare_NN_oai21``
   * - ``XOR2x1``
     - 1
     - 35
     - ``spare_NN_xor2``
   * - ``SDFHx1``
     - 1
     - 35
     - ``spare_NN_flop``

``NN`` numbers the groups from 00 to 34, column by column from the
south-west corner. The 420 cells take 47.5 um2, 0.24% of the core, and are
0.74% of the placed cells. The kit has no multiplexer cell, but a 2:1
multiplexer fits in one group (the two inverters, a NOR2 and the AOI21).

Every input of a group, the flop's clock, data, scan input and scan enable
included, is tied to the group's ``TIELOx1`` on the net ``spare_NN_tie_lo``,
and every output is left open. The cells have fixed places and are marked
dont_touch, so that buffer removal, repair and legalization leave them as
they are. The flow lists each spare cell with its place in
``spare_cells.txt`` among its reports.

The spares go in after scan stitching, in the same step of the flow, because
the stitching stops on a flop that neither ``core_clk`` nor ``cfg_clk``
reaches, and a spare flop's clock is tied low. Spare flops are on no chain.
A change that puts one to use must give it a clock and stitch it by hand. The
stitching, the scan coverage of the floorplan check and the scan shift
simulation therefore leave out flops whose names begin with ``spare_``. The
floorplan check holds every ``spare_`` cell to a tied input on every pin and
an open output instead, so a design flop that took the prefix would fail
it.

Clock tree
----------

The ``core_clk`` pin sits at the middle of the south edge. Its wire runs up
the channel to the root buffer near the centre of the core, and the first
branches stand in the channel too, so the tree is balanced about the
centre. The tree is built of SLVT buffers, which shorten the insertion
delay and so the part of it that the 5% derate takes. Clock wires are
estimated on M5, which has a third of the platform's average clock wire
resistance.

The memories' clock pins are taken off the clock net before the tree is
built, and each then gets a clock buffer of its own, fed from the net that
drives the nearest register leaf, so that the memories are clocked with the
registers around them. A memory clock pin loads as much as 40 flop clock
pins, so sharing a leaf with flops made that leaf the slowest of the tree
(see the run record of the memory clock buffers). The clock gates of
release 1.2 took those buffers' place on the net above the leaf, which
loaded that net beyond what the tree had sized it for (run ``clock_01``);
since release 2.1 each gate has a tree buffer of its own, beside the
leaves' driver and fed from the same net (run ``clock_02``). On the first
netlist the clock reaches the port registers 215 ps after the pin at the
slow corner and 133 ps after it at the fast corner, and every port register
lies within 13 ps of their mean at both corners.

The clock gates of three input stages hang one tree level above their leaf:
the pass-through's first stage and the north sample and descriptor stages.
Their inputs may change at the mean clock arrival, so a register clocked
below a gate needed three or four hold buffers on each bit, and one buffer
stage less of clock delay saves about half of them. Two levels early would
reach the root and take these port registers 49 ps from the mean, against
the limit of 30 ps.

Compact part
------------

Release 2.1 adds a compact part beside the mission's part. It is the same
RTL, with the same function, cycles, ports and pin order, laid out by the
same scripts in a square die of 138.24 um, 10% smaller in area than the
mission's, and signed off at 943 ps only. Each part keeps its outline and
plan figures in a settings file of its own (``flow/part_mission.mk`` and
``flow/part_compact.mk``), and ``TQR_PART`` chooses which one the flow
reads. Flow variants whose names begin with ``compact`` lay out the compact
part. You build it with ``make synth-compact``, ``place-compact`` and
``gds-compact``, and check it with ``early-compact``,
``check-floorplan-compact`` and ``own-checks-compact``.

The compact part is synthesized at 943 ps, not at 833 ps as the mission's
part is, so that it does not carry the cells that the faster clock costs.
That netlist holds 47,040 cells and 6,950 um² of cell area, with 9.8% SLVT
cells by count, against 48,586 cells and 7,097 um² at 833 ps (run
``area_01``).

Outline
~~~~~~~

The die may cover at most 90% of the mission's 21,236 um², which is
19,112 um² or 138.246 um a side. The side is taken on the 2.16 um grid,
64 steps, so the die is 138.24 um square (19,110.3 um²).

The pin margin stays 2.16 um on every edge. The south margin can't move by
less than 2.16 um, because the prediction macro stands on the core's south
edge and its M4 pin centres lie 0.060 + 0.048k um above its bottom. With a
margin of 2.16 um they sit on the M4 tracks (offset 0.012 um, pitch
0.048 um), and with 1.08 um every one of its 139 pins lies 0.024 um off
track, which fails the check's macro track item. Since the core is square
and its south edge fixed, a larger core needs a smaller north margin,
together with a smaller west or east one, and each 1.08 um step gives
about 290 um² of core. The north margin can't give it, because it carries
the wiring that overflows the band. Release 2.0 ran 4,466 um of signal wire
in its 2.356 um north margin, and at 2.16 um the margin keeps 45 M4 and
33 M6 tracks above the band. The west and east margins hold only the
pass-through pins and their entry wires, and keep 2.16 um (run
``area_01``).

The core is therefore 133.92 um square (2,480 sites, 496 rows,
17,934.6 um²), from (2.16, 2.16) to (136.08, 136.08) um.

Channel and band
~~~~~~~~~~~~~~~~

Both keep the mission's sizes, 24 um and 15.12 um, so the logic regions
lose about 14% of their area, not 10%. In release 2.0 the channel's wiring
uses at most 30% of its tracks. Its width only moves cell area between the
channel and the engine regions, because the free area of the core does not
depend on it. The band's pins alone need 8.2 um of M6 tracks, and the 257
pass-through nets already fill the M6 tracks at its middle, so a lower band
would push the bus into the logic below it (run ``area_01``).

.. list-table:: Floorplan figures of both parts (run ``area_01``)
   :header-rows: 1

   * - figure
     - mission's part
     - compact part
   * - die
     - 145.726 um, 21,236 um²
     - 138.24 um, 19,110 um²
   * - core
     - 141.372 x 141.21 um, 19,963 um²
     - 133.92 x 133.92 um, 17,935 um²
   * - pin margins (west, south, east, north)
     - 2.16, 2.16, 2.194, 2.356 um
     - 2.16 um each
   * - band
     - y 128.25 to 143.37 um
     - y 120.96 to 136.08 um
   * - bank columns
     - x 44.118 and 84.888 um, y 17.28 to 110.16 um
     - x 40.392 and 81.162 um, y 15.12 to 108.00 um
   * - residual and prediction memories
     - (2.160, 82.080), (126.792, 2.160) um
     - (2.160, 75.600), (119.340, 2.160) um
   * - logic north of the bank columns
     - 15.93 um high
     - 10.80 um high
   * - engine regions beside the columns
     - 20.92 and 20.86 um wide
     - 17.19 and 17.14 um wide
   * - area outside the macros and their halos
     - 14,164 um²
     - 12,135 um²

Utilization
~~~~~~~~~~~

The compact part's plan figure is 70%, and the floorplan check accepts 68%
to 76% for it. The ceiling stays 6 points above the plan, so that a netlist
that repair has grown beyond what the outline was sized for still fails.
The check measures the cells without taps and fill. For the density it
takes the core less each macro with its halo, counted one by one, so the
2.16 um strips between stacked banks, whose halos overlap, are taken off
twice (about 272 um²). Run ``area_01`` counts the taps among the cells and
takes off the union of macros and halos, which gives slightly higher
figures.

.. list-table::
   :header-rows: 1

   * - final layout
     - utilization
     - density outside macros and halos
     - measure
   * - mission's part, release 2.0
     - 65.6% (8,798 um² of cells)
     - 63.3% of 13,891 um²
     - floorplan check, on the layout of run ``signoff_11``
   * - mission's part, release 2.0
     - 66.0% (8,889 um² of cells)
     - 62.8% of 14,164 um²
     - run ``area_01``
   * - compact part
     - 71.7% (8,570 um² of cells)
     - 72.2% of 11,863 um²
     - floorplan check (run ``compact_01``)

Spare cells and supply feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the compact core the grid pitch is 19.13 um, and the lowest grid row
lies at 11.72 um, inside the keep-out of bank 3 in each column, which
begins at 10.80 um. Grid points 2 0 and 4 0 are therefore moved 1.08 um
down, onto the rows at 10.26 and 10.53 um, which end at the keep-out.
Their groups are ``spare_12`` and ``spare_21`` (run ``compact_01``). The same 14 points as in the
mission's part get no group, so every group name belongs to the same grid
point in both parts, and both keep 35 groups and 420 cells. The flow lists
each part's spare cells in its ``spare_cells.txt``.

The drop analysis of each part reads feed points taken from its own final
layout's M9 straps, because 7 of the 28 VSS points of the mission's part
(at y 143.379 um) lie outside the compact die. ``make power-sources-compact``
writes ``signoff/tqr_compact_sources.toml`` from the compact final layout.
The compact part's static drop is 0.89% (6.20 mV at bank ``u_inv_bank2``) on VDD and
1.01% (7.10 mV at the prediction memory) on VSS (run ``signoff_19``).

Outline trials
~~~~~~~~~~~~~~

The 138.24 um die is the smallest square tried whose global route overflow
is near zero. Its layout ends the global route with 11 tracks over, each
gcell one track over, nine of them in the band and two just below it, where
the pass-through bus and the quantizer's own nets meet as in release 2.0.
Detailed routing ends without a violation. Dies of 136.08 and 133.92 um
route clean and meet timing in the flow, but leave 127 and 110 tracks of
global route overflow, and a lower density aim at 138.24 um leaves 26, so
none of them was kept (run ``compact_01``). The aim of no overflow stays
open.

Checking a layout
-----------------

``flow/check_floorplan.py`` holds a placed or routed DEF to the targets on
this page: a square core, a utilization from 2 points below the part's
plan figure up to its ceiling (44% to 70% for the mission's part, 68% to
76% for the compact part), the macros' places, orientations, grid and
tracks, no cell in a macro halo once the cells are legalized, every pin on
its edge, span and layer, every port register within 15 um of its pin,
exactly 35 spare groups with every spare cell tied and unused, 24
chains of at most 500 flops in one clock domain each that hold every flop
but the spares, and the routing layers. Signal wires, their vias and the
signal pins must stay on M1 to M7, and every wire above M7 must belong to a
supply net. The layers of a via are read from the technology LEF or from
the DEF's own via definitions, so that a via from M7 up to M8 counts as
metal on M8. The check prints one line for each item and exits with 1 if
any fails. Its utilization line also gives the count of placed cells and
their density outside the macros and halos, which nothing limits. The
option ``--part`` (``mission``, the default, or ``compact``) chooses the
part whose settings apply.

CI runs it on the placed DEF of each part, which holds no signal wires yet
(``make check-floorplan`` and ``make check-floorplan-compact``). The own
check ``floorplan-final`` runs it with ``--routed`` on the final DEF, where
it also fails if no signal net carries a wire, because the layer items
would then judge nothing.

.. code-block:: text

   python3 flow/check_floorplan.py build/flow/results/asap7/tqr/place/3_place.def
   python3 flow/check_floorplan.py --routed build/flow/results/asap7/tqr/base/6_final.def
   python3 flow/check_floorplan.py --part compact build/flow/results/asap7/tqr/compact_place/3_place.def

``tests/cases/floorplan_faults.py`` makes faulty copies of a DEF and passes
only if the check fails on each of them with the expected item.

.. list-table::
   :header-rows: 1

   * - fault
     - expected item
     - DEF
   * - forward bank 2 turned to R0
     - ``macro u_fwd_bank2 orientation``
     - placed and final
   * - ``pt_in_data[0]`` moved to the south edge
     - ``pins``
     - placed and final
   * - the first design flop renamed with the ``spare_`` prefix
     - ``spare cells``
     - placed and final
   * - every spare cell and tie net removed
     - ``spare cells``
     - placed and final
   * - the last spare group removed, as a keep-out that dropped it would
     - ``spare cells``
     - placed and final
   * - a signal wire on M8
     - ``routing layers``
     - final (``--routed``)
   * - a signal via from M7 to M8
     - ``routing layers``
     - final
   * - ``scan_en`` as a special net with a stripe on M9
     - ``supply layers``
     - final
   * - every signal wire removed
     - ``routed nets``
     - final
