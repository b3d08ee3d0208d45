Integration notes
=================

The TQR slice is delivered as a hard block, ``tqr``, for the encoder's top
level, which places four of them. The block is a square of 145.726 um with
ten SRAM macros inside. Every signal port is a pin on its outline, its two
supplies are M9 straps, and you time it at the chip level from its Liberty
views. What the block does at its ports is specified in the interface
description.

Release 2.0 is one layout, timed at the mission's core period of 943 ps and
at the 1.2 GHz grade's 833 ps. Its clock insertion delay and port timing
were measured on its final layout at both periods in run
``integration_01``, and the tables of Clocks and Port budgets give those
figures. The other figures on this page come from the layout of release
1.2, run ``signoff_09``, which gave ``SIGNOFF PASS``, unless a table names
another run. Release 2.0 keeps release 1.2's outline, pins and pin order,
and its Liberty views in ``views/`` carry its own clock and port figures,
which ``figures.txt`` of ``make views`` lists. Figures that depend on the
layout carry their run in a table column and change with the next layout.

Release 1.2
-----------

Release 1.2 is a new implementation of register file revision 2, which
release 1.1 brought in as an ECO, with its power cut from 74.4 to 48.3 mW
at the workload (power description). Its abstract's outline, 1,000 pins and
pin order equal release 1.1's, so you place, connect, clock and power it in
the same place and the same way. ``ID`` reads 0x54515202, as in release
1.1.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - item
     - release 1.0
     - release 1.1
     - release 1.2
   * - ``ID``
     - 0x54515201
     - 0x54515202
     - 0x54515202
   * - ``ERR_FLAG``
     - revision 1
     - revision 2
     - revision 2
   * - scan chain 0 (``cfg_clk``)
     - 187 flops, inverted
     - 209 flops, inverted
     - 209 flops, inverted
   * - scan chains 1 to 22 (``core_clk``)
     - 428 flops, true
     - 428 flops, true (chain 6: 437, inverted)
     - 430 flops, true
   * - scan chain 23 (``core_clk``)
     - 406 flops, true
     - 406 flops, true
     - 417 flops, inverted
   * - spare cells
     - none
     - none
     - 420 in 35 groups (Spare cells)
   * - power at the workload, TT
     - 74.4 mW
     - 74.4 mW
     - 48.3 mW
   * - setup slack at SS, hold slack at FF
     - +29.4 ps, +8.2 ps (``signoff_05``)
     - +29.4 ps, +3.5 ps (``signoff_07``)
     - +28.9 ps, +8.8 ps (``signoff_09``)

Each memory macro is now clocked through a clock gate of its own, enabled
by its ``ce``, and more registers sit behind gates; nothing changes at the
ports. In scan, apply both resets after shift and capture before you run
the block again, as after power-up.

Write your register software for revision 2 from the interface description.
Its error-flag procedure writes 1 to ``ERR_FLAG`` before it reads
``ERR_COUNT``, which revision 1 did not need.

Instantiation
-------------

Instantiate the module ``tqr``. It has no parameters. The MAC lane count of
its two matrix engines is fixed when the block is built (``LANES`` in
``rtl/tqr_pkg.sv``). The final netlist of release 2.0 has 9 lanes in each
engine (run ``integration_01``), and the rates that the interface
description gives are those of 9 lanes.

