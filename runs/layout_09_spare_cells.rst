Spare cells
===========

The layout of revision 2 was built to GDS with 35 groups of spare cells, 12
cells each, inserted in the step after the first global placement, right
after scan stitching. With the spare cells inserted into the floorplan
database ahead of the stitching script as it stood before this change, the
stitching stopped on the first spare flop::

   Error: run.tcl, 4 scan: spare_00_flop is clocked by neither core_clk nor cfg_clk

After the stitching, the floorplan check's scan coverage failed on the placed
layout, since it compared the chained flops with every SDFH of the DEF::

   FAIL scan coverage: 35 scan flops outside the chains

The stitching, the floorplan check and the scan shift simulation now leave
out flops whose names begin with ``spare_``. The floorplan check holds every
``spare_`` cell to tied inputs and open outputs instead, and the scan shift
simulation leaves out such a flop only while its clock comes from a tie cell.
The floorplan description gives the groups and their cells under "Spare
cells".

Every spare cell kept its name, master and place from insertion to the
final DEF, through buffer removal, repair, the clock tree, hold repair and
each legalization. The router warned at each repair that every tie net
drives more pins than it would give one tie cell, and left the nets as they
are, since they are dont_touch. Each drives 23 pins within about 3 um, and
sign-off's electrical check passed on them.

.. list-table::
   :header-rows: 1

   * - figure, final DEF
     - without spares
     - with spares
   * - placed cells, macros included, taps and fill aside
     - 56,736
     - 56,674, of them 420 spare
   * - cell area
     - 8,535 um2
     - 8,542 um2, of it 47.5 um2 spare
   * - utilization
     - 64.3%
     - 64.3%
   * - router violations after detailed routing
     - 0
     - 0
   * - SLVT share
     - 13.83%
     - 12.02%

The spares leak 437 nW at the typical corner (report_power on the final DEF
and SPEF, with every input low), 0.34% of the 127.5 uW that the logic leaks
there. Their inputs never switch.

The flow of this revision stops after the clock tree, because each memory's
clock now comes from its own clock gate, and the memory clock hookup of the
tree step finds no register leaf below the gate::

   Error: cts: no register leaf of _010785_ for u_fwd_bank0.u_macro

Both layouts above were therefore built with a copy of that hook, kept
outside the repository, that hangs each memory on the register tree ahead of
its gate. The sign-off's equivalence check then fails on the ten memory clock
pins alone, which that hookup explains. The timing of these layouts was not
measured.

Sign-off's logic, clock, electrical and routing checks were run on the
layout with spares (``--only equiv,rtl,structure,crossings,clocks,electrical,routing``).
Structure, electrical, routing and clocks passed. Equiv and rtl failed on
the ten memory clock pins::

   fail macros: 10 of 742 macro inputs differ from the synthesised netlist: u_resid_mem.u_macro/clk, ...

and rtl left 770 registers of the engines, the quantizer and the
dequantizer undecided beside them. Crossings failed on the clear handshake
of register file revision 2 (``u_regs.clear_req``, ``u_regs_core.clear_ack``,
``u_regs_core.error_pending``, ``u_regs.clear_point``), which has no
``[[crossing]]`` entry in this configuration. None of these names a spare
cell. The rtl check was not run on the layout without spares.
