Integration notes
=================

The TQR slice is delivered as a hard block, ``tqr``, for the encoder's top
level, which places four of them. It holds ten SRAM macros. Every signal
port is a pin on its outline, its two supplies are M9 straps, and you time it
at the chip level from its Liberty views. What the block does at its ports is
specified in the interface description.

Release 2.3 lays out both parts of release 2.2 again, from RTL in which a
rejected unit keeps its place in the ring until its discarded sample beats
are drained. Release 2.2 added what you need to place four slices in a row
(Slices in a row). Both parts have the same ports, function and cycles, and
their pins stand on the same edges and layers and in the same order. The
mission's part is a square of 145.726 um, timed at the mission's core period
of 943 ps and at the 1.2 GHz grade's 833 ps. The compact part is a square of
138.24 um (19,110.3 um2), timed at 943 ps only. Both parts are the module
and the macro ``tqr``, so a chip uses one part or the other, never both.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 34 20

   * - part
     - outline
     - core period
     - views in ``views/``
     - build outputs
   * - mission's
     - 145.726 um
     - 943 ps, and 833 ps in the 1.2 GHz grade
     - ``tqr.lef``, ``tqr_ss.lib``, ``tqr_ff.lib``, ``tqr.sdc``,
       ``tqr_1200.sdc``, ``tqr_pin_order.csv``
     - ``build/views/``, from ``make views``
   * - compact
     - 138.24 um
     - 943 ps
     - ``tqr_compact.lef``, ``tqr_compact_ss.lib``, ``tqr_compact_ff.lib``,
       ``tqr_compact.sdc``, ``tqr_compact_pin_order.csv``
     - ``build/views_compact/``, from ``make views-compact``

The GDS, netlist, parasitics and scan chains of each part are build outputs
only. The mission's part keeps release 1.2's outline, pins and pin order.
Both layouts were built again for release 2.3 and signed off in runs
``signoff_20`` (mission's part, 833 ps), ``signoff_21`` (mission's part,
943 ps) and ``signoff_19`` (compact part). Run ``integration_03`` measured
the clock insertion delay and port timing of both parts on these layouts. The
sections up to Scan describe the mission's part, apart from Spare cells,
which covers both, and Compact part gives what differs in the compact one.
Every figure that depends on a layout carries its run in a table column or
in the text.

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
``rtl/tqr_pkg.sv``). The final netlists of both parts of release 2.3 have
9 lanes in each engine (run ``integration_03``), and the rates that the
interface description gives are those of 9 lanes.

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

``make views`` writes every file of the mission's part that you read into
``build/views/``, from its final layout, and runs the flow first where that
layout is out of date. ``make views-compact`` writes the compact part's
views under the same names into ``build/views_compact/``, without
``tqr_1200.sdc``. Each text view begins with a header line that names
``make views`` and the layout that it was written from. ``make
release-views`` then copies the abstract, both Liberty views, the
constraints and the pin order of each part into ``views/``, which the
repository keeps, the compact part's under names that begin with
``tqr_compact``. The GDS, netlist, parasitics and scan chains stay build
outputs. The sign-off holds every copy in ``views/`` to the view that ``make
views`` writes from the signed-off layout.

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
     - ``tqr.sdc``, ``tqr_1200.sdc``
     - the functional constraints as timed on the layout, at 943 ps and at
       833 ps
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

This section gives the mission's part. The compact part's outline and pin
spans are in Compact part.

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
runs straight through slices placed side by side in one row. The timing
across an abutment, the placement grid and the supply of a row are given in
Slices in a row. Abutting two slices has not been checked for DRC.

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
     - 9.51 fF, 9.75 fF
   * - ``cfg_clk``
     - south edge, x = 47.056 um
     - M7
     - 4 ns, asynchronous
     - rising
     - 2.72 fF, 2.96 fF

Every port is sampled or launched on the rising edge of its clock. Declare
the two clocks asynchronous in your constraints. The block handles every
crossing between them inside.

The insertion delay below counts from the clock pin to the clock pins of the
block's registers and memories, midway between early and late arrival. It
was measured in an OpenROAD session for each corner on the final DEF of the
mission's part, with the parasitics that sign-off extracted from it, the
kit's libraries of that corner, and the functional constraints with their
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
     - 38.5 ps
     - 157.8, 186.4, 202.8 ps
     - 168.0 to 180.3 ps
     - integration_03
   * - ``core_clk``
     - FF
     - 19.4 ps
     - 100.7, 117.4, 128.2 ps
     - 103.3 to 114.3 ps
     - integration_03
   * - ``cfg_clk``
     - SS
     - 16.7 ps
     - 60.2, 64.2, 73.4 ps
     -
     - integration_03
   * - ``cfg_clk``
     - FF
     - 9.0 ps
     - 37.0, 40.1, 45.8 ps
     -
     - integration_03

Release 2.2's layout gave 163.6, 191.0 and 213.4 ps for the flops and 167.6
to 191.3 ps for the memories at SS (run ``integration_02``), so the flops'
mean is now reached 4.6 ps earlier, and the latest flop and the latest
memory about 11 ps earlier.

Balance your tree so that the clock reaches the block's clock pins one mean
insertion delay ahead of your registers that exchange data with the block.
The port budgets below assume that the block's registers and yours see the
same edge. The Liberty views hold this delay in the clock pins'
clock-tree-path tables, indexed by the pin slew (Slices in a row). The
sessions that wrote the views drove each clock pin with an ideal edge of
zero slew and found the registers' mean at SS 7.7 ps (``core_clk``,
178.7 ps) and 3.2 ps (``cfg_clk``, 61.0 ps) earlier than the table above
(``figures.txt``). With the constraints'
BUFx4 in front of the pin, as sign-off and the project's own clock tree
check (own sign-off checks, Clock tree figures) count it, the means are
199.7 ps (``core_clk``) and 68.1 ps (``cfg_clk``) at SS, and 123.4 ps and
42.2 ps at FF (run ``integration_03``). Sign-off counts the port registers'
offsets from these means.