.. list-table::
   :header-rows: 1
   :widths: 16 40 28 16

   * - interface
     - inputs
     - outputs
     - clock
   * - clocks, resets
     - ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``
     -
     -
   * - descriptor
     - ``desc_valid``, ``desc_width[1:0]``, ``desc_height[1:0]``,
       ``desc_split_kind[1:0]``, ``desc_split_dir``, ``desc_split_pos``,
       ``desc_intra``, ``desc_implicit``, ``desc_qp[6:0]``,
       ``desc_reuse``, ``desc_tag[7:0]``
     - ``desc_ready``
     - ``core_clk``
   * - samples
     - ``smp_valid``, ``smp_orig[79:0]``, ``smp_pred[79:0]``
     - ``smp_ready``
     - ``core_clk``
   * - coefficients
     -
     - ``coef_valid``, ``coef_data[63:0]``, ``coef_last``,
       ``coef_error``, ``coef_tag[7:0]``
     - ``core_clk``
   * - reconstruction
     -
     - ``rec_valid``, ``rec_data[79:0]``, ``rec_last``, ``rec_error``,
       ``rec_tag[7:0]``
     - ``core_clk``
   * - register port
     - ``cfg_req``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - ``cfg_ack``, ``cfg_rdata[31:0]``
     - ``cfg_clk``
   * - pass-through
     - ``pt_in_valid``, ``pt_in_data[255:0]``
     - ``pt_out_valid``, ``pt_out_data[255:0]``
     - ``core_clk``
   * - scan
     - ``scan_en``, ``scan_in[23:0]``
     - ``scan_out[23:0]``
     - see Scan

The supplies ``VDD`` and ``VSS`` are pins of the abstract and the GDS only.
The netlist has no supply ports. Note that the coefficient and
reconstruction outputs have no ready, so each of their sinks must take
every beat that the block offers (interface description, Ports).

``make views`` writes every file that you read into ``build/views/``, from
the final layout, and runs the flow first where that layout is out of date.
Each text view begins with a header line that names ``make views`` and the
layout that it was written from. ``make release-views`` then copies the
abstract, both Liberty views, the constraints and the pin order into
``views/``, which the repository keeps. The GDS, netlist, parasitics and scan
chains stay build outputs. The sign-off holds every copy in ``views/`` to the
view that ``make views`` writes from the signed-off layout.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - view
     - file
     - content
   * - layout
     - ``tqr.gds``
     - the block with the kit's cells merged, and the two memories as
       empty cells, because the kit has no layout for them
   * - abstract
     - ``tqr.lef``
     - outline, pins, supply straps and the obstruction of M1 to M9
   * - timing, slow corner
     - ``tqr_ss.lib``
     - SS, 0.63 V, 100 C
   * - timing, fast corner
     - ``tqr_ff.lib``
     - FF, 0.77 V, 0 C
   * - netlist
     - ``tqr.v``
     - flat, the kit's cells and the ten memory instances
   * - parasitics
     - ``tqr.spef``
     - one set for every corner, since ASAP7 has one set of extraction
       rules
   * - constraints
     - ``tqr.sdc``
     - the functional constraints as timed on the layout
   * - constraints of the timing models
     - ``tqr_model.sdc``
     - the same without the port driving cells
   * - pin order
     - ``tqr_pin_order.csv``
     - every signal pin with its edge, place along the edge, layer and
       centre (see Placement)
   * - scan chains
     - ``tqr_scan_chains.tsv``
     - chain, position from ``scan_in``, clock and instance of every scan
       flop

Each Liberty view is written in a session that loads only its own corner,
from constraints without the port driving cells, so that the fast view
holds the fast clock-to-output arcs and no arc counts a driver of yours. To
simulate the netlist you also need the kit's cell models and models of the
two memories, ``fakeram_256x64`` and ``fakeram7_128x64`` (the testbench's
are in ``tb/models``). ``make views`` also writes ``figures.txt``, in which
``flow/view_figures.py`` compares the views with each other and the pins with
their planned edges, and lists each port's arcs against its budget.

Placement
---------

The outline runs from (0, 0) to (145.726, 145.726) um. The block's cells and
memories lie in its core, from (2.16, 2.16) to (143.532, 143.37) um, so none
of them comes nearer than 2.16 um to the outline. The pins sit on the
outline, in groups.

.. list-table::
   :header-rows: 1
   :widths: 18 26 34 10 12

   * - edge
     - span (um)
     - ports
     - pins
     - layers
   * - north
     - x = 22.1 to 123.6
     - ``desc_*``, ``smp_*``
     - 190
     - M5, M7
   * - south, west third
     - x = 1.2 to 47.1
     - ``scan_*``, ``cfg_*``, both resets, ``cfg_clk`` at the east end
     - 127
     - M5, M7
   * - south, middle third
     - x = 48.9 to 96.8
     - ``coef_*``, with ``core_clk`` at x = 72.848
     - 76
     - M5, M7
   * - south, east third
     - x = 98.3 to 123.5
     - ``rec_*``
     - 91
     - M5, M7
   * - west
     - y = 128.3 to 143.3
     - ``pt_in_*``
     - 257
     - M4, M6
   * - east
     - y = 128.3 to 143.3
     - ``pt_out_*``
     - 257
     - M4, M6

