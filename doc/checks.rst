Own sign-off checks
===================

The sign-off run judges the slice's timing, layout, netlists and bench. Five
short checks of the project cover the targets that it does not measure: a
four-state simulation of the resets, a scan shift through every chain, the
share of SLVT cells, the clock tree's slew and port-register skew at each
corner and mode, and the floorplan, scan and routing-layer targets on the
final layout. A sixth holds the abstract's outline, pins and pin order to
release 1.1's. The last is the floorplan check that CI runs on the placed
layout, and the floorplan description explains it under "Checking a layout".
A planted error in the scale tables shows that the bench's cases reach every
QP (see "QP coverage of the bench" below). Each check prints its progress,
ends with a line that holds ``PASS`` or ``FAIL``, and exits with one of these
codes.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - exit
     - meaning
   * - 0
     - the check ran and every figure is within its limit
   * - 1
     - the check ran and found a miss
   * - 2
     - the check could not run (a missing file, an unreadable netlist or
       report, a simulator that stopped before the bench began, a crash or a
       time-out)

Exit 2 is a failure like exit 1. Every check is also run on a deliberately
bad input, and its make target passes only when the check exits with 1 there
and names the planted fault.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - make target
     - runs
     - needs
   * - ``xcheck-rtl``
     - four-state reset check
     - the RTL of ``design.json``
   * - ``xcheck-synth``
     - four-state reset check
     - the synthesized netlist
   * - ``xcheck-final``
     - four-state reset check
     - the final netlist
   * - ``xcheck-bad``
     - four-state reset check, expecting a miss
     - the RTL
   * - ``scan-shift``
     - scan shift simulation
     - the final netlist
   * - ``scan-shift-tiny``, ``scan-shift-bad``, ``scan-shift-spare-bad``
     - scan shift simulation on the hand-made netlists, the second and
       third expecting a miss
     - nothing built
   * - ``vt-share``
     - SLVT share
     - the final DEF
   * - ``vt-share-bad``
     - SLVT share, expecting a miss
     - nothing built
   * - ``clock-tree``
     - clock tree figures
     - the final DEF and SPEF
   * - ``clock-tree-bad``
     - clock tree figures under a slew limit that no tree meets, expecting
       a miss
     - the final DEF and SPEF
   * - ``floorplan-final``
     - floorplan check with ``--routed``
     - the final DEF
   * - ``floorplan-final-bad``
     - floorplan check on copies with planted faults, each expecting a miss
     - the final DEF
   * - ``qp-scale-bad``
     - bench run ``splits`` on two RTL copies with a planted scale error,
       each expecting ``BENCH FAIL``
     - the RTL
   * - ``own-checks-bad``
     - every bad input that needs no layout
     - the RTL
   * - ``own-checks``
     - every check on the final layout
     - the whole flow

The simulator command of the first two checks is in ``tools/check_sim.sh``.
Work files go to ``build/checks/``.

Four-state reset check
----------------------

The bench ``tests/xcheck/tqr_xcheck_tb.sv`` starts the slice with every flop,
latch and memory word unknown, runs ``core_clk`` at 943 ps and ``cfg_clk`` at
4 ns with an offset of 1,237 ps, and holds every input at its idle value. It
then goes through these phases.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - phase
     - stimulus
   * - start from X
     - both resets asserted at time 0, each released after its minimum
       length (8 cycles of its own clock), then one pass-through beat
   * - traffic
     - a write of ``DEADZONE``, one 4 x 4 unit until its last ``coef_`` and
       ``rec_`` beats, then reads of ``STATUS``, ``ERR_COUNT`` and
       ``UNIT_COUNT``
   * - core reset alone
     - ``core_rst_n`` for 8 cycles while a unit is being taken, then a new
       unit to its end and the three reads
   * - register reset alone
     - ``cfg_rst_n`` for 8 cycles while a write waits for its acknowledge,
       then the reads and a new unit
   * - both together
     - both resets asserted at the same instant during a unit and a
       request, each released after its minimum length, then a unit and
       the reads
   * - core reset inside a register reset
     - ``core_rst_n`` asserted one ``cfg_clk`` cycle after ``cfg_rst_n``,
       so that it ends first, then a unit and the reads

From 4 cycles after the first release of its domain's reset, the bench
samples these outputs in the middle of every cycle of their clock and
counts every sample that holds X or Z.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - clock
     - outputs
   * - ``core_clk``
     - ``desc_ready``, ``smp_ready``, ``coef_valid``, ``coef_last``,
       ``coef_error``, ``coef_data``, ``coef_tag``, ``rec_valid``,
       ``rec_last``, ``rec_error``, ``rec_data``, ``rec_tag``, and
       ``pt_out_valid`` and ``pt_out_data`` from 3 cycles after the first
       pass-through beat
   * - ``cfg_clk``
     - ``cfg_ack``, ``cfg_rdata``

