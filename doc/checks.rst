Own sign-off checks
===================

The sign-off run judges the slice's timing, layout, netlists and bench. Five
short checks of the project cover the targets that it does not measure: a
four-state simulation of the resets, a scan shift through every chain, the
share of SLVT cells, the clock tree's slew and port-register skew at each
corner and mode, and the floorplan, scan and routing-layer targets on the
final layout. A sixth holds the abstract's outline, pins and pin order to
release 1.1's. Three more answer the questions of a row of four slices
(see "A row of slices" below). The last is the floorplan check that CI runs on the placed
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
     - bench run ``splits`` on eight RTL copies, each with a planted scale
       error (QP 66 given QP 67's entry in each table, and six entries
       changed by one at QPs 15, 51 and 74), each expecting ``BENCH FAIL``
     - the RTL
   * - ``liberty-figures``, ``liberty-figures-bad``
     - the latency and input hold figures of the integration notes against
       the Liberty views, then against a copy of the notes and a copy of a
       view with one figure changed, each expecting a miss
     - the committed views
   * - ``pin-tracks``, ``pin-tracks-bad``
     - every pin of each part's abstract on its routing track at the four
       row positions, then a row at y = 4.32 um, expecting a miss
     - the committed views
   * - ``row-timing``
     - flat timing of four slices of each part in a row, at zero skew and at
       the skew budget each way
     - both parts' hand-off netlists and parasitics
   * - ``row-timing-bad``
     - the row at a skew beyond the budget, with two bus bits crossed, and
       with the slices' parasitics unjoined, each expecting a miss
     - the mission's part's netlist and parasitics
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
at all 80 QPs with it.

Entries changed by one
~~~~~~~~~~~~~~~~~~~~~~

An entry that is off by one (scale + 1 or - 1) is much harder to see. In the
quantizer it changes a level only where the coefficient's magnitude times
the scale lies within that magnitude of a multiple of the divisor 2^S. In
the dequantizer it changes a dequantized value only where the level times
the scale lies within the level of a rounding boundary, and that value
changes a reconstructed sample only where the inverse transform's rounding
is close to a boundary as well. The random units of release 2.1 caught such
an entry at 30 to 54 of the 80 QPs in the model, depending on table and sign
(see the table below).

Release 2.2 adds units that are drawn for these faults. After the QP sweep,
the generator replays every legal unit of the ``splits`` case with each
entry changed by one each way, using the model, and adds a unit at every QP
where a fault still passes. The unit is built from a small random texture
(residuals of -8 to 8) and four movable coefficients. In a DCT-II unit, a
residual with the signs of the kernel row at half the size, across, down or
both, moves the DC coefficient or one of three others by exactly 32 for each
step of its amplitude and leaves every other coefficient as it is. The
generator gives each fault one of these coefficients (one coefficient can
serve several faults) and takes the nearest steps at which the model's
``quantize`` gives another level with the entry changed, or ``dequantize``
another value. It then spends the rest of the residual range on the lowest
odd frequencies, first on a fixed grid and then at random, and keeps the
first unit for which the whole model shows every fault on ``coef_`` or
``rec_``. This last step is needed because at a high QP the texture
quantizes to zero and the movable coefficients alone rarely bring a sample
to a rounding boundary.

A unit is 4 x 4 where the residual range allows, else 8 x 4. Its prediction
is (1023 - r) / 2 for a residual r, which keeps both samples in range. At
QPs 74, 76, 77 and 78 the faults of both tables need more range than one
unit has, and each table gets a unit of its own (4 x 4, 8 x 4 or 8 x 8). The
additions, from run qp_02, are these.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - ``splits`` case
     - release 2.1
     - release 2.2
   * - units
     - 176
     - 246 (66 QPs get 61 units of 4 x 4, 7 of 8 x 4 and 2 of 8 x 8)
   * - sample, ``coef_`` and ``rec_`` beats
     - 610, 3,620, 3,730
     - 776, 3,952, 3,896
   * - simulated core cycles of the run
     - 73,633
     - 76,165

The dequantizer's entry at QPs 16, 32, 40 and 48 is 65535, the largest
value that its 16 bits hold, so the RTL has no +1 fault there. In the
model, 65536 would change a dequantized value only at the clip limit of
-32768, which a 4 x 4 unit can't reach at QP 16. No unit is drawn for these
four faults, the model test allows exactly these misses, and the sweep
reports them as ``not storable`` without running them.