``tqr_pin_order.csv`` has one row for each of the 998 signal pins, under a
header line and a line of column names.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - column
     - content
   * - ``edge``
     - ``north``, ``east``, ``south`` or ``west``
   * - ``order``
     - place along the edge, from 1 at its west end (north and south) or its
       south end (east and west)
   * - ``port``
     - port bit, as in the netlist (``pt_in_data[17]``)
   * - ``direction``
     - ``input`` or ``output``
   * - ``layer``
     - metal layer of the pin
   * - ``x_um``, ``y_um``
     - centre of the pin in block coordinates, in um

Neighboring pins alternate between the two layers of their edge. Each
``pt_out_*`` pin stands at the height of its ``pt_in_*`` twin, so the bus
runs straight through slices placed side by side in one row. Abutting two
slices has not been checked for DRC or timing.

The abstract obstructs M1 to M9 over the whole outline. Your router can
therefore route no signal over the block, and reaches every pin from
outside on the pin's own layer. The west and east pins are dense (257 pins
in 15.1 um, one every 0.059 um), so approach them straight in. Only the Pad
layer above M9 is free over the block, and it is meant for the bumps that
feed the supply straps. The block asks no placement halo of its own,
because its cells already stay 2.16 um inside the outline.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 24 8 18 12 26

   * - clock
     - pin
     - layer
     - functional period
     - active edge
     - pin capacitance, SS and FF
   * - ``core_clk``
     - south edge, x = 72.848 um
     - M7
     - 943 ps, or 833 ps in the 1.2 GHz grade
     - rising
     - 7.50 fF, 7.75 fF
   * - ``cfg_clk``
     - south edge, x = 47.056 um
     - M7
     - 4 ns, asynchronous
     - rising
     - 11.49 fF, 12.40 fF

Every port is sampled or launched on the rising edge of its clock. Declare
the two clocks asynchronous in your constraints. The block handles every
crossing between them inside.

The insertion delay below counts from the clock pin to the clock pins of the
block's registers and memories, midway between early and late arrival. It
was measured in an OpenROAD session for each corner on the final DEF of
release 2.0, with the parasitics that sign-off extracted from it, the kit's
libraries of that corner, and the functional constraints with their
derates. Each clock pin was driven by an ideal source at the slew that the
constraints' BUFx4 driver gives there. The tree does not depend on the core
period, and sessions at 943 and 833 ps gave the same latencies. The pin
capacitance above was read from the Liberty views of the same layout
(``figures.txt`` of ``make views``) in the same run.

.. list-table::
   :header-rows: 1
   :widths: 12 8 12 30 22 16

   * - clock
     - corner
     - pin slew
     - flops (least, mean, largest)
     - memories
     - run
   * - ``core_clk``
     - SS
     - 33 ps
     - 162.9, 190.6, 212.6 ps
     - 177.9 to 200.0 ps
     - integration_01
   * - ``core_clk``
     - FF
     - 17 ps
     - 102.8, 120.0, 140.1 ps
     - 110.9 to 132.8 ps
     - integration_01
   * - ``cfg_clk``
     - SS
     - 44 ps
     - 75.1, 76.7, 77.8 ps
     -
     - integration_01
   * - ``cfg_clk``
     - FF
     - 23 ps
     - 46.3, 48.9, 50.7 ps
     -
     - integration_01

