Release notes
=============

Release 2.3
-----------

Release 2.3 mends the sequencer and lays out both parts again. Its ports,
registers, cycles of legal traffic, outlines, pins and pin order are
release 2.2's. What changed:

* A rejected new unit keeps its place in the ring until its last sample
  beat has been drained. Its ``coef_`` error beat leaves as before, and its
  ``rec_`` error beat after that beat. Before, the place was freed when the
  ``rec_`` error beat left, which could be hundreds of cycles before the
  drain ended, and with eight later descriptors accepted the ring aliased:
  a later unit's beats were mixed with the rejected unit's, ``smp_ready``
  could rise with no beat owed, or the slice stopped taking beats. The
  illegal case gains three groups that fail on release 2.2's RTL and pass
  now, and two assertions in ``tqr_seq`` hold the sample pointer within the
  ring in every bench run (run ``seq_01``).
* The interface description states when a rejection is counted, the exact
  rule of ``desc_ready``, the longest wait for ``desc_ready`` after a core
  reset, that withdrawn offers are allowed, that a request held through a
  register reset is served, that ``ERR_COUNT`` and ``UNIT_COUNT`` are kept
  by a register reset, and the queued latencies as bounds. The
  specification gives the bounds at every lane count (run ``latency_01``).
* Both parts were synthesized and laid out again by release 2.2's scripts
  and settings and signed off (runs ``signoff_19`` to ``signoff_21``): the
  mission's part +21.0 ps of setup at 833 ps, +131.0 ps at 943 ps and
  +8.6 ps of hold, 51.23 and 48.73 mW; the compact part +25.6 ps,
  +9.1 ps and 48.36 mW. The abstracts and pin orders equal release 2.2's
  byte for byte.