The ``core_clk`` flops spread over 45.0 ps at SS, because the first stages
of the pass-through and the north inputs are clocked one tree level early,
to need fewer hold buffers at their pins. These registers make up all of the
400 earliest flops (run ``integration_03``). The ``cfg_clk`` pin drives a
single root buffer (``clkbuf_0_cfg_clk``), and therefore loads 2.72 fF and
sees a slew of 16.7 ps at SS.

Memory clocks
~~~~~~~~~~~~~

Each memory macro is clocked through a clock gate of its own, enabled by
its ``ce``. In release 2.1 each gate also has a tree buffer of its own
(``clkbuf_memory_<wrapper>``, for example ``clkbuf_memory_u_fwd_bank0``),
placed beside the driver of the nearest register leaf buffers and fed from
the same net, so that no tree net carries a load that it was not sized for
(run ``clock_02``). The project's own clock tree check holds each memory
clock pin within 30 ps of the flops' mean, and sign-off holds the port
registers and the clock pins' slew to its own limits.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - mission's part
     - compact part
     - run
   * - memory clock pins from the flops' mean, SS (own clock tree check,
       the flow's parasitics)
     - -19.0 to -6.9 ps
     - -14.8 to -5.1 ps
     - integration_03
   * - memory clock pins from the flops' mean, FF (same check)
     - -14.4 to -3.5 ps
     - -9.1 to -2.1 ps
     - integration_03
   * - memory clock pins from the flops' mean, SS (sign-off's parasitics,
       BUFx4 in front of the pin)
     - -18.4 to -6.1 ps
     - -13.1 to -4.2 ps
     - integration_03
   * - memory clock pins from the flops' mean, FF (same sessions)
     - -14.1 to -3.1 ps
     - -7.8 to -1.5 ps
     - integration_03
   * - port registers, farthest ``core_clk`` arrival from the mean, SS and
       FF (sign-off)
     - 27.7 ps, 16.7 ps
     - 20.7 ps, 12.5 ps
     - signoff_20, signoff_19
   * - worst slew at a register clock pin, TT (sign-off, limit 60 ps)
     - 33.5 ps
     - 31.2 ps
     - signoff_20, signoff_19

Sign-off's limit for the port registers' offset is 41.7 ps at 833 ps and
47.2 ps at 943 ps. Run ``signoff_21`` gave the same
port register offset and clock pin slew for the mission's part as run
``signoff_20``. On the flow's parasitics the own clock tree check finds the
port registers within 28.5 ps (mission's part) and 21.3 ps (compact part)
of the mean at SS (run ``integration_03``). Every memory clock pin of both
parts lies at least 11.0 ps inside the own check's 30 ps limit.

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

Run ``integration_03`` timed every signal port of the mission's final layout
against these budgets, at SS and FF and at both core periods. The sessions
were set up as for the insertion delay, but kept the constraints' BUFx4 on
every input, the clock pins included, and 10 fF on every output. Each figure
is the worst bit of its group. The block's use is the block's side less the
worst setup slack, so it counts the path inside the block, the register's
setup time or clock-to-output delay, the 28 ps of setup uncertainty and the
offset of the port register's clock from the mean. It does not depend on the
period. The column for release 2.2 gives its block's use (run
``integration_02``) where it differs by more than 5 ps.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 14 14 10 12

   * - ports
     - block's use, SS
     - release 2.2
     - setup slack, SS, 943 ps
     - setup slack, SS, 833 ps
     - hold slack, FF
     - run
   * - inputs ``desc_*``, ``smp_*``
     - 210.4 ps
     - 235.9 ps
     - +352.6 ps
     - +242.6 ps
     - +11.6 ps
     - integration_03
   * - outputs ``desc_ready``, ``smp_ready``
     - 267.0 ps
     - 231.0 ps
     - +296.0 ps
     - +186.0 ps
     - +99.6 ps
     - integration_03
   * - outputs ``coef_*``
     - 201.7 ps
     - 239.3 ps
     - +226.3 ps
     - +116.3 ps
     - +46.6 ps
     - integration_03
   * - outputs ``rec_*``
     - 169.0 ps
     - 210.9 ps
     - +349.0 ps
     - +239.0 ps
     - +44.8 ps
     - integration_03
   * - inputs ``pt_in_*``
     - 238.8 ps
     -
     - +234.2 ps
     - +124.2 ps
     - +16.8 ps
     - integration_03
   * - outputs ``pt_out_*``
     - 273.4 ps
     - 249.1 ps
     - +199.6 ps
     - +89.6 ps
     - +52.5 ps
     - integration_03
   * - inputs ``cfg_*``
     - 131.5 ps
     - 138.4 ps
     - +2,268.5 ps
     - +2,268.5 ps
     - +10.2 ps
     - integration_03
   * - outputs ``cfg_*``
     - 166.0 ps
     - 177.0 ps
     - +2,234.0 ps
     - +2,234.0 ps
     - +47.6 ps
     - integration_03
   * - ``scan_in[23:1]``
     - 283.0 ps
     - 316.4 ps
     - +282.8 ps
     - +216.8 ps
     - +35.0 ps
     - integration_03
   * - ``scan_out[23:1]``
     - 382.3 ps
     - 367.0 ps
     - +183.5 ps
     - +117.5 ps
     - +60.2 ps
     - integration_03
   * - ``scan_in[0]``
     - 166.6 ps
     - 180.2 ps
     - +2,233.4 ps
     - +2,233.4 ps
     - +30.9 ps
     - integration_03
   * - ``scan_out[0]``
     - 184.2 ps
     -
     - +2,215.8 ps
     - +2,215.8 ps
     - +61.1 ps
     - integration_03
   * - ``scan_en``, scan shift mode
     - 478.0 ps
     -
     - +5,522.0 ps
     - +5,522.0 ps
     - +29.9 ps
     - integration_03