Balance your tree so that the clock reaches the block's clock pins one mean
insertion delay ahead of your registers that exchange data with the block.
The port budgets below assume that the block's registers and yours see the
same edge. The Liberty views hold this delay in the clock pins'
clock-tree-path tables. They were written at an ideal edge of zero slew,
so their means at SS are 7 to 10 ps shorter than the table above
(``core_clk`` 183.9 ps, ``cfg_clk`` 67.6 ps). The project's
own clock tree check (own sign-off checks, Clock tree figures) also counts
the BUFx4 in front of the pin, so its means in run ``integration_01`` are
larger by 10.9 ps (SS) and 5.2 ps (FF) for ``core_clk``, and by 14.5 ps and
6.7 ps for ``cfg_clk``, whose pin loads the BUFx4 more. The same check
found every port register's clock within 27.8 ps of the mean at SS and
17.3 ps at FF.

The ``core_clk`` flops spread over 49.7 ps at SS, against 20.3 ps in
release 1.0 (run ``signoff_05``), because the first stages of the
pass-through and the north inputs are clocked one tree level early, to need
fewer hold buffers at their pins. These registers make up 301 of the 400
earliest flops. The mean is 8.4 ps shorter than in release 1.0. The
``cfg_clk`` flops are reached 13.0 ps later at SS than in release 1.0, and
that pin loads 2.9 fF more. Run ``integration_01`` did not trace which part
of the tree adds the delay.

Port budgets
------------

Each budget is the part of a clock period that your side of the pin may use,
counted from the mean clock arrival at the block's registers. The block owns
the rest of the period, from which its own 28 ps of setup uncertainty and
the register setup are taken. Every minimum budget is 0.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 18 18

   * - ports
     - clock
     - period
     - your side
     - block's side
   * - inputs ``desc_*``, ``smp_*``
     - ``core_clk``
     - 943 ps, 833 ps
     - 380 ps
     - 563 ps, 453 ps
   * - outputs ``desc_ready``, ``smp_ready``
     - ``core_clk``
     - 943 ps, 833 ps
     - 380 ps
     - 563 ps, 453 ps
   * - outputs ``coef_*``
     - ``core_clk``
     - 943 ps, 833 ps
     - 515 ps
     - 428 ps, 318 ps
   * - outputs ``rec_*``
     - ``core_clk``
     - 943 ps, 833 ps
     - 425 ps
     - 518 ps, 408 ps
   * - inputs ``pt_in_*``
     - ``core_clk``
     - 943 ps, 833 ps
     - 470 ps
     - 473 ps, 363 ps
   * - outputs ``pt_out_*``
     - ``core_clk``
     - 943 ps, 833 ps
     - 470 ps
     - 473 ps, 363 ps
   * - inputs ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - ``cfg_clk``
     - 4 ns
     - 1,600 ps
     - 2,400 ps
   * - outputs ``cfg_ack``, ``cfg_rdata``
     - ``cfg_clk``
     - 4 ns
     - 1,600 ps
     - 2,400 ps
   * - ``scan_en``, ``scan_in[23:1]``, ``scan_out[23:1]``
     - ``core_clk``
     - 943 ps, 833 ps
     - 377.2 ps, 333.2 ps (40%)
     - 565.8 ps, 499.8 ps
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``cfg_clk``
     - 4 ns
     - 1,600 ps
     - 2,400 ps
   * - every port, scan shift mode
     - its own clock, and ``scan_en`` against both
     - 10 ns
     - 4 ns
     - 6 ns

The resets have no budget. They are asynchronous at their pins, and the
block bounds the path from each reset pin to its synchronizer to 833 ps,
the grade's core period, in both bins.

Port timing
~~~~~~~~~~~