The model test ``test_every_entry_changed_by_one_shows`` checks each table
and sign at every QP, and fails unless the QPs where no unit shows the fault
are exactly those listed above (none, or the four for the dequantizer's +1).
On the release 2.1 cases its four tests failed.

.. list-table:: QPs at which an entry changed by one changes the outputs (run qp_02)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - cases
     - quantizer + 1
     - quantizer - 1
     - dequantizer + 1
     - dequantizer - 1
   * - release 2.1, model, every case
     - 42
     - 54
     - 35 of 76
     - 30
   * - release 2.1, simulator, ``splits``
     - 39
     - 51
     - 35 of 76
     - 29
   * - release 2.2, model, every case
     - 80
     - 80
     - 76 of 76
     - 80
   * - release 2.2, simulator, ``splits``
     - 80
     - 80
     - 76 of 76
     - 80

Faults in the simulator
~~~~~~~~~~~~~~~~~~~~~~~

``tests/cases/qp_scale.mk`` plants the faults in a copy of the RTL under
``build/checks/qp_scale/`` and runs the bench's ``splits`` case on the copy
with the four-state simulator (``tools/check_sim.sh``). The RTL and the
bench are never changed. An awk program finds the table by its declaration
and changes the entry of one QP (rows of 8 QPs below the declaration). It
refuses a value that the entry's bits can't hold, and such a fault is
reported as ``not storable`` and not run.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - make target
     - runs
   * - ``qp-scale-bad``
     - In CI, within ``own-checks-bad``. Eight runs, each of which must
       report ``BENCH FAIL``: QP 66 with the scale of QP 67 in each table
       (49 for 54 in the quantizer's table, then 42495 for 38968 in the
       dequantizer's), then QP 15 (quantizer + 1, dequantizer - 1), QP 51
       (quantizer - 1, dequantizer + 1) and QP 74 (quantizer + 1,
       dequantizer - 1). Each of the last six passes the bench with the
       release 2.1 cases. About 10 s.
   * - ``qp-scale-fault``
     - One entry changed by one, chosen with ``QP_SCALE_TABLE``
       (``quant`` or ``dequant``), ``QP_SCALE_QP`` (0 to 79) and
       ``QP_SCALE_SIGN`` (``plus`` or ``minus``). Fails unless the bench
       fails.
   * - ``qp-scale-sweep``
     - Outside CI. Every entry of both tables changed by one each way, 320
       faults, 8 at a time. Writes ``build/checks/qp_scale/sweep.tsv`` with
       the table, QP, sign, entry, changed value and verdict (``caught``,
       ``passed``, ``no verdict`` or ``not storable``) of each fault, and
       fails if any fault passes the bench or gives no verdict. About 130 s
       on a shared machine.

With the release 2.2 cases the sweep reports 316 faults caught and 4 not
storable. To run any of these targets on other cases, set
``QP_SCALE_CASES_ROOT`` to a folder whose ``tests/cases`` holds them and
``QP_SCALE_WORK`` to an absolute work folder. You can write the case files
of an earlier commit there with ``git show``. With
the release 2.1 cases the sweep fails, with 154 faults caught and 162
passed, and ``qp-scale-bad`` fails at its third run.

A row of slices
---------------

Three checks answer an integrator's questions about four slices in a row
from each part's own views, and the integration notes give their figures
(Slices in a row).

``signoff/checks/row_netlist.py`` writes a row of four instances of a part
from its hand-off netlist, with ``pt_out_`` bit k of each slice joined to
``pt_in_`` bit k of the next, and fails unless each joined pair meets on
the abstract at the same height and on the same layer. It also writes one
parasitics file of the row in which each joined net carries the wire of
both slices, because the timer does not join two files read with
``read_spef -path`` at a hierarchical pin. ``signoff/checks/row_timing.tcl``
reads the row with ``signoff/checks/row_func.sdc`` or ``row_shift.sdc``,
which restate each slice's constraints with its own clocks, and times it at
each skew that it is given. It fails on any warning while reading the
parasitics, on a driver that misses a load, on a net between slices whose
wire differs by more than 1% from the sum of its two halves, on an endpoint
with neither a clock check nor a path-delay bound, and on negative slack
anywhere in the row. ``make row-timing`` runs 15 sessions (three parts and
periods, three corners, and scan shift of each part), six at a time, in
about 11 minutes, and ``make row-sweep`` searches the largest skew each way
(run ``row_01``).

``signoff/checks/liberty_figures.py`` recomputes every figure of the notes'
latency and hold tables from the four Liberty views and fails where one
differs by more than its last digit, or where a table, row or Liberty group
can't be read. ``signoff/checks/pin_tracks.py`` reads a part's abstract, the
platform's track definitions and the kit's site, finds the placement steps
at which every pin lies on a track of its layer, and fails on any pin off
its track at the block's origin or at the four row positions that it is
given. Both run in seconds, in CI (``make row-views-checks``) and in
``make signoff``.