Setup is worst at SS and hold at FF for every group. The tightest port at
833 ps is ``pt_out_data[36]``, which leaves 89.6 ps of the block's 363 ps
(release 2.2: ``coef_error``, 78.7 ps of 318 ps). At 943 ps the tightest
port is ``scan_out[23]``, with +183.5 ps, and among the functional ports
``pt_out_data[36]``, with +199.6 ps. Hold does not depend on the period, so
its slack is the same in both bins. The hold slack changed by more than 5 ps
in two rows only: the ready outputs rose from +57.6 ps to +99.6 ps and
``scan_en`` fell from +46.1 ps to +29.9 ps. The layout was placed and routed
again for release 2.3, so the worst bit of a group can lie on another path
than in release 2.2. The functional constraints hold ``scan_en`` at 0, so it
is timed in the scan shift mode alone, against its 4 ns budget on both
clocks. The inputs ``cfg_addr[1:0]``, ``cfg_wdata[15:9]`` and
``cfg_wdata[31:25]`` have no timed path, and are left out of the register
port's rows.

Hold is met at every port. The least hold slack is +10.2 ps at FF, on
``cfg_wdata[23]``, against the minimum budget of 0 from the mean clock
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
     - 6.11 mV, 0.87%
     - 29%
     - 2.13%
     - ``u_inv_bank2``
     - signoff_21
   * - ``VSS``
     - 7.10 mV, 1.01%
     - 34%
     - 1.99%
     - ``u_pred_mem``
     - signoff_21

The drop was analysed at 0.70 V, the kit's typical supply, with the power of
the sustained workload at 943 ps, 48.7 mW at TT, in which each 128x64 memory
counts 2.5 mW and each 256x64 memory 4 mW as the specification gives, on top
of what the kit's memory model charges while its gated clock runs (run
``signoff_21``). At 833 ps the workload takes 51.2 mW, and the drop is
0.91% (6.35 mV, at ``u_inv_bank2``) on ``VDD`` and 1.04% (7.29 mV, at
``u_pred_mem``) on ``VSS`` (run ``signoff_20``). The
power by group is in the power description.
Your share is the drop from your bumps to the block's straps at the feed
points.

Spare cells
-----------

Each part carries 420 spare cells in 35 groups, ``spare_00`` to
``spare_34``, for a later change that alters only the metal layers. The
groups sit at the centres of a 7 x 7 grid over the core, about 20 um apart,
and none lies within 4.32 um of a memory macro. Every spare cell is LVT and
its name begins with ``spare_``, followed by the group number (``00`` to
``34``, column by column from the south-west corner) and the kind.

.. list-table::
   :header-rows: 1

   * - cell
     - per group
     - in each part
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

The spares take 47.5 um2 in each part (0.24% of the mission's core and
0.26% of the compact core) and leak about 0.44 uW at the typical corner. The
flow lists every spare with its master and place in ``spare_cells.txt``
among each part's reports (``build/flow/reports/asap7/tqr/base/`` and
``build/flow/reports/asap7/tqr/compact/``).

The table gives each group's grid point (column, then row, from the
south-west corner) and the place of its tie cell in block coordinates, as
``spare_cells.txt`` gives it. Each group fills two rows, the tie cell and
the seven cells after it in the lower one and the other four in the upper
one. The same 14 grid points get no group in both parts, so every group name
belongs to the same grid point in both. The mission's groups stand where
release 2.0 had them. In both parts' final layouts each group holds the
twelve cells above, and its tie cell stands where the table gives it (run
``integration_03``). In the compact
part the lowest grid row falls inside the keep-out of bank 3 in each column,
so the groups of grid points 2 0 and 4 0, ``spare_12`` and ``spare_21``, are
moved 1.08 um down, onto the rows that end at the keep-out (run
``compact_01``). The lower row of ``spare_34`` in the compact part begins
1.566 um east of its column, past a tap cell that stands in the way.