Run ``integration_01`` timed every signal port of release 2.0's final layout
against these budgets, at SS and FF and at both core periods. The sessions
were set up as for the insertion delay, but kept the constraints' BUFx4 on
every input, the clock pins included, and 10 fF on every output. Each figure
is the worst bit of its group. The block's use is the block's side less the
worst setup slack, so it counts the path inside the block, the register's
setup time or clock-to-output delay, the 28 ps of setup uncertainty and the
offset of the port register's clock from the mean. It does not depend on the
period.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 16 12 12

   * - ports
     - block's use, SS
     - setup slack, SS, 943 ps
     - setup slack, SS, 833 ps
     - hold slack, FF
     - run
   * - inputs ``desc_*``, ``smp_*``
     - 235.6 ps
     - +327.4 ps
     - +217.4 ps
     - +11.2 ps
     - integration_01
   * - outputs ``desc_ready``, ``smp_ready``
     - 225.7 ps
     - +337.3 ps
     - +227.3 ps
     - +66.9 ps
     - integration_01
   * - outputs ``coef_*``
     - 245.0 ps
     - +183.0 ps
     - +73.0 ps
     - +47.3 ps
     - integration_01
   * - outputs ``rec_*``
     - 227.4 ps
     - +290.6 ps
     - +180.6 ps
     - +48.1 ps
     - integration_01
   * - inputs ``pt_in_*``
     - 261.6 ps
     - +211.4 ps
     - +101.4 ps
     - +15.9 ps
     - integration_01
   * - outputs ``pt_out_*``
     - 250.0 ps
     - +223.0 ps
     - +113.0 ps
     - +54.3 ps
     - integration_01
   * - inputs ``cfg_*``
     - 138.4 ps
     - +2,261.6 ps
     - +2,261.6 ps
     - +10.4 ps
     - integration_01
   * - outputs ``cfg_*``
     - 176.6 ps
     - +2,223.4 ps
     - +2,223.4 ps
     - +47.1 ps
     - integration_01
   * - ``scan_in[23:1]``
     - 280.3 ps
     - +285.5 ps
     - +219.5 ps
     - +37.0 ps
     - integration_01
   * - ``scan_out[23:1]``
     - 394.6 ps
     - +171.2 ps
     - +105.2 ps
     - +60.6 ps
     - integration_01
   * - ``scan_in[0]``
     - 180.3 ps
     - +2,219.7 ps
     - +2,219.7 ps
     - +34.5 ps
     - integration_01
   * - ``scan_out[0]``
     - 180.2 ps
     - +2,219.8 ps
     - +2,219.8 ps
     - +58.1 ps
     - integration_01
   * - ``scan_en``, scan shift mode
     - 483.8 ps
     - +5,516.2 ps
     - +5,516.2 ps
     - +33.7 ps
     - integration_01

Setup is worst at SS and hold at FF for every group. The tightest port is
``coef_error`` at 833 ps, which leaves 73.0 ps of the block's 318 ps. Hold
does not depend on the period, so its slack is the same in both bins. The
functional constraints hold ``scan_en`` at 0, so it is timed in the scan
shift mode alone, against its 4 ns budget on both clocks. The inputs
``cfg_addr[1:0]``, ``cfg_wdata[15:9]`` and ``cfg_wdata[31:25]`` have no
timed path, and are left out of the register port's rows.

Hold is met at every port. The least hold slack is +10.4 ps at FF, on
``cfg_wdata[7]``, against the minimum budget of 0 from the mean clock
arrival with the constraints' BUFx4 driving the port. The flow times the
scan inputs' hold 20 ps harder than sign-off does, because the first flop
of a chain can sit on a gated clock branch up to 30 ps later than the
register from which the budget counts. The views carry the sign-off
budgets. You must still meet the hold constraint of the Liberty view at
every input port in your own timing, and add any margin that your chip
needs on your side of the pin.

Resets
------

Each reset is active low and asynchronous at its pin. It passes a
two-stage synchronizer of its own clock, so it takes effect at the third or
fourth edge of that clock after its assertion and ends at the third or
fourth edge after its release. Keep both
clocks running while their reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - reset
     - minimum length
     - order
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - asserted at power-up together with ``core_rst_n``
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - at power-up, held until at least four ``cfg_clk`` cycles after
       ``cfg_rst_n`` was asserted

After power-up either reset can be asserted alone at any time. What each
reset clears and keeps is given in the interface description (Resets).

Supply
------

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 26 for each
net, which run north to south over the whole core. Your grid must meet them
at their pitch and offset. The power-grid script places them with a pitch of
5.4 um and an offset of 2.0 um from the core's west edge, and the layout
gives these positions in block coordinates.

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 14 30

   * - net
     - strap centres, x (um)
     - width
     - pitch
     - extent, y (um)
   * - ``VSS``
     - 4.16 + 5.4 n, n = 0 to 25
     - 1.6 um
     - 5.4 um
     - 2.151 to 143.379
   * - ``VDD``
     - 6.86 + 5.4 n, n = 0 to 25
     - 1.6 um
     - 5.4 um
     - 2.151 to 143.379