* Between slices in a row the mission's part keeps +532.7 ps of setup at
  943 ps, +422.7 ps at 833 ps and +69.3 ps of hold at FF, the compact part
  +543.8 ps and +72.9 ps, and the skew budgets are a lag of 45 ps and a lead
  of 400 ps (mission's part) and a lag of 50 ps and a lead of 520 ps
  (compact part), from 50, 430 and 540 ps (run ``row_02``). The worst drop
  over the bump phases is 1.04% and 1.09% (run ``ir_03``), and the
  integration notes give every clock and port figure of the new layouts
  (run ``integration_03``).
* ``make release-2.2`` rebuilds release 2.2 from commit ``849e79d``.

The runs that decided the release are ``seq_01`` (the drained rejected
units), ``latency_01`` (the bounds of the interface), ``signoff_19`` to
``signoff_21`` (the new layouts, signed off with ``--record``),
``integration_03``, ``row_02`` and ``ir_03`` (the integration figures), and
``signoff_22``: on a clean checkout of ``5408028``, ``make signoff`` gave
``SIGNOFF PASS`` for the three configurations with every own check passing,
the row checks included, and both layouts and all views equal to those of
``signoff_19`` to ``signoff_21``. ``signoff run ... --release`` on each
configuration in that checkout gave ``SIGNOFF PASS`` with nothing open (run
``release_07``).

Known limits of release 2.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Global route overflow stays open: 37 tracks in the mission's part and 42
  in the compact part (25 and 11 in release 2.2), detailed routing clean.
  Every overflowed gcell lies in the strip under the north edge, as before.
* The flow's repair put an INVx1 (``rebuffer1491``) between the
  ``pt_out_data[36]`` register and its output buffer, on a 19.4 fF net with
  about 240 ps of slew at SS. It costs the path between slices about 38 ps
  and makes ``pt_out_data[36]`` the mission's tightest port at 833 ps
  (+89.6 ps), and most of the fall of the mission's lead budget comes from
  it. Why the repair chose it was not traced.
* The long random traffic in which a later legal reuse of a 4 x 4 unit came
  out wrong before the mend is not a case of its own, and no case sends
  rejected units at random stalls.
* The queued-latency bounds rest on a harness sweep that is not kept in
  the repository; the bench measures only one unit ahead.
* The known limits of release 2.2 below still hold, with the figures of
  runs ``row_02`` and ``ir_03``.

Release 2.2
-----------

Release 2.2 keeps both parts of release 2.1 as they are: the RTL, both
layouts and netlists, and every view in ``views/``. It answers the
questions of an integrator who places four slices in a row, from each
part's own views, and tightens the bench's scale-table cases. What changed:

* ``make row-timing`` times four abutted slices of each part flat, from the
  part's hand-off netlist and parasitics (run ``row_01``). Between slices at
  zero skew the mission's part has +563.1 ps of setup at 943 ps and
  +453.1 ps at 833 ps (SS), +70.8 ps of hold at FF and +99.8 ps at TT; the
  compact part +563.0, +70.2 and +96.0 ps. The east neighbour's clock pin
  may lag by 50 ps and lead by 430 ps (mission's part) or 540 ps (compact
  part). The integration notes give these budgets.
* The integration notes give each part's clock latency after the pin and
  each input group's hold requirement at the pin, from the Liberty views,
  and ``make liberty-figures`` fails where they differ.
* The sign-off's drop analysis ran at the four bump phases of a row of each
  part (run ``ir_02``). The worst phase is 1.01% in the mission's part and
  1.09% in the compact part (slice 2, ``VDD``), which is now the compact
  block's share of the 3%.
* ``make pin-tracks`` gives the placement grid: 0.192 um on the tracks, or
  1.728 um in x and 8.64 um in y on the site grid too. Compact slices abut
  on it; the mission's slices need a pitch of 145.728 or 146.88 um.
* The splits case gains 70 units at the quantizer's decision points, and a
  scale entry changed by one fails the bench at every QP in both tables,
  except the four dequantizer entries that already hold 65535 (run
  ``qp_02``). ``make qp-scale-bad`` plants six such faults in CI, and
  ``make qp-scale-sweep`` all 316 that the RTL can hold.
* Each configuration takes its feed points from a variable, ``sources``,
  whose default is the committed file.
* ``make release-2.1`` rebuilds release 2.1 from commit ``ed8da4c``.

The runs that decided the release are ``row_01`` (timing across an
abutment, and the skew budgets), ``ir_02`` (the drop at each bump phase),
``qp_02`` (scale entries changed by one) and ``signoff_18``: on a clean
checkout of ``849e79d``, ``make signoff`` gave ``SIGNOFF PASS`` for the
three configurations with every own check passing, the row checks
included, and both layouts, netlists and views equal to release 2.1's.
Every figure of release 2.1 below stands, but the bench's coverage, which
rose to 100.00% of lines and 99.80% of branches with the new units.
``signoff run ... --release`` on each configuration in that checkout gave
``SIGNOFF PASS`` with nothing open (run ``release_06``).

Known limits of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Abutting slices has not been checked for DRC or LVS. The sign-off reads
  one block's GDS, and no run judges the facing pins and edges of two
  slices.
* The row timing joins the pins of neighbouring slices at one node, as at a
  pitch equal to the part's width. The mission's part needs a pitch of
  145.728 or 146.88 um to keep its pins on the tracks, so its pins are
  joined by a wire of up to 1.154 um that the run leaves out; the skew
  budget's 20 ps margin covers it.
* The skew between slices is an ideal source latency at each clock pin.
  The integrator's tree, crosstalk and slices at different corners are not
  modelled.
* The drop analysis of a row is static and feeds each slice only at its own
  straps under its own bumps, with the typical-only memory model, so each
  figure is an estimate.
* The latency in the notes is the midpoint of the Liberty's earliest and
  latest clock-tree paths, which differs from the registers' mean by up to
  2.1 ps in the mission's part and 5.8 ps in the compact part.
* The known limits of release 2.1 below still hold, except the bench's
  scale entries, which are now caught when changed by one.

Release 2.1
-----------

Release 2.1 adds a compact part beside the mission's part. Both hold
release 2.0's RTL and behave cycle for cycle as release 2.0 at every port;
``ID`` still reads 0x54515202. What changed:

* The compact part: the same RTL, synthesized at 943 ps, laid out by the
  same scripts in a 138.24 um square die (19,110 um2 against the
  specification's 19,112 um2, 90.0% of the mission's part) with the pins on
  the same edges, layers and order and ``pt_out_`` bit k at the height of
  ``pt_in_`` bit k. It is signed off at 943 ps only, by
  ``signoff/tqr_compact.toml``, and its views are ``views/tqr_compact*``.
  Each part's outline, utilization range and plan figures are in
  ``flow/part_*.mk`` (floorplan description, *Compact part*).
* Each memory clock gate has a tree buffer of its own, beside the driver of
  the leaves nearest its macro and sized for the gate and its wire, so that
  no tree net carries a load that the tree did not size it for (runs
  ``clock_01`` and ``clock_02``). The mission's layout changed with it and
  keeps release 1.2's outline, pins and pin order.
* Both parts keep 35 spare groups: a group that a macro's keep-out blocks
  moves to the nearest free rows, and the floorplan check counts the
  groups. The mission's part's groups did not move.
* The generated bench cases reach every QP with nonzero levels (the splits
  case ends with a 4 x 4 unit at each QP), and ``make qp-scale-bad`` shows a
  scale-table error at QP 66 failing the bench, which the old cases passed
  (own checks, *QP coverage of the bench*).
* Each part reads the supply feed points of its own final layout.
* ``make signoff`` builds both layouts and signs off ``signoff/tqr.toml``,
  ``signoff/tqr_1200.toml`` and ``signoff/tqr_compact.toml``, and
  ``make release-2.0`` rebuilds release 2.0 from commit ``347a9c3``.

The runs that decided the release are ``area_01`` (release 2.0's cells by
kind, synthesis at both periods, the cause of its overflow, the compact
plan's figures), ``compact_01`` (outline and setting trials),
``clock_02`` (the memory gates' drivers), ``integration_02`` (insertion
delay and port timing of both parts), and ``signoff_14`` to ``signoff_16``
(the whole sign-off of the three configurations, ``SIGNOFF PASS``),
``signoff_17`` (``make signoff`` on a clean checkout of ``ed8da4c``,
``SIGNOFF PASS`` in all three configurations with every own check passing)
and ``release_05`` (the release sign-off of the three configurations,
``SIGNOFF PASS`` with nothing open).

Figures of release 2.1
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 18 16

   * - figure
     - mission's part, 833 ps (``signoff_15``)
     - mission's part, 943 ps (``signoff_16``)
     - compact part, 943 ps (``signoff_14``)
     - target
   * - sign-off verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``
     -
   * - die
     - 145.726 um square, 21,236 um2
     - the same
     - 138.24 um square, 19,110 um2
     - compact: 19,112 um2 at most
   * - setup slack at SS, hold slack at FF
     - +22.0 ps, +8.8 ps
     - +132.0 ps, +8.8 ps
     - +26.5 ps, +8.7 ps
     - 0, 0
   * - ``power_mw`` at the workload, TT
     - 51.18 mW
     - 48.69 mW
     - 48.24 mW
     - 56.0
   * - SLVT share of the cells
     - 4.17%
     - the same
     - 4.12%
     - 32%
   * - static IR drop, worst rail
     - 1.01%
     - 0.99%
     - 1.02%
     - 3%
   * - 16 x 16 forward side, 4 x 4 latency
     - 928, 83 cycles
     - 928, 83 cycles
     - 928, 83 cycles
     - exactly 928, 83
   * - utilization, density outside macros and halos (floorplan check)
     - 65.6%, 63.4%
     - the same
     - 71.7%, 72.2%
     - 70% and 76% at most
   * - placed cells, synthesized cells
     - 59,527, 48,586
     - the same
     - 57,257, 47,040
     -
   * - scan chains and flops, spare groups and cells
     - 24, 10,093; 35, 420
     - the same
     - 24, 10,093; 35, 420
     - 500 a chain
   * - memory clock pins from the flops' mean, SS
     - -24.2 to -2.5 ps
     - the same
     - -27.4 to -6.9 ps
     - 30 ps
   * - global route overflow
     - 25 tracks
     - the same
     - 11 tracks
     - 0

Known limits of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Global route overflow stays open in both parts: 25 tracks in the
  mission's part and 11 in the compact part, detailed routing clean. Its
  cause is the pass-through bus and the quantizer's logic in the same strip
  under the north edge (run ``area_01``). Three attempts on the compact part
  (lower placement density, the band held to 50%, the bank columns one
  step south) each raised it (run ``compact_01``).
* The compact part is not the smallest outline that detail-routes clean:
  136.08 and 133.92 um squares did, with setup met in the flow, but with 127
  and 110 tracks of global overflow, so they were not taken and not signed
  off.
* With their own drivers, the memory clock pins now arrive early: -24.2 to
  -2.5 ps from the flops' mean at SS in the mission's part and -27.4 to
  -6.9 ps in the compact part, 2.6 ps inside the clock-tree check's 30 ps
  window (run ``clock_02``). A weaker driver did not center them.
* A compact port register's clock (``u_input.orig_port[77]``) arrives
  30.4 ps from the flops' mean at SS, against 27.4 ps in the mission's part
  (limit 47 ps).
* The QP sweep catches a scale taken from the next QP at every QP; an error
  of one in a scale entry still passes the bench at many QPs (own checks,
  *QP coverage of the bench*).
* The known limits of release 2.0 below still hold, with 25 tracks of
  overflow in place of 30, except the memory gate script, which is fixed,
  and the bench's QP reach, which is now every QP (mutant 15 survives as
  before).

Release 2.0
-----------

Release 2.0 is the 1.2 GHz speed grade of the slice. It behaves cycle for
cycle as release 1.2 at every port, sits in release 1.2's outline, pins and
pin order, and its one layout is signed off at 833 ps against the grade's
limits and at 943 ps against the mission's. ``ID`` still reads 0x54515202.
What changed inside:

* The quantizer's capture stage holds a group as a queue of signs and one's
  complement magnitudes, which moves forward after each step, so the
  multipliers read registers (specification, *Result packing*).
* The dequantizer's scale, shift and odd-area flag are looked up in front of
  the network's inverse operand register, which holds them beside the
  levels (7 flops more).
* The inverse lanes read DST-VII from a table, as the forward lanes do. The
  phase arithmetic, and with it the synthesis warning about sine-table
  reads past their ends (release 1.1's limits below), is gone.
* The functional SDC takes the core period from ``TQR_CORE_PERIOD``. Every
  crossing and reset bound is a fixed 833 ps, the scan ports' budget stays
  40% of the period, and the other port budgets stay the mission's in ps.
  ``views/tqr.sdc`` is the mission's SDC at 943 ps and ``views/tqr_1200.sdc``
  the grade's at 833 ps. The Liberty views, the abstract and the pin order
  serve both.
* ``make signoff`` signs off ``signoff/tqr.toml`` and
  ``signoff/tqr_1200.toml`` on the one layout, and ``make release-1.2``
  rebuilds release 1.2 from commit ``af82304``.

The layout scripts and settings are release 1.2's at the new period. The
runs that decided the release are ``timing_01`` (release 1.2 at 833 ps,
81 ps short), ``timing_02`` (the flow alone at 833 ps, +19.0 ps),
``timing_03`` (the three RTL changes), ``clock_01`` (the memory clock
pins), ``integration_01`` (insertion delay and port timing at both clocks),
and ``signoff_11`` and ``signoff_12`` (the whole sign-off in both
configurations, ``SIGNOFF PASS``), ``signoff_13`` (``make signoff`` on a
clean checkout of ``347a9c3``, ``SIGNOFF PASS`` in both configurations with
every own check passing) and ``release_04`` (the release sign-off of both
configurations, ``SIGNOFF PASS`` with nothing open).

Figures of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - 833 ps (``signoff_11``)
     - 943 ps (``signoff_12``)
     - target
   * - sign-off verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``
     -
   * - setup slack at SS, hold slack at FF
     - +19.7 ps, +9.0 ps
     - +129.7 ps, +9.0 ps
     - 0, 0
   * - ``power_mw`` at the workload, TT
     - 51.12 mW
     - 48.63 mW
     - 56.0
   * - leakage, SLVT share of the cells
     - 1.404 mW, 5.03%
     - the same
     - 32%
   * - 16 x 16 forward side, 4 x 4 latency
     - 928, 83 cycles
     - 928, 83 cycles
     - exactly 928, 83
   * - scan: chains, flops
     - 24, 10,093
     - the same
     - 500 a chain
   * - placed cells, utilization
     - 59,572, 66.0%
     - the same
     - 70%
   * - outline, pins, pin order
     - equal to release 1.2's
     - the same
     - equal
   * - global route overflow
     - 30 tracks
     - the same
     - 0

Known limits of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The global route ends with 30 tracks of overflow in the north logic
  between the banks and the pass-through band. Detailed routing clears it
  with no violation. The target of no overflow stays open, as in release
  1.2.
* The post-tree script hangs each memory clock gate on the net above the
  nearest register leaf without resizing that net's driver. Release 1.2's
  memory pins reached +25.9 ps for that reason (run ``clock_01``); release
  2.0's placement puts at most two gates on a net and reads -5.9 to +5.5 ps.
* ``u_inv_bank2`` keeps its 39% ``ce`` share. It is the first bank of Y,
  which splits 12:4 for a region 16 wide, and every access is used (power
  description, *Memory accesses*).
* The bench's first-pass operands reach 64 of the 80 QPs, and the mutant
  draw has a new equivalent survivor, 15, the dequantizer's rounding bit 0.
* With ``scan_en`` left free in the functional mode, its path into a
  synchronizer's scan enable misses the 833 ps crossing bound by 9.3 ps at
  943 ps. No sign-off mode sees it, because functional mode holds
  ``scan_en`` at 0 (run ``integration_01``).
* The spare cells' limits for a metal-only change are in the integration
  notes, *Known limits of the spares*.
* Every memory figure rests on the kit's typical-only memory model.
* Release 1.2's goals against release 1.1 (logic power and leakage) are not
  release 2.0's. Release 1.2 stays the part for a chip at 1.06 GHz that
  counts leakage.

Release 1.2
-----------

Release 1.2 is a new implementation of register file revision 2 at the
same clock, outline, pins and pin order as release 1.1, with its power at
the workload cut from 74.4 to 48.3 mW. Nothing changes at the ports or in
the registers that software sees, and ``ID`` still reads 0x54515202. What
changed inside:

* Each memory macro is clocked through a clock gate enabled by its ``ce``
  (specification, *Clocks, resets and test*). By the kit's memory model
  this saves 23.9 mW; a real macro that gates its own internals would save
  less.
* The sequencer's ring and unit copies, the passes' look-ahead and stage
  registers and the coefficient port have gates of their own, and the
  inverse MAC lanes skip a zero written over a zero. Hold assertions in the
  RTL check in every bench run that each skipped load would have kept the
  value.
* A Vt recovery stage swaps SLVT cells to LVT on the routed layout where
  slack allows (SLVT share 5.36%), and a timing ECO repairs setup and hold
  before the final fill.
* 420 spare cells in 35 groups, outside the scan chains, for a later
  metal-only change (integration notes, *Spare cells*).
* The pass-through's and the north inputs' first stages are clocked one
  tree level early, and the pass-through's buffer chains are packed between
  pin and register, to relieve the global route at the band's ends.
* Scan: chains 0 and 23 invert, chains 1 to 22 do not (integration notes).
  Apply both resets after scan before functional operation.

The release is built from the commit that the README names, where ``make
signoff`` on a clean checkout builds the layout and views and signs off
level ``tqr`` with the project's own checks, and ``signoff run
signoff/tqr.toml --release`` applies the release bars. Its own runs are
``signoff_09`` (the sign-off that renewed the record), ``signoff_10``
(``make signoff`` on a clean checkout of ``af82304``, ``SIGNOFF PASS``) and
``release_03`` (the release sign-off, ``SIGNOFF PASS`` with nothing open). Release 1.1's ECO
level and its files are no longer on main; ``make release-1.1`` and ``make
release-1.0`` rebuild those releases from their commits.

Figures of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 30 16 18

   * - figure
     - value
     - target
     - run
   * - sign-off verdict
     - ``SIGNOFF PASS``
     -
     - signoff_09
   * - ``power_mw`` at the workload, TT
     - 48.34 mW (74.44 in release 1.1)
     - 56.0
     - signoff_09
   * - logic power (``power_mw`` less ``macro_power_mw``)
     - 14.36 mW (16.57)
     - 14.91
     - signoff_09
   * - ``leakage_power_mw``
     - 1.404 mW (1.446)
     - 1.4456
     - signoff_09
   * - SLVT share of the cells
     - 5.36% (13.40%)
     - 13.40%
     - signoff_09
   * - setup slack at SS, hold slack at FF
     - +28.9 ps, +8.8 ps
     - +10 ps, 0
     - signoff_09
   * - 16 x 16 forward side, 4 x 4 latency
     - 928, 83 cycles
     - 928, 83
     - signoff_09
   * - outline, pins, pin order
     - equal to release 1.1's
     - equal
     - signoff_09
   * - global route overflow
     - 22 tracks (206 in release 1.0)
     - 0
     - grt_02

Known limits of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The global route ends with 22 tracks of overflow, one track on each of
  22 gcell edges in the middle of the pass-through band, where the north
  inputs' logic needs the tracks that the pass-through wires leave. Detailed
  routing clears it with no violation. Three attempts cut it from 123 but
  not to zero (runs ``grt_01``, ``grt_02``, ``grt_03``), so the target of no
  overflow stays open.
* Every memory figure rests on the kit's typical-only memory model and is
  an estimate, the 23.9 mW of the memory clock gates above all.
* The memory clock pins reach up to 25.9 ps after the flops' mean at SS,
  against the 30 ps that the clock-tree check allows.
* The clock tree keeps its default slew aim. A tighter tree saved 0.34 mW
  but raised the global route overflow about eightfold (run ``power_05``).
* The dequantizer's two gates and the network's operand gates still open
  in 91.4% of cycles, and about 160 configuration flops stay ungated
  (power description). ``u_inv_bank2`` has ``ce`` asserted in 39% of
  cycles, three times as often as the other banks.
* The hold assertions are checked in simulation only, not proved. Mutant
  107 survives as equivalent in function.
* The known limits of releases 1.1 and 1.0 below hold too.

Release 1.1
-----------

Release 1.1 changes the register file to revision 2, in which the error
flag is a core-domain register that only a rejected descriptor sets, and
that a core reset or a write of 1 clears. In release 1.0 a reset of either
domain alone could leave ``ERR_FLAG`` set with no descriptor rejected since.
``ID`` reads 0x54515202. The interface description gives revision 2 and
its differences from revision 1, and the integration notes give what else
changes for you: the ``ID``, the error-flag procedure and two scan chains.
Ports, pins, pin order, outline, supplies, timing budgets and every other
register are those of release 1.0.

The release is built from commit ``99c4f0f``, and what this section says of
its files and make targets holds at that commit. Its layout is
a functional ECO on the routed database of release 1.0 (ECO description),
so ``make signoff`` on a clean checkout rebuilds and signs off release 1.0
first, then applies the ECO and signs off release 1.1
(``signoff/tqr_eco1.toml``), each with the project's own checks, and
``signoff run --release`` then judges release 1.1. Its own runs are
``signoff_08`` for ``make signoff`` and ``release_02`` for the release
sign-off. Release
1.0 holds no spare cells to draw on, so the ECO adds and removes cells in the
base layers. Its views are written by ``make views`` into
``build/eco/views/`` and kept in ``views/1.1/``, with the same file names
as those of release 1.0.

Figures of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 30 16 18

   * - figure
     - value
     - limit
     - run
   * - sign-off verdict
     - ``SIGNOFF PASS``, nothing pending
     -
     - signoff_07
   * - cells added, removed, resized, moved
     - 147, 51, 0, 0
     - 160, 65, 0, 0
     - eco_02, signoff_07
   * - nets rerouted
     - 322
     - 375
     - eco_02, signoff_07
   * - setup slack, functional mode, SS
     - +29.4 ps
     - 0
     - signoff_07
   * - hold slack, both modes, FF
     - +3.5 ps, a scan link between two new flops
     - 0
     - signoff_07
   * - scan chains 0 and 6
     - 209 and 437 flops, both inverted
     -
     - signoff_07
   * - 16 x 16 forward side, 4 x 4 latency
     - 928 cycles, 83 cycles
     - 1,024, 120
     - signoff_07

Known limits of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The known limits of release 1.0 below hold for release 1.1 too.
* A write of 1 to ``ERR_FLAG`` has no effect while the core's settings are
  invalid after a core reset and for 31 ``core_clk`` cycles after the core
  leaves its reset. The flag then stays set, and the interface's procedure
  writes 1 again. The hold-off assumes a ``cfg_clk`` of 4 ns or faster.
* ``ERR_COUNT`` and ``UNIT_COUNT`` can read a value that the core never
  held in the two ``cfg_clk`` cycles in which a core reset reaches the
  register file, and both resets overlapping a settings transfer can leave
  the core with the settings from before the register reset, as in release
  1.0. The interface description gives both.

Release 1.0
-----------

The TQR slice is the transform, quantization and reconstruction stage of one
rate-distortion stream of the AVS3 encoder, hardened in ASAP7 as the block
``tqr`` at 943 ps (1.06 GHz), with ten SRAM macros inside and 9 MAC lanes
in each matrix engine. Release 1.0 is its first hand-off to chip
integration. It is built from the main branch's commit that the README
names. The integration notes describe how you place, connect, clock, power
and test the block.

Contents
~~~~~~~~

The release is built by ``make signoff`` on a clean checkout of that
commit, which must give ``SIGNOFF PASS`` with the project's own checks
passing, and is then judged by ``signoff run --release``. Its own runs are
``signoff_06`` for ``make signoff`` and ``release_01`` for the release
sign-off. ``make signoff`` writes these files into ``build/views/`` from the
final layout through ``make views``, and ``make release-views`` copies the
abstract, the timing models, the constraints and the pin order into
``views/``. The repository keeps those
copies, and the sign-off holds them equal to the files that it rebuilds.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - view
   * - ``tqr.gds``
     - layout
   * - ``tqr.lef``
     - abstract
   * - ``tqr_ss.lib``, ``tqr_ff.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - ``tqr.v``
     - flat netlist
   * - ``tqr.spef``
     - parasitics
   * - ``tqr.sdc``, ``tqr_model.sdc``
     - functional constraints as timed on the layout, and the same without
       the port driving cells, from which the timing models are written
   * - ``tqr_pin_order.csv``
     - pin order, one row a pin with its edge, order, port, direction,
       layer and centre (``edge,order,port,direction,layer,x_um,y_um``)
   * - ``tqr_scan_chains.tsv``
     - scan chains, flop by flop

The repository at the release commit holds the sources of these views: the
RTL, the testbench and the reference model, the constraints of the
functional and scan shift modes, the flow scripts, the sign-off
configuration with the specification's limits, the documents and the run
records.

Figures of the release layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure of these notes that depends on the layout or on the lane count
stands in this table. The integration notes give the clock, port, supply and
scan figures of the same layout, each with its run. The layout was built
from the RTL, constraints and flow scripts of commit ``f351abd`` and signed
off by run ``signoff_05``. The release runs rebuild it from the same
inputs.

.. list-table::
   :header-rows: 1
   :widths: 36 30 16 18

   * - figure
     - value
     - limit
     - run
   * - MAC lanes per engine
     - 9
     - 6 to 10
     - signoff_05
   * - layout built from commit
     - ``f351abd``
     -
     - signoff_05
   * - sign-off verdict
     - ``SIGNOFF PASS``, nothing pending
     -
     - signoff_05
   * - 16 x 16 forward side
     - 928 cycles
     - 1,024
     - signoff_05
   * - 4 x 4 closed-loop latency
     - 83 cycles
     - 120
     - signoff_05
   * - setup slack, functional mode, SS
     - +29.4 ps
     - 0
     - signoff_05
   * - hold slack, both modes, FF
     - +8.2 ps, register to register in ``u_input``
     - 0
     - signoff_05
   * - setup slack, scan shift mode, SS
     - +896 ps
     - 0
     - signoff_05
   * - clock-pin slew at TT
     - 32.4 ps
     - 60 ps
     - signoff_05
   * - SLVT share of cells
     - 13.42%
     - 32%
     - own check, signoff_05
   * - static drop, ``VDD`` and ``VSS``
     - 1.34%, 1.56%, estimates
     - 3%
     - signoff_05
   * - workload power at TT
     - 74.4 mW, an estimate
     -
     - signoff_05
   * - synthesized cells
     - 46,084
     -
     - signoff_05
   * - placed cells, cell area
     - 55,655, 8,478 um2
     -
     - signoff_05
   * - placed utilization of the core, cells and memories
     - 64.0%
     - 44% to 70%
     - own check, signoff_05
   * - DRC markers beyond a stock block's, router violations
     - 0, 0
     - 0
     - signoff_05
   * - coverage of lines and branches
     - 99.8%, 99.6%
     - 90%
     - signoff_05
   * - mutants found, all and control
     - 30 of 30, 18 of 20
     - 26 of 30, 14 of 20
     - signoff_05

Known limits
~~~~~~~~~~~~

* The kit gives the two memories a typical timing view only, which the
  constraints use at SS and FF with a 10% derate each way. Every figure
  that rests on that view is an estimate, as listed in the integration notes
  (Estimates). The kit has no layout for the memories either, so the GDS
  holds them as empty cells.
* The static drop was analysed with the supply fed at assumed bump
  positions on the M9 straps, and the memories at the power that the
  specification gives them. The drop figures hold only for those feed
  points (integration notes, Supply). A chip whose bumps lie elsewhere needs
  the analysis run again with its own positions.
* The ASAP7 kit has no antenna rules, so the sign-off had no antenna check
  to make. The abstract carries no antenna data either, so the chip's
  checks cannot judge the nets that enter the block.
* Global routing of the layout of run ``signoff_05`` ends with an overflow
  of 206 tracks, at the west and east ends of the pass-through band, where
  the 257 pins of each edge enter in 15.1 um. Detailed routing clears it
  and leaves no violation.

* The synthesis lint warns that the three sine-table reads of the DST-VII
  lookup in ``tqr_kernel_rom`` can index past the end of their tables (5, 9
  and 17 entries). The folded index stays inside each table for every phase
  that a legal transform size gives, and the engine testbench checks every
  DST-VII output bit-exact against the reference model at 4, 8 and 16
  points. Outside those phases the RTL simulation gives x and the netlist
  any value, and the equivalence check takes such values as free. The
  warning was left because the RTL was frozen, and release 1.1 changes only
  the register file.

Open items
~~~~~~~~~~

None at the time of writing.