.. list-table:: Tie cell of each spare group, x and y (um)
   :header-rows: 1
   :widths: 22 18 30 30

   * - group
     - grid point
     - mission's part
     - compact part
   * - ``spare_00``
     - 0 0
     - 11.178, 11.880
     - 10.692, 11.340
   * - ``spare_01``
     - 0 1
     - 11.178, 32.400
     - 10.692, 30.780
   * - ``spare_02``
     - 0 2
     - 11.178, 52.380
     - 10.692, 49.680
   * - ``spare_03``
     - 0 3
     - 11.178, 72.360
     - 10.692, 69.120
   * - ``spare_04``
     - 0 6
     - 11.178, 132.840
     - 10.692, 126.360
   * - ``spare_05``
     - 1 0
     - 31.374, 11.880
     - 29.808, 11.340
   * - ``spare_06``
     - 1 1
     - 31.374, 32.400
     - 29.808, 30.780
   * - ``spare_07``
     - 1 2
     - 31.374, 52.380
     - 29.808, 49.680
   * - ``spare_08``
     - 1 3
     - 31.374, 72.360
     - 29.808, 69.120
   * - ``spare_09``
     - 1 4
     - 31.374, 92.880
     - 29.808, 88.020
   * - ``spare_10``
     - 1 5
     - 31.374, 112.860
     - 29.808, 106.920
   * - ``spare_11``
     - 1 6
     - 31.374, 132.840
     - 29.808, 126.360
   * - ``spare_12``
     - 2 0
     - 51.570, 11.880
     - 48.924, 10.260
   * - ``spare_13``
     - 2 6
     - 51.570, 132.840
     - 48.924, 126.360
   * - ``spare_14``
     - 3 0
     - 71.766, 11.880
     - 68.040, 11.340
   * - ``spare_15``
     - 3 1
     - 71.766, 32.400
     - 68.040, 30.780
   * - ``spare_16``
     - 3 2
     - 71.766, 52.380
     - 68.040, 49.680
   * - ``spare_17``
     - 3 3
     - 71.766, 72.360
     - 68.040, 69.120
   * - ``spare_18``
     - 3 4
     - 71.766, 92.880
     - 68.040, 88.020
   * - ``spare_19``
     - 3 5
     - 71.766, 112.860
     - 68.040, 106.920
   * - ``spare_20``
     - 3 6
     - 71.766, 132.840
     - 68.040, 126.360
   * - ``spare_21``
     - 4 0
     - 91.962, 11.880
     - 87.210, 10.260
   * - ``spare_22``
     - 4 6
     - 91.962, 132.840
     - 87.210, 126.360
   * - ``spare_23``
     - 5 0
     - 112.158, 11.880
     - 106.326, 11.340
   * - ``spare_24``
     - 5 1
     - 112.158, 32.400
     - 106.326, 30.780
   * - ``spare_25``
     - 5 2
     - 112.158, 52.380
     - 106.326, 49.680
   * - ``spare_26``
     - 5 3
     - 112.158, 72.360
     - 106.326, 69.120
   * - ``spare_27``
     - 5 4
     - 112.158, 92.880
     - 106.326, 88.020
   * - ``spare_28``
     - 5 5
     - 112.158, 112.860
     - 106.326, 106.920
   * - ``spare_29``
     - 5 6
     - 112.158, 132.840
     - 106.326, 126.360
   * - ``spare_30``
     - 6 2
     - 132.354, 52.380
     - 125.442, 49.680
   * - ``spare_31``
     - 6 3
     - 132.354, 72.360
     - 125.442, 69.120
   * - ``spare_32``
     - 6 4
     - 132.354, 92.880
     - 125.442, 88.020
   * - ``spare_33``
     - 6 5
     - 132.354, 112.860
     - 125.442, 106.920
   * - ``spare_34``
     - 6 6
     - 132.354, 132.840
     - 127.008, 126.360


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
     - integration_03
   * - 1 to 22
     - ``core_clk``
     - 430
     - true
     - integration_03
   * - 23
     - ``core_clk``
     - 424
     - true
     - integration_03

The SDFH has only an inverted output (QN), and each flop's scan input is
the QN of the flop before it, so every stage inverts. A bit that
``scan_in[i]`` holds at a rising edge reaches ``scan_out[i]`` after the
L-th edge, counting that edge as the first, where L is the chain's length.
It leaves inverted when L is odd and true when L is even, so chain 0
inverts and chains 1 to 23 do not. Inside a chain the bit stands inverted
in every second flop, which you need when you load or read a pattern.
``tqr_scan_chains.tsv`` gives each chain's order, which differs between the
two parts. The lengths are the same in both parts. They were counted in that
file of each part's final layout (run ``integration_03``), and the
project's scan shift check on each part's final netlist found the same
lengths and inversions. Release 2.0's layout had the same lengths, and
release 1.2 had 417 flops on chain 23, inverted (run ``signoff_09``). The
35 spare flops of each part are on no chain (Spare cells).

Compact part
------------

The compact part is the mission's RTL synthesized at 943 ps and laid out by
the same scripts in a square die of 138.24 um (floorplan description,
Compact part). You instantiate, clock, reset and scan it exactly as the
mission's part, and everything above holds for it except the figures that
this section replaces.

Outline and pins
~~~~~~~~~~~~~~~~

The outline runs from (0, 0) to (138.24, 138.24) um, and the core from
(2.16, 2.16) to (136.08, 136.08) um, so no cell or memory comes nearer than
2.16 um to the outline. ``tqr_compact_pin_order.csv`` has the same 998 rows
as ``tqr_pin_order.csv``, with the same edge, order, port, direction and
layer in every row. Only the positions differ, because the pins were spread
over the shorter edges.

.. list-table::
   :header-rows: 1
   :widths: 18 26 34 10 12

   * - edge
     - span (um)
     - ports
     - pins
     - layers
   * - north
     - x = 21.0 to 117.3
     - ``desc_*``, ``smp_*``
     - 190
     - M5, M7
   * - south, west third
     - x = 1.2 to 44.6
     - ``scan_*``, ``cfg_*``, both resets, ``cfg_clk`` at the east end
     - 127
     - M5, M7
   * - south, middle third
     - x = 46.4 to 91.9
     - ``coef_*``, with ``core_clk`` at x = 69.136
     - 76
     - M5, M7
   * - south, east third
     - x = 93.3 to 116.1
     - ``rec_*``
     - 91
     - M5, M7
   * - west
     - y = 121.0 to 136.0
     - ``pt_in_*``
     - 257
     - M4, M6
   * - east
     - y = 121.0 to 136.0
     - ``pt_out_*``
     - 257
     - M4, M6

Bit k of ``pt_out_*`` stands at the height of bit k of ``pt_in_*`` and on
the same layer, so compact slices placed side by side in one row abut with
the bus running straight through. Run ``integration_03`` compared all 257
pairs in ``tqr_compact.lef``. The west and east pins are as dense as the
mission's, 257 pins in 15.07 um. Abutting two slices has been checked for
timing (Slices in a row) but not for DRC. The abstract obstructs M1 to M9
over the whole outline,
and Placement applies to it unchanged.

Supply
~~~~~~