The two nets alternate every 2.7 um, 1.1 um apart. If you place the block
with its x axis mirrored (MY or R180), the straps lie at 145.726 um minus
these positions. Because the abstract obstructs M9 over the outline, your grid
joins the straps from above, through the Pad layer and its bumps. Where your
own M9 mesh runs beside the block, keep it on the same pitch and phase.

The static drop may take 3% of the supply on each rail, for the chip and the
block together, because the drops of the two levels add. The block's drop
analysis fed each rail at assumed bump positions. It assumes flip-chip bumps
on a 50 um square grid for each rail, with a ``VDD`` bump over the centre of
the block and the ``VSS`` grid shifted by 25 um in x and y. Each bump has a
16 um pad that feeds every strap of its rail within 8 um of the bump centre.

.. list-table::
   :header-rows: 1
   :widths: 10 26 40 24

   * - rail
     - bump centres, x and y (um)
     - straps fed, x (um)
     - feed points
   * - ``VDD``
     - 22.863, 72.863, 122.863
     - 17.66, 23.06, 28.46, 66.26, 71.66, 77.06, 120.26, 125.66
     - 24, at the bumps' y
   * - ``VSS``
     - -2.137, 47.863, 97.863, 147.863
     - 4.16, 41.96, 47.36, 52.76, 90.56, 95.96, 101.36
     - 28, at the bumps' y, or at a strap end for a bump past the outline

``signoff/tqr_sources.toml`` lists every point, and
``signoff/power_sources.py`` derives them from the final DEF. If your bumps
lie elsewhere, or fewer of them reach the block, the drop below no longer
holds, and the analysis must be run again with your positions.

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 20 14 16

   * - rail
     - block's drop
     - share of 3%
     - left to your grid
     - worst at
     - run
   * - ``VDD``
     - 6.12 mV, 0.87%
     - 29%
     - 2.13%
     - ``u_inv_bank2``
     - signoff_09
   * - ``VSS``
     - 6.99 mV, 1.00%
     - 33%
     - 2.00%
     - ``u_pred_mem``
     - signoff_09

The drop was analysed at 0.70 V, the kit's typical supply, with the power of
the sustained workload, 48.3 mW at TT, in which each 128x64 memory counts
2.5 mW and each 256x64 memory 4 mW as the specification gives, on top of
what the kit's memory model charges while its gated clock runs (run
``signoff_09``). The power by group is in the power description.
Your share is the drop from your bumps to the block's straps at the feed
points.

Spare cells
-----------

The slice carries 420 spare cells in 35 groups for a later change that
alters only the metal layers. The groups sit at the centres of a 7 x 7 grid
over the core, about 20 um apart, and none lies within 4.32 um of a memory
macro. Every spare cell is LVT and its name begins with ``spare_``, followed
by the group number (``00`` to ``34``, column by column from the south-west
corner) and the kind.

.. list-table::
   :header-rows: 1

   * - cell
     - per group
     - in all
     - instance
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

The spares take 47.5 um2 (0.24% of the core) and leak about 0.44 uW at the
typical corner. The flow lists every spare with its master and place in
``spare_cells.txt`` among its reports.

Every input of a group, the flop's clock, data, scan input and scan enable
included, is tied low by the group's ``TIELOx1`` on the net
``spare_NN_tie_lo``, and every output is open. To use a spare, you
disconnect the inputs that you need from that net and connect them and the
output to the logic. The tie cell stays in place for the inputs that remain.
The kit has no multiplexer cell, but a 2:1 multiplexer fits in one group
(two inverters, the NOR2 and the AOI21).