``scan_out`` is not checked, because in a stitched netlist it shows the last
flop of each chain, which can be a flop without reset. The check fails on any
unknown sample, on an assertion of the RTL that fails, and when a unit does
not leave the slice within 2,000 cycles.

The check runs on the RTL of ``design.json`` with the models in
``tb/models``, and on a netlist with the kit's cell models. The models are
copied at run time into the work folder, once for each threshold flavour
(``_L``, ``_R`` and ``_SL``), and run without their specify blocks. Fill, tap
and decap cells get empty modules. The memories keep the models of
``tb/models``.

To run it by hand, use::

    python3 tests/xcheck/run_xcheck.py --simulator tools/check_sim.sh
    python3 tests/xcheck/run_xcheck.py --simulator tools/check_sim.sh --netlist build/synth/tqr.v

The bad input is a copy of ``rtl/tqr_regs_core.sv`` without the reset of the
unit counter. Its value then stays unknown and shows in ``cfg_rdata`` when
``UNIT_COUNT`` is read.

Scan shift simulation
---------------------

``tests/scan/scan_shift.py`` reads the flat Verilog netlist and traces each
chain back from ``scan_out[i]`` to ``scan_in[i]``, with ``i`` from 0 to 23.
Between two stages it accepts only buffers and inverters, and each scan flop
adds one inversion because SDFH has only ``QN``. The tracer also holds the
chains to the scan plan of the interface description, and reports a miss
where one of these does not hold:

* chain 0 is clocked by ``cfg_clk`` alone and chains 1 to 23 by
  ``core_clk`` alone, traced through buffers, inverters and clock gates,
  without inversion,
* the scan enable of every stage is ``scan_en``,
* every chain holds at least one flop and at most 500,
* every flop of the netlist is on a chain, except a spare flop: one whose
  name begins with ``spare_`` and whose clock comes from a tie cell or a
  constant. Spare flops are inserted after stitching, with every input tied
  low, and the script reports how many it left out.

The script writes the chains, with their lengths, output inversion and the
inversion from each stage to the output, to ``build/checks/scan/chains.txt``.
That file gives the figures of the hand-off notes.

It then builds a random bit stream for each chain (seed 1), ``2 L + 32``
cycles long for the longest chain ``L``, and the stream that each chain must
give back: the bit that entered ``L - 1`` edges earlier, inverted where the
chain inverts. The bench ``tests/scan/tqr_scan_tb.sv`` runs both clocks at
10 ns in phase with ``scan_en`` high and the resets released, shifts the
stream in, and compares every ``scan_out`` bit after each rising edge from
the cycle in which the chain is full. A chain passes when every compared bit
is known and right, which holds only for its traced length and inversion.

To run it by hand, use::

    python3 tests/scan/scan_shift.py build/flow/results/asap7/tqr/base/6_final.v --simulator tools/check_sim.sh

``tests/cases/checks/scan_tiny.v`` is a hand-made netlist with three chains,
which tests the tracer on a buffer and an inverter in a chain, a clock gate,
an escaped name and a tied spare flop (use ``--chains 3``). In
``tests/cases/checks/scan_tiny_gated.v`` the test enable of that clock gate
is tied low, so that the flop behind it never shifts and chain 1 must fail.
In ``tests/cases/checks/scan_tiny_spare_clocked.v`` the spare flop is on
``core_clk``, so the prefix alone must not take it off the coverage, and the
check must report it on no chain.

SLVT share
----------

``signoff/checks/vt_share.py`` counts the standard cells of the final DEF (or
of a flat netlist) by their suffix, ``_L`` for LVT, ``_R`` for RVT and
``_SL`` for SLVT. Fill, tap and decap cells and the memory macros are left
out of the count, and the script prints how many of each it left out. A cell
that is none of these fails the check. The limit is 32% SLVT of the counted
cells.

To run it by hand, use::

    python3 signoff/checks/vt_share.py build/flow/results/asap7/tqr/base/6_final.def

The bad input ``tests/cases/checks/vt_share_over.def`` holds 2 SLVT cells of
6 counted cells (33%).

Clock tree figures
------------------

``signoff/checks/clock_tree.py`` runs ``signoff/checks/clock_tree.tcl`` once
for each mode (``func`` and ``shift``, with their SDC files) and
corner, each in an OpenROAD process of its own, two at a time. The slow corner
reads the kit's SS libraries and the fast corner its FF libraries, of every
threshold flavour. The memories have a typical view only, which both corners
read. Each run reads the final DEF and SPEF, sets ``clock_tree_built``
and reads the mode's SDC, so that the clocks are propagated. ASAP7 has one
set of extraction rules, so both corners read the same SPEF.