The supply pins are M9 straps as in the mission's part, on the same pitch
and offset from the core's west edge. The shorter core holds 25 ``VSS``
straps and 24 ``VDD`` straps.

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 14 30

   * - net
     - strap centres, x (um)
     - width
     - pitch
     - extent, y (um)
   * - ``VSS``
     - 4.16 + 5.4 n, n = 0 to 24
     - 1.6 um
     - 5.4 um
     - 2.151 to 136.089
   * - ``VDD``
     - 6.86 + 5.4 n, n = 0 to 23
     - 1.6 um
     - 5.4 um
     - 2.151 to 136.089

If you place the block with its x axis mirrored, the straps lie at
138.24 um minus these positions. The drop analysis assumes the mission's
bump grid, centred on the compact block, and feeds each rail at points taken
from the compact layout's own straps, because 7 of the mission's 28 ``VSS``
points lie outside the compact die. ``make power-sources-compact`` writes
them to ``signoff/tqr_compact_sources.toml``.

.. list-table::
   :header-rows: 1
   :widths: 10 26 40 24

   * - rail
     - bump centres, x and y (um)
     - straps fed, x (um)
     - feed points
   * - ``VDD``
     - 19.12, 69.12, 119.12
     - 12.26, 17.66, 23.06, 66.26, 71.66, 77.06, 114.86, 120.26, 125.66
     - 27, at the bumps' y
   * - ``VSS``
     - -5.88, 44.12, 94.12, 144.12
     - 36.56, 41.96, 47.36, 90.56, 95.96, 101.36
     - 24, at the bumps' y, or at a strap end for a bump past the outline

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
     - 6.20 mV, 0.89%
     - 30%
     - 2.11%
     - ``u_inv_bank2``
     - signoff_19
   * - ``VSS``
     - 7.10 mV, 1.01%
     - 34%
     - 1.99%
     - ``u_pred_mem``
     - signoff_19

The drop was analysed as for the mission's part, with the workload's
48.4 mW at TT at 943 ps (run ``signoff_19``). In a row, slice 2 sees
1.09% on ``VDD``, which sets the block's share (Slices in a row, Supply of
a row). If your bumps lie elsewhere, the analysis must be run again with
your positions.

Timing
~~~~~~

Time the compact part from ``tqr_compact_ss.lib`` and
``tqr_compact_ff.lib``, with ``tqr_compact.sdc`` at 943 ps and the port
budgets of the 943 ps column of Port budgets. The compact part was
synthesized, laid out and signed off at 943 ps only. It has no 833 ps bin,
so you must not use it in the 1.2 GHz grade.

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
     - south edge, x = 69.136 um
     - M7
     - 943 ps
     - rising
     - 7.37 fF, 7.62 fF
   * - ``cfg_clk``
     - south edge, x = 44.560 um
     - M7
     - 4 ns, asynchronous
     - rising
     - 3.47 fF, 3.72 fF

The insertion delay and port timing were measured as for the mission's
part, on the compact final DEF with the parasitics of run ``signoff_19``,
and the pin capacitance was read from ``figures.txt`` of ``make
views-compact``.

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
     - 31.6 ps
     - 161.5, 182.2, 198.5 ps
     - 169.1 to 178.0 ps
     - integration_03
   * - ``core_clk``
     - FF
     - 16.2 ps
     - 101.2, 113.7, 125.6 ps
     - 105.9 to 112.2 ps
     - integration_03
   * - ``cfg_clk``
     - SS
     - 19.4 ps
     - 58.7, 63.1, 73.6 ps
     -
     - integration_03
   * - ``cfg_clk``
     - FF
     - 10.3 ps
     - 37.1, 39.9, 45.8 ps
     -
     - integration_03

At an ideal edge of zero slew, the sessions that wrote the views found the
registers' mean at 175.8 ps (``core_clk``) and 58.9 ps (``cfg_clk``) at SS
(``figures.txt``). With the constraints' BUFx4 in front of the
pin, the means are 192.8 ps and 68.2 ps at SS, and 118.8 ps and 42.5 ps at
FF (run ``integration_03``), the same as sign-off's in run ``signoff_19``.
The ``cfg_clk`` pin of each part drives a single root buffer
(``clkbuf_0_cfg_clk``), and the compact part's ``cfg_clk`` flops are reached
within 1.5 ps of the mission's at SS.

.. list-table::
   :header-rows: 1
   :widths: 34 16 18 16 16

   * - ports
     - block's use, SS
     - setup slack, SS, 943 ps
     - hold slack, FF
     - run
   * - inputs ``desc_*``, ``smp_*``
     - 200.0 ps
     - +363.0 ps
     - +12.8 ps
     - integration_03
   * - outputs ``desc_ready``, ``smp_ready``
     - 273.3 ps
     - +289.7 ps
     - +94.6 ps
     - integration_03
   * - outputs ``coef_*``
     - 208.7 ps
     - +219.3 ps
     - +46.4 ps
     - integration_03
   * - outputs ``rec_*``
     - 207.5 ps
     - +310.5 ps
     - +45.6 ps
     - integration_03
   * - inputs ``pt_in_*``
     - 232.9 ps
     - +240.1 ps
     - +16.1 ps
     - integration_03
   * - outputs ``pt_out_*``
     - 252.1 ps
     - +220.9 ps
     - +53.3 ps
     - integration_03
   * - inputs ``cfg_*``
     - 134.5 ps
     - +2,265.5 ps
     - +10.3 ps
     - integration_03
   * - outputs ``cfg_*``
     - 161.3 ps
     - +2,238.7 ps
     - +47.0 ps
     - integration_03
   * - ``scan_in[23:1]``
     - 283.7 ps
     - +282.1 ps
     - +32.0 ps
     - integration_03
   * - ``scan_out[23:1]``
     - 345.5 ps
     - +220.3 ps
     - +55.4 ps
     - integration_03
   * - ``scan_in[0]``
     - 183.2 ps
     - +2,216.8 ps
     - +37.2 ps
     - integration_03
   * - ``scan_out[0]``
     - 185.5 ps
     - +2,214.5 ps
     - +62.4 ps
     - integration_03
   * - ``scan_en``, scan shift mode
     - 532.7 ps
     - +5,467.3 ps
     - +33.8 ps
     - integration_03