Spare flops are on no scan chain. Their clock is tied low, so the scan
stitching, which accepts only flops on ``core_clk`` or ``cfg_clk``, would
stop on them, and the spares are therefore inserted after it. The stitching,
the floorplan check's scan coverage and the scan shift simulation leave out
flops whose names begin with ``spare_``. The chain lengths and the scan
figures above count design flops only. A change that gives a spare flop a
clock must also stitch it into a chain, or list it as a flop without scan.

Known limits of the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~

The spares serve a metal-only change, which no release has made yet. Such
a change must allow for the following:

* The floorplan check fails any ``spare_`` input that is not on its
  group's tie net and any spare output that drives a load, so it fails
  every layout in which a spare is used. A metal-only change must give the
  check its list of spare connections, with the listed spares connected
  exactly so and the rest tied and open, and a bad input in which a listed
  spare is left tied. The own checks must then read the changed layout,
  not the layout that the change started from.
* The spare cells and their tie nets carry ``dont_touch``, so the flow's
  repairs leave them alone. The script that connects a spare must clear
  the flag on the cells and nets that it changes and set it again on the
  spares that stay unused.
* A net to be tapped that already runs on V4 or above can't be rerouted
  when the change freezes V4 to M9.
* A register reset that overlaps a core reset can hand the core the
  settings from before the register reset. A change that moves a reset
  value must take this into account, and its bench reset runs need case
  units whose settings equal the new reset values.

Scan
----

Every flop of the block is a scan flop of the kit (SDFH), on one of 24
chains. Chain 0 holds every ``cfg_clk`` flop and chains 1 to 23 the
``core_clk`` flops, so no chain crosses a clock domain. ``scan_in[i]`` and
``scan_out[i]`` are the ends of chain ``i``, and ``scan_en`` enables shift
on every chain.

In scan shift mode you hold ``scan_en`` at 1 and run both clocks at 10 ns
(100 MHz), in phase, as the shift constraints take them. These constraints
leave ``scan_en`` free, so its paths to the scan flops and clock gates of
both clocks are timed, against ``core_clk`` and against ``cfg_clk``, with the
port budget of the table above. In functional operation ``scan_en`` must be
0.

Capture cycles run with ``scan_en`` at 0, and each capture must pulse one
clock at a time, ``core_clk`` or ``cfg_clk``. The constraints do not time hold
between the two clocks (``constraints/tqr_common.tcl``), so a capture that
pulses both clocks together can let a flop of one clock take the new value
of a flop of the other. Shift is not affected, because no chain crosses
between the clocks.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 28 20

   * - chains
     - clock
     - flops a chain
     - at ``scan_out``
     - run
   * - 0
     - ``cfg_clk``
     - 209
     - inverted
     - signoff_09
   * - 1 to 22
     - ``core_clk``
     - 430
     - true
     - signoff_09
   * - 23
     - ``core_clk``
     - 417
     - inverted
     - signoff_09

The SDFH has only an inverted output (QN), and each flop's scan input is
the QN of the flop before it, so every stage inverts. A bit that
``scan_in[i]`` holds at a rising edge reaches ``scan_out[i]`` after the
L-th edge, counting that edge as the first, where L is the chain's length.
It leaves inverted when L is odd and true when L is even, so chains 0 and 23
invert and chains 1 to 22 do not. Inside a chain the bit stands inverted in every
second flop, which you need when you load or read a pattern.
``tqr_scan_chains.tsv`` gives each chain's order. The lengths were counted in
that file of the layout of run ``signoff_09``, and the project's scan shift
check on the final netlist of the same layout found the same lengths and
inversions. The 35 spare flops are on no chain (Spare cells).

Estimates
---------

The kit gives the two memories a typical timing view only. The constraints
use it at both corners with a 10% derate each way, so these figures are
estimates:

* the timing of every path into or out of a memory, at every corner,
* the memories' clock arrival in the insertion delay table, since their
  clock pin load comes from the same view,
* the block's power and its drop on each rail, which count the memories at
  the power of the specification.

The port arcs of the Liberty views do not pass through a memory, because
every output is driven by a flop and every input meets a flop before any
memory. The flops' insertion delay does not rest on the memories either,
since each memory clock pin has a clock gate of its own in place of a
leaf buffer.