The timer passes no clock edge through a clock gate whose test enable is held
at 1, so a mode that held ``scan_en`` high would leave every gated flop
without a clock. The script therefore lifts any case analysis on ``scan_en``
before it measures. Neither mode holds it high now, and the tree is the same
in both modes.

The latency of each flop is taken midway between its early and late clock
arrival, as the port budgets take it. For each clock the script reports
these figures, and fails on those that have a limit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - figure
     - limit
   * - insertion delay (least, mean and largest over the flops)
     - none, reported
   * - skew over the flops
     - none, reported
   * - offset of the memory clock pins from the flops' mean, which the
       sign-off command leaves out of its own skew figures
     - 30 ps, as for the port registers, because the plan balances the
       memories with the registers
   * - port-register offset: every flop on a path from an input or to an
       output, clocks, resets and ``scan_en`` aside, against the mean of all
       flops of its clock, which is where the port budgets count from
     - none, reported, because the sign-off command judges it
   * - slew at every pin of the clock tree, found by walking from the
       clock's source through buffers, inverters and clock gates to the
       clock pins of flops and memories
     - the SDC's ``set_max_transition -clock_path`` for that clock. Where
       the SDC sets none, the worst slew is reported and nothing is judged
   * - flops of the clock that no clock edge reaches
     - none may exist

Each run writes its figures to ``build/checks/clock_tree/MODE.CORNER.tsv``
and its log beside it. To run it by hand, use::

    python3 signoff/checks/clock_tree.py build/flow/results/asap7/tqr/base/6_final.def build/flow/results/asap7/tqr/base/6_final.spef

The bad input ``tests/cases/checks/clock_slew_tight.sdc`` reads the
functional constraints and sets a clock-path limit of 20 ps, which no clock
buffer of the kit meets.

Outline, pins and pin order
---------------------------

Release 1.2 must drop into release 1.1's place in the chip.
``flow/compare_views.py`` compares the abstract and pin-order file that
``make views`` writes with those of release 1.1, which ``make views-match``
takes from commit ``99c4f0f`` (``views/1.1/``). It compares the macro's
class and size, every pin's direction, use, layers and shapes, and every row
of the pin order, leaving out each file's header line, which names its
build. ``make signoff`` runs it after the sign-off run.

The bad input is release 1.1's abstract with ``desc_valid`` moved east by
0.1 um, which ``make views-match-bad`` writes and which the check must
report as ``pin desc_valid differs``.

QP coverage of the bench
------------------------

The quantizer and the dequantizer each look up a scale by the unit's QP in
a table of 80 entries (QP 0 to 79). A wrong entry changes only units at its
own QP, and only those that quantize to at least one nonzero level, because
a unit whose levels are all zero gives the same ``coef_`` and ``rec_`` beats
with any scale. The bench can therefore find a wrong entry only if some
legal unit at that QP has a nonzero level.

Before release 2.1 the generated cases reached 64 of the 80 QPs with a
legal unit (design review, row 84), and 61 with nonzero levels.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - QPs
     - what the earlier cases gave them
   * - 10, 60, 62 to 73, 77, 78
     - no legal unit
   * - 61, 75, 79
     - only ``mix`` units whose levels are all zero

The ``splits`` case now ends with 80 new 4 x 4 units, one at each QP from
0 to 79, inter at even and intra at odd QPs. The generator
(``model/gen_cases.py``) draws random content with residuals up to the full
sample range and keeps the first draw whose levels differ from those that
the next QP's scale gives (the previous QP's for QP 79). The sweep follows
the split units, so the earlier units of the case, the workload and latency
cases and the locked bench code are unchanged, and no bench run is added.

The model test ``model/tests/test_qp_coverage.py``, which ``make model``
runs, walks every legal unit of every case and checks for each QP that
some unit at that QP has a nonzero level, and that with the QP's entry
replaced by its neighbour's value some unit at that QP gives other levels on
``coef_`` (quantizer's table) or other samples on ``rec_`` (dequantizer's
table). On the cases before the sweep its three tests failed, and they pass
at all 80 QPs with it. Note that neither the sweep nor the test asks that an
entry wrong by one be seen, and at many QPs it is not.

``make qp-scale-bad`` (``tests/cases/qp_scale.mk``) shows the sweep at work
in the simulator. It copies the RTL, gives QP 66 the scale of QP 67 (49 for
54 in the quantizer's table, then 42495 for 38968 in the dequantizer's),
and runs the ``splits`` case on each copy with the four-state simulator. It
passes only when both runs report ``BENCH FAIL``. The quantizer's copy
fails on the ``coef_`` beats of the sweep's unit at QP 66, and the
dequantizer's copy on ``rec_`` beats. With the earlier cases the
quantizer's copy passes the bench and the target fails. To see this, set
``QP_SCALE_CASES_ROOT`` to a folder whose ``tests/cases`` holds the earlier
files. CI runs the target within ``own-checks-bad``.