Setup is worst at SS and hold at FF for every group. The tightest port is
``coef_valid``, with +219.3 ps of the block's 428 ps, and the tightest scan
port ``scan_out[15]``, with +220.3 ps. The least hold slack is +10.3 ps at
FF, on ``cfg_wdata[20]``. The same register port inputs as in the
mission's part have no timed path. Against the mission's part at 943 ps the
block's use differs by more than 20 ps in four rows: ``pt_out_*`` uses
21.3 ps less and ``scan_out[23:1]`` 36.8 ps less, and ``rec_*`` uses
38.5 ps and ``scan_en`` 54.7 ps more.

Estimates
---------

The kit gives the two memories a typical timing view only. The constraints
use it at both corners with a 10% derate each way, so these figures are
estimates:

* the timing of every path into or out of a memory, at every corner,
* the memories' clock arrival in the insertion delay tables and in Memory
  clocks, since their clock pin load comes from the same view,
* the block's power and its drop on each rail, which count the memories at
  the power of the specification.

The port arcs of the Liberty views do not pass through a memory, because
every output is driven by a flop and every input meets a flop before any
memory. The flops' insertion delay does not rest on the memories either,
since each memory clock pin has a clock gate of its own, with a driver of
its own, in place of a leaf buffer.

Slices in a row
---------------

The encoder places four slices side by side in one row, at x = i times the
row pitch (i = 0 to 3) and at one y, and the pass-through bus runs from
``pt_out_*`` of each slice into ``pt_in_*`` of its east neighbour. You time
each slice from the Liberty views of its part and place it from its
abstract. The figures below come from each part's own views and layout,
as release 2.3 signed them off. ``make row-timing``
times four abutted slices of each part flat, ``make liberty-figures``
recomputes the latency and hold figures below from the Liberty views and
fails where one differs from this section, and ``make pin-tracks`` places
both parts at the row pitches below and fails on any pin off its track.
``make signoff`` runs all three. No row is built as a level of its own.

Timing across an abutment
~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``row_02`` timed four abutted slices of each part flat in OpenSTA, from
the part's hand-off netlist and parasitics, with ``pt_out_`` bit k of slice
i joined to ``pt_in_`` bit k of slice i+1 and the two halves of each joined
net's wire meeting at one node. Each slice kept its own constraints, with
its own clocks driven through the BUFx4 at its own pins, 5% OCV on the
whole clock and data path, 28 ps setup and 8 ps hold uncertainty, and its
budgets counted from its own registers' mean arrival. The slices' trees
share no path. The bus leaves a register of the west slice and enters a
register of the east slice, so a lagging east clock costs hold and a
leading one costs setup.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 16 14

   * - part, core period
     - setup at SS
     - hold at FF
     - hold at TT
     - hold at SS
     - run
   * - mission's, 943 ps
     - +532.7 ps
     - +69.3 ps
     - +97.5 ps
     - +147.7 ps
     - row_02
   * - mission's, 833 ps
     - +422.7 ps
     - +69.3 ps
     - +97.5 ps
     - +147.7 ps
     - row_02
   * - compact, 943 ps
     - +543.8 ps
     - +72.9 ps
     - +101.9 ps
     - +154.6 ps
     - row_02

These are the worst paths between slices at zero skew, in the functional
mode. Scan shift times the same paths at 10 ns, with the same hold and more
than 9.5 ns of setup. The worst hold bit is ``pt_in_data[40]`` in the
mission's part and ``pt_in_data[44]`` in the compact part. Without
uncertainty and OCV the least hold slack between slices is 94.2 ps in the
mission's part. Between slices the hold holds up to a lag of 69 ps
(mission's part) or 72 ps (compact part) of the east neighbour's clock, and
setup up to a lead of 422 ps (mission's part at 833 ps), 532 ps (mission's
part at 943 ps) or 543 ps (compact part).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - part
     - east clock lags by at most
     - east clock leads by at most
     - least slack at the budget
   * - mission's
     - 45 ps
     - 400 ps
     - +24.3 ps hold at FF, +22.7 ps setup at SS (833 ps)
   * - compact
     - 50 ps
     - 520 ps
     - +22.9 ps hold at FF, +23.8 ps setup at SS

Build your clock tree so that the clock pins of neighbouring slices arrive
within this budget of each other, at every corner. The budget is the
largest passing skew less a margin of 20 ps, rounded down to 5 ps, and the
margin is yours to spend on what the run leaves out: the variation of your
own tree between the slices' pins, and the short wire that joins the pins
at a row pitch above the part's width (up to 1.154 um, Placement grid).
``make row-timing`` times every part, period, corner and mode at zero skew
and at each budget, and fails on negative slack, on an endpoint without a
check and on a net between slices without parasitics. The slack within
each slice equals its own sign-off's, within the 6 ps between the flow's
and the sign-off's extraction.

Latency and hold at the pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each clock pin of the Liberty views carries two clock-tree-path tables, the
earliest (``min_clock_tree_path``) and the latest
(``max_clock_tree_path``) rising arrival at the block's registers, indexed
by the slew at the pin. The latency below is the midpoint of the two, read
at the pin slew that the constraints' BUFx4 gives the pin (Clocks, and
Compact part, run ``integration_03``). Both clocks are active on the rising
edge, so only the rising tables are read. Balance your tree so that the
clock reaches each slice's clock pin one latency ahead of your registers
that exchange data with that slice. The views hold no mean arrival, so
this midpoint stands in for it.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 12 16 16 18

   * - part
     - clock
     - corner
     - pin slew
     - earliest
     - latest
     - latency
   * - mission's
     - ``core_clk``
     - SS
     - 38.5 ps
     - 154.9 ps
     - 207.4 ps
     - 181.2 ps
   * - mission's
     - ``core_clk``
     - FF
     - 19.4 ps
     - 98.4 ps
     - 130.3 ps
     - 114.4 ps
   * - mission's
     - ``cfg_clk``
     - SS
     - 16.7 ps
     - 58.6 ps
     - 76.3 ps
     - 67.5 ps
   * - mission's
     - ``cfg_clk``
     - FF
     - 9.0 ps
     - 36.2 ps
     - 47.2 ps
     - 41.7 ps
   * - compact
     - ``core_clk``
     - SS
     - 31.6 ps
     - 158.0 ps
     - 203.7 ps
     - 180.9 ps
   * - compact
     - ``core_clk``
     - FF
     - 16.2 ps
     - 99.1 ps
     - 128.0 ps
     - 113.6 ps
   * - compact
     - ``cfg_clk``
     - SS
     - 19.4 ps
     - 57.0 ps
     - 76.2 ps
     - 66.6 ps
   * - compact
     - ``cfg_clk``
     - FF
     - 10.3 ps
     - 36.2 ps
     - 47.1 ps
     - 41.7 ps

