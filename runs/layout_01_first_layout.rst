First layout of the full netlist
================================

The first synthesized netlist of the whole RTL (34,214 instances, 6,912
registers, 9,172 um² of cells and macros as the floorplan reads them) went
through the layout scripts to the final database, with the first power grid
(M5 and M6 straps at 5.4 um, M7 to M9 at 10.8 um). The flow ran on 4 threads
with the slow corner loaded.

The floorplan came out as planned. The core is 141.16 x 140.94 um at 46.1%,
every macro has its planned place and orientation, and the floorplan check
passed on the placed DEF. The pre-placement put 901 port registers next to
their pins, and none ended further than 15 um from its pin. The scan flops
form 24 chains: chain 0 holds the 187 ``cfg_clk`` flops, and chains 1 to 23
hold 293 or fewer ``core_clk`` flops each.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - note
   * - placement, ideal clocks
     - +61.9 ps
     - +11.4 ps
     - worst path ``u_dequant.shift_q[0]`` to ``u_dequant.out_data0[15]``
   * - after the tree and repair
     - +43.3 ps
     - met
     - 1,386 hold buffers, mostly on input ports and memory inputs
   * - routed, extracted
     - +37.7 ps
     - +11.3 ps
     - slow corner only

Global routing used 20% of the tracks. After repair 18 gcell edges stood
over the adjusted capacity by 19 tracks in all, each with free tracks left,
and the tightest spot was the east end of the north band, where the 257
pass-through pins enter (101% of what detailed routing can fill). Detailed
routing ended with no violations.

The static drop missed its bar. The flow's final report read 3.33% on VDD
and 3.36% on VSS at 119 mW (default switching activity), and feeding every
M9 strap every 10.8 um still left 3.40%. The drop is local: it reaches 21 mV
in the dense cluster between the residual memory and the forward banks and
15 mV in the engine clusters, and stays under 5 mV elsewhere. The next run
record covers the change of grid.

Not checked in this run: hold at the fast corner, the router's DRC deck on
the GDS, and sign-off itself.
