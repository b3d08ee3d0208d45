Run grt_02: pass-through chains packed between pin and register
=================================================================

Run grt_01 traced the global-route overflow at the west end of the
pass-through band to the port buffers and hold buffers of ``pt_in_data``,
which legalization put behind the column of first-stage registers, so that
each bit crossed that column three times. Its fix put each chain between the
pin and the register, but it filled the rows greedily from the top of the
band, and about 50 registers of the lowest bits ended 15 to 19.6 um from
their pins. This run keeps the pins, outline, core and layer adjustments and
runs on the current netlist, memory clock gates included.

Fewer hold buffers
------------------

The inputs may change at the mean clock arrival, and the first-stage
registers hang below their clock gate, so hold repair put a port buffer and
four hold buffers on most bits (1,279 buffers on the 256 data bits). The
post-tree script now hangs the clock pin of ``u_passthru.u_first_gate.u_cell``
on the net above its leaf buffer, one tree level early:

.. code-block:: text

   cts: u_passthru.u_first_gate.u_cell moved from clknet_leaf_0_core_clk up to clknet_2_0__f_core_clk

That leaves 770 buffers (254 bits with one port buffer and two hold buffers,
2 bits with three). The overflow alone did not change, because the fewer
buffers were still legalized behind the registers.

Packed chains
-------------

``flow/pass_through.tcl`` runs before global routing, once hold repair has
added its buffers. It follows each ``pt_in_data`` pin through its chain of
buffers to the first-stage register, and each ``pt_out_data`` pin back
through its port buffer and inverter to the second-stage register. Each
chain is placed in one row from the edge of the core inward, the buffers
nearest the pin and the register last. Rows are filled from the lowest row
that reaches the edge (3 um below the lowest pin, over the residual memory's
halo on the west side) upward, and a bit goes up a row where its register
would pass 14.6 um, which keeps 0.4 um of the 15 um reach in hand. The
registers stay fixed, the other cells are legalized around the chains, and
the buffers are released for later repair.

The first version packed the chains without gaps and searched for the
smallest reach that held every bit (12.6 um west, 10.6 um east). The west
end then stopped overflowing, but on the east side the 7 um next to the pins
reached full cell density, and one column of 17 gcells at x = 139.65 um
still overflowed, with the scan and port nets of the packed registers among
its sources. The chains of each side now stand the widest whole number of
sites apart that still holds every bit within 14.6 um:

.. code-block:: text

   pass_through: 256 west bits packed from the pins 6 sites apart, registers within 14.6 um
   pass_through: 256 east bits packed from the pins 18 sites apart, registers within 14.6 um

The north input stages
----------------------

The rest of the overflow lies in the middle of the band. The band there is
70% full of cells, most of them the north port registers, their hold
buffers (863 on the ``orig_port``, ``pred_port`` and ``desc_data``
registers) and the input queues. Their gates ``u_input.u_smp_gate.u_cell``
and ``u_input.u_desc_gate.u_cell`` have the same cause of hold buffers, so
they are now also hung one tree level early. That halved those hold buffers
(441), but the overflow in the middle of the band did not change. It was
kept because setup at SS came back to its earlier value in both runs that
had it (+38 and +39 ps after routing, against +16 to +20 ps without it).
The paths behind that difference were not traced.

Results
-------

Overflow is from the GRT-9010 lines of the global route log, the first
route and the last route after the flow's repair, with the first route per
layer. Setup and hold are the timing ECO stage's figures (``eco: after``).
The reach is the floorplan check with ``--routed`` on the final DEF. Every
run ended with 0 routing violations. Each ``make gds`` took 2.5 to 3.5
minutes on 4 threads.

.. list-table::
   :header-rows: 1

   * - layout
     - first route (M2, M4, M6)
     - last route
     - setup SS, hold FF
     - farthest port register
   * - scripts of the previous commit
     - 250 (88, 110, 52)
     - 123
     - +23.8 ps, +12.6 ps
     - 10.6 um
   * - pass-through first stage one level early
     - 224 (79, 93, 51)
     - 137
     - not read
     - not read
   * - and the west chains packed
     - 89 (42, 38, 9)
     - 64
     - +17.9 ps, +13.3 ps
     - 12.6 um
   * - and the east chains packed
     - 48 (22, 23, 2)
     - 25
     - +19.7 ps, +10.0 ps
     - 12.6 um
   * - and the chains spread
     - 52 (16, 29, 6)
     - 15
     - +16.5 ps, +13.3 ps
     - 14.6 um
   * - and the north stages one level early
     - 51 (19, 23, 8)
     - 22
     - +25.0 ps, +13.1 ps
     - 14.6 um

The clock-tree check on the final layout and its parasitics puts the
farthest of the 908 ``core_clk`` port registers 22.7 ps from the flops' mean
at SS and 12.6 ps at FF in the last layout (``u_input.pred_port[59]``), and
21.4 ps and 12.4 ps with the chains spread but the north stages as before
(``u_passthru.first_data[230]``), against the limit of 30 ps. With only the
pass-through stage early and the west and east chains packed, it read
22.0 ps and 12.7 ps (west) and 21.1 ps and 12.2 ps (both sides).

With the north stages early but the chains packed without gaps, the first
route read 63 tracks and the last 38, with 15 overflowed gcells at the east
end, which is why the gaps were kept.

Open
----

The global route still overflows by about 20 tracks at the last route, one
or two tracks on each of about 45 gcells in the middle of the band between
x = 30 and 75 um, so the goal of no overflow is not met. The pass-through
wires take most of the horizontal tracks of the band, as planned, and the
logic that stands in the band under the north pins needs the rest. From run
to run this part varied between 25 and 46 overflowed gcells at the first
route. A placement blockage with a density limit over the middle of the
band was considered, but the detailed placer treats such a blockage as
hard (it moved cells by up to 66 um in a trial on the routed database), so
it was not run in the flow. The baseline's clock-tree check could not be
read, because the next flow removed its DEF, and the sign-off checks were
not run.