The registers do not spread evenly between the earliest and the latest
arrival, so their mean, which the port budgets count from, differs from the
latency by up to 5.2 ps in the mission's part and 3.5 ps in the compact part
(Clocks, and Compact part). Sign-off's means are larger again, because
sign-off drives each pin through the constraints' BUFx4 and adds the part
of the buffer's delay that its load causes. For ``core_clk`` of the
mission's part, sign-off's 199.7 ps at SS is the latency of 181.2 ps, plus
5.2 ps to the registers' mean of 186.4 ps, plus 13.3 ps in the buffer. Its
123.4 ps at FF is the latency of 114.4 ps, plus 3.0 ps to the mean of
117.4 ps, plus 6.0 ps in the buffer. A driver of yours adds its own delay in
the same way, so you must count it on your side of the pin.

A register of yours that is clocked at the slice's clock pin, and not one
latency ahead of it, must hold its data at each input pin for the hold
requirement below after the clock edge at that pin. The figures are the
views' ``hold_rising`` constraints, the larger of the rising and the falling
data edge, read at the pin slew of the table above and at a data slew of
0 ps. Every hold table of both parts falls as the data slew grows, so the
figures bound the requirement at any data slew. Each row gives the input of
the group with the largest requirement. A negative requirement lets the
data change before the clock edge. ``scan_en`` and the resets have no hold
constraint in the views, because the functional constraints hold
``scan_en`` at 0 and the resets are asynchronous at their pins.

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 12 16 12 18

   * - part
     - inputs
     - clock
     - hold at SS
     - set at SS by
     - hold at FF
     - set at FF by
   * - mission's
     - ``desc_*``
     - ``core_clk``
     - 123.1 ps
     - ``desc_tag[0]``
     - 86.9 ps
     - ``desc_tag[0]``
   * - mission's
     - ``smp_*``
     - ``core_clk``
     - 129.1 ps
     - ``smp_pred[17]``
     - 90.1 ps
     - ``smp_pred[79]``
   * - mission's
     - ``pt_in_*``
     - ``core_clk``
     - 116.0 ps
     - ``pt_in_data[202]``
     - 85.0 ps
     - ``pt_in_data[28]``
   * - mission's
     - ``cfg_*``
     - ``cfg_clk``
     - 19.5 ps
     - ``cfg_wdata[23]``
     - 20.2 ps
     - ``cfg_wdata[23]``
   * - mission's
     - ``scan_in[23:1]``
     - ``core_clk``
     - 118.3 ps
     - ``scan_in[9]``
     - 77.7 ps
     - ``scan_in[9]``
   * - mission's
     - ``scan_in[0]``
     - ``cfg_clk``
     - -15.9 ps
     - ``scan_in[0]``
     - -0.1 ps
     - ``scan_in[0]``
   * - compact
     - ``desc_*``
     - ``core_clk``
     - 125.0 ps
     - ``desc_height[0]``
     - 86.0 ps
     - ``desc_height[0]``
   * - compact
     - ``smp_*``
     - ``core_clk``
     - 118.5 ps
     - ``smp_pred[45]``
     - 82.9 ps
     - ``smp_pred[49]``
   * - compact
     - ``pt_in_*``
     - ``core_clk``
     - 121.7 ps
     - ``pt_in_data[160]``
     - 85.3 ps
     - ``pt_in_data[160]``
   * - compact
     - ``cfg_*``
     - ``cfg_clk``
     - 16.6 ps
     - ``cfg_wdata[17]``
     - 19.2 ps
     - ``cfg_wdata[21]``
   * - compact
     - ``scan_in[23:1]``
     - ``core_clk``
     - 110.7 ps
     - ``scan_in[13]``
     - 72.9 ps
     - ``scan_in[13]``
   * - compact
     - ``scan_in[0]``
     - ``cfg_clk``
     - -31.8 ps
     - ``scan_in[0]``
     - -7.4 ps
     - ``scan_in[0]``

When your register is clocked one latency ahead of the slice's pin, its
hold counts from the registers' mean arrival instead, with a minimum budget
of 0 (Port budgets), and Port timing gives the slack of each group.

Supply of a row
~~~~~~~~~~~~~~~

The abstract obstructs M1 to M9 over the whole outline, so no metal of yours
below the Pad layer can reach the slice's M9 straps. Each slice is fed only
from the Pad layer, through the bumps above it, and a row has no supply
path from one slice to the next.

