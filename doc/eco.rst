Release 1.1 ECO
===============

Release 1.1 changes the register file to revision 2, in which the error
flag is a core-domain register that only a rejected descriptor sets (see the
interface description, *Error flag* and *Changes from revision 1*). The
change is a functional ECO on the routed database of release 1.0. Ports,
pins, pin order, outline, the placement of every unchanged cell, the clock
tree and the supply mesh on M8 and M9 stay as they are. Release 1.0 holds
no spare cells, so the ECO adds and removes cells in the base layers and is
not a metal-only change.

Revision 2 has since been folded into ``rtl/`` and ``tb/``, and release 1.2
implements it afresh, so the ECO stage and its files are no longer on main.
They are kept at commit ``99c4f0f``, where ``make signoff`` rebuilds release
1.0 and then applies the ECO; ``make release-1.1`` runs that in a worktree
of the commit. At that commit, the RTL, testbench and scripts of release 1.0
were left as they were, and the change lived in ``eco/``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - content
   * - ``rtl.patch``
     - revision 2 of ``tqr_regs``, ``tqr_regs_core`` and their wiring in
       ``tqr``
   * - ``bench.patch``
     - the testbench cases of revision 2
   * - ``eco.mk``
     - the make steps below
   * - ``cones.py``
     - the plan of the change
   * - ``apply.tcl``
     - the router script that applies the plan to the routed database

Steps
-----

``make eco-layout`` runs these steps, each on the outputs of the one
before. ``make eco-src`` copies ``rtl/`` and ``tb/`` into ``build/eco/src``,
applies both patches to the copy and writes ``build/eco/design.json``, the
source list of release 1.1. ``make eco-synth`` synthesizes the patched RTL
with the synthesis script of release 1.0.

The plan compares the two synthesized netlists. Flat synthesis of a changed
RTL restructures logic far from the change, so the plan compares function,
not structure. It feeds the same random values to the registers, macro
outputs and input ports of both netlists, four rounds of 4,096 patterns,
and marks every register, clock gate, macro and output port whose input
differs. Only registers of ``u_regs`` and ``u_regs_core`` may differ, and a
difference anywhere else stops the plan. For each marked input and each new
register, the plan copies the fan-in cone from the new netlist up to
registers, macros and ports. Where a net of the routed database has the same
values as a net of the cone, the plan connects to the routed net and copies
nothing behind it. Nets whose values are almost constant are not reused,
because random patterns can't tell them apart. Random patterns decide only
the extent of the copy. Sign-off's equivalence check then proves the final
netlist equal to the resynthesized netlist.

The router script then works on a copy of the final database of release
1.0:

#. It times the start with its parasitics, takes the fill out and opens an
   incremental global route.
#. It creates the copied gates and the new registers, each register as a
   scan flop, and moves each marked input to its new cone.
#. It removes the gates that drove only the nets that the marked inputs
   left, and the gates behind them, until every remaining gate has a load.
   Gates that had no load in release 1.0 stay.
#. It places each new cell at the mean position of the cells that it
   connects to and legalizes the new cells with every other cell locked.
#. It connects each new register's clock to the leaf net of the nearest
   register on the same clock, and its scan enable to that register's
   branch of the enable tree.
#. It inserts the new registers of each clock as one run into the chains
   of that clock, ahead of the flop nearest to their centre, so that each
   clock touches one link of the old chains and no chain ends on a new
   synchronizer's first stage. The 16 clear-point flops of release 1.0 hold
   the clear value, so chain 0 keeps every flop it had. The chain record is
   written again.
#. It drops the wires of every net whose pins changed, routes those nets
   again, fills and connects the supplies.

The flow's last stage then writes the final database, DEF, netlist,
parasitics and GDS into ``build/flow/results/asap7/tqr/eco1``, and ``make
eco-views`` writes the views of release 1.1 into ``build/eco/views``.

Estimate and targets
--------------------

The plan estimates what the change touches before the layout stage runs,
and the targets in the sign-off configuration of release 1.1 follow that
estimate with a margin. It counts the new cells, the routed gates that go
dead behind the rewired pins, and every routed net that gains or loses a
pin or goes away with a removed gate. Each new register also takes a clock
leaf net and a scan enable net, and each clock one link of the old chains,
which the plan can only bound, since it does not know where the new cells
will be placed. Sign-off counts as rerouted every net whose wires changed,
the nets of removed cells included, and the router can also move wires of
untouched nets beside the new ones, so the target leaves about 5% above the
estimate for them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 20

   * - figure
     - estimate from the plan
     - target
   * - cells added
     - 147 (116 gates, 31 registers)
     - at most 160
   * - cells removed
     - 57
     - at most 65
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 147 new, 145 routed, at most 64 for clock, scan enable and chains
     - at most 375

A first estimate counted only the nets whose pins change, 260, and the
first trial of the stage gave 329 by sign-off's count, which also takes the
51 nets of the removed gates and 16 nets that the router moved beside the
new wires. The estimate was then made by the plan, as above, and the stage
now inserts the new registers of each clock as one run of its chains,
which touches one link of the old chains for each clock instead of one for
each register. Run ``eco_02`` records the result.
