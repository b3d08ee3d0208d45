Run grt_01: global-route overflow at the pass-through pin entries
==================================================================

The global route of the layout has left overflow at the west and east ends
of the pass-through band since the nine-lane netlist, and detailed routing
has cleared it each time. This run found where the overflow comes from and
tried to remove it in the placement scripts, with the pins, outline and
core unchanged.

The flow at this commit stops in the clock tree step, because the memory
clock gates of the netlist are not yet traced by the post-tree script. The
runs below therefore use a netlist synthesized from the RTL of the commit
before the memory clock gates, with the layout scripts of this commit. The
pass-through logic is the same in both netlists.

Cause
-----

The first global route of the unchanged scripts overflows by 381 tracks, all
of them horizontal, and 341 of them lie in the west end of the band
(5_1_grt.log and congestion.rpt):

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 26274 tracks on 8598 gcell edges
   M2              378343         81032           21.42%             2 /  0 / 119
   M4              421895        146076           34.62%             2 /  0 / 144
   M6              309538         88657           28.64%             2 /  0 / 117
   [INFO GRT-9011] Tightest area (6.8, 139.1) (9.1, 141.4) um: 113% of what detailed routing can fill
   violation type: Horizontal congestion
        comment: capacity:14 usage:20 congestion:6
        bbox = (5.1300, 141.3600) - (5.7000, 141.9300) on Layer -

The congested gcells lie 3 to 9 um inside the west edge, over the column of
257 first-stage registers, which the placement script fixes at the free
place nearest each pin. Counting the route guides that cross each gcell
boundary of the band shows the wires entering at the pins and tripling over
the register column:

.. list-table::
   :header-rows: 1

   * - boundary x
     - M2
     - M4
     - M6
     - all
   * - 0.57 um (pin entries)
     - 20
     - 105
     - 94
     - 219
   * - 5.70 um (register column)
     - 80
     - 201
     - 145
     - 426
   * - 9.12 um (behind the column)
     - 234
     - 258
     - 137
     - 629

The port buffers are added by the flow after the registers are fixed, and
the hold buffers (three or four on every ``pt_in_data`` bit) are added
after the tree. Legalization finds no room in front of the register column
and puts them all behind it. Each input bit therefore runs from its pin across the
column to its port buffer and hold buffers, back into the column to its
register, and across the column again towards the second stage:

.. code-block:: text

   pt_in_data[128]: pin (0, 135.3) -> port buffer (2.27, 136.08) -> hold buffers (10.31 .. 11.93)
                    -> register (6.05, 133.65) -> east

The east end has the same pattern on the output side (register, then its
inverter and port buffer west of the register column, then the pin), with a
tenth of the overflow.

Attempts
--------

Each attempt was judged at global route first. Overflow is given for the
first route and for the last incremental route after the flow's repair.
Slack was read from the final layout and its parasitics at both corners.

.. list-table::
   :header-rows: 1

   * - layout
     - first route (M2, M4, M6)
     - last route
     - routing violations
     - setup, hold
     - farthest port register
   * - scripts of this commit
     - 381 (119, 144, 117)
     - 184
     - 0
     - +19.2 ps, +4.9 ps
     - 10.8 um
   * - port buffers placed between pin and register after global placement
     - 314 (97, 132, 84)
     - 195
     - 0
     - not read
     - not read
   * - and every port's buffer chain placed again from the pin inward before global routing
     - 27 (11, 11, 5)
     - 45
     - 0
     - not read
     - 16.6 um, 27 beyond 15 um
   * - the same, each port's chain and register placed together
     - 28 (9, 17, 2)
     - 12
     - 0
     - not read
     - 19.6 um, 49 beyond 15 um
   * - the same, register first where its chain would push it past 14 um
     - 44 (12, 29, 1)
     - 12
     - 0
     - +12.2 ps, +3.1 ps
     - 19.6 um, 49 beyond 15 um

Placing the whole input chain between the pin and the register removes the
overflow at the band, because every bit then crosses the register column
once. More than a thousand buffers must then fit in front of or among the 257
registers, and the band's lowest rows, which have the residual memory's halo
below them, run out of room: the registers of ``pt_in_data[0]`` to about
``pt_in_data[50]`` end up 15 to 19.6 um from their pins, against the reach
of 15 um. Setup also lost 7 ps. None of these changes was kept, and the
scripts stay as they were.

Open
----

The overflow is set by the number of hold buffers that the pass-through
inputs need, and by where legalization puts them. A fix that keeps the reach
has to plan room in the band before global placement, row by row, for each
bit's port buffer, hold buffers and register, and has to hold that room free
until hold repair has run. The global route and detailed routing of the
netlist with memory clock gates, and the sign-off checks of routing and
slack, were not run, because the flow does not reach global routing with
that netlist yet.