The drop analysis of each part (Supply) centres the 50 um bump grid on the
slice. In a row of slices at a pitch p, slice i stands i times p east of
slice 0, so it sees the grid moved east by (-i p) modulo 50 um. At the
mission's 145.726 um that is 4.274 um a slice, and at the compact part's
138.24 um it is 11.76 um a slice. ``make ir-phases`` derives the feed points
of each slice with ``signoff/power_sources.py --slice i`` and runs the
sign-off's drop analysis at each, with the committed feed points left as
they are. The mission's part was analysed with the workload of each speed
bin, and at 146.88 um too, the row pitch on the site grid (Placement grid).

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 14 14 14 16

   * - part, core period
     - slice
     - grid moved east
     - feed points, ``VDD`` and ``VSS``
     - ``VDD`` drop
     - ``VSS`` drop
     - run
   * - mission's, 943 ps
     - 0
     - 0
     - 24, 28
     - 0.87%
     - 1.01%
     - ir_03
   * - mission's, 943 ps
     - 1
     - 4.274 um
     - 27, 32
     - 0.80%
     - 0.89%
     - ir_03
   * - mission's, 943 ps
     - 2
     - 8.548 um
     - 27, 32
     - 0.83%
     - 0.79%
     - ir_03
   * - mission's, 943 ps
     - 3
     - 12.822 um
     - 27, 36
     - 0.84%
     - 0.81%
     - ir_03
   * - mission's, 833 ps
     - 0
     - 0
     - 24, 28
     - 0.91%
     - 1.04%
     - ir_03
   * - mission's, 833 ps
     - 1
     - 4.274 um
     - 27, 32
     - 0.83%
     - 0.91%
     - ir_03
   * - mission's, 833 ps
     - 2
     - 8.548 um
     - 27, 32
     - 0.86%
     - 0.81%
     - ir_03
   * - mission's, 833 ps
     - 3
     - 12.822 um
     - 27, 36
     - 0.87%
     - 0.85%
     - ir_03
   * - compact, 943 ps
     - 0
     - 0
     - 27, 24
     - 0.89%
     - 1.01%
     - ir_03
   * - compact, 943 ps
     - 1
     - 11.76 um
     - 24, 32
     - 0.85%
     - 0.90%
     - ir_03
   * - compact, 943 ps
     - 2
     - 23.52 um
     - 18, 32
     - 1.09%
     - 0.89%
     - ir_03
   * - compact, 943 ps
     - 3
     - 35.28 um
     - 24, 36
     - 0.91%
     - 0.82%
     - ir_03

At the mission's row pitch of 146.88 um on the site grid the grid moves
3.12 um a slice, and slices 1 to 3 at 833 ps see 0.83% to 0.86% on
``VDD`` and 0.81% to 0.97% on ``VSS`` (run ``ir_03``).

The worst drop of the mission's part is slice 0's, 1.04% on ``VSS`` at
833 ps, so the share that Supply leaves to the block holds for every slice
of its row. In the compact part, slice 2 sees only 18 ``VDD`` feed points,
because the grid puts its ``VDD`` bumps between strap groups, and its
``VDD`` drop of 1.09% (7.63 mV, at ``u_pred_mem``) exceeds slice 0's
1.01%. Leave the compact block 1.09% of each rail, 36% of the 3%, and keep
the other 1.91% for your grid and bumps. A pitch that put every slice at the
analysed phase would be a multiple of 50 um, and no such pitch below
600 um keeps the pins on their tracks, so the share covers the worst phase
instead. If your bumps lie elsewhere, the analysis must be run again with
your positions.

Placement grid
~~~~~~~~~~~~~~

Your router reaches each pin on the pin's own layer from outside the block
(Placement), so each pin must lie on a routing track of its layer. A pin is
on a track when its centre line lies on a track of its layer in the layer's
routing direction. The tracks are those of the flow's ASAP7 platform,
counted from your die's origin. M4 and M6 run in x, on tracks every
0.048 um from y = 0.012 um and every 0.064 um from y = 0.016 um. M5 and M7
run in y, on tracks at the same pitches and offsets in x. Every pin of both
parts is on its track when the block is placed at the origin. It stays on
its track when you place the block at a multiple of 0.192 um in x and in y,
the least common multiple of the two pitches. If your flow also keeps
blocks on the standard-cell site grid (0.054 um by 0.27 um), the steps are
1.728 um in x and 8.64 um in y.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - mission's part
     - compact part
   * - width
     - 145.726 um
     - 138.24 um
   * - placement step on the tracks, x and y
     - 0.192 um, 0.192 um
     - 0.192 um, 0.192 um
   * - placement step on the tracks and the site grid, x and y
     - 1.728 um, 8.64 um
     - 1.728 um, 8.64 um
   * - slices abutted at the width
     - off the tracks
     - on the tracks and the site grid
   * - row pitch on the tracks, gap between slices
     - 145.728 um, 0.002 um
     - 138.24 um, none
   * - row pitch on the tracks and the site grid, gap between slices
     - 146.88 um, 1.154 um
     - 138.24 um, none
   * - pin layers, north and south edges
     - M5, M7
     - M5, M7
   * - pin layers, west and east edges
     - M4, M6
     - M4, M6

The mission's width of 145.726 um is no multiple of 0.192 um. Abutted
slices 1 to 3 would put the 484 pins on the north and south edges 0.002,
0.004 and 0.006 um off their M5 and M7 tracks. Place the mission's slices
at a pitch of 145.728 um, or at 146.88 um if your flow keeps blocks on the
site grid. The pass-through pins of neighbouring slices then face each
other across the gap on the same layer and at the same height. The compact
part's 138.24 um is a multiple of both x steps, so compact slices abut.
The row's y must be a multiple of the y step as well. At y = 4.32 um, which
is on the site rows but is no multiple of 0.064 um, each of the 256 M6 pins
on the west and east edges lies 0.032 um, half a track, off. Slices with a
gap or abutted have not been checked for DRC, since the sign-off reads one
block's GDS (Placement).
