Design review
=============

The plan of the slice was reviewed before design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, clock and power plans, and the design's own
hazards. A second round of cases was worked through the plan and the
requirements later, and a third through the changed plan when the lane
count became a working parameter (rows 14 to 22). Revision 2 of the
register file, which release 1.1 brings as an ECO, was reviewed twice: its
plan first (rows 23 to 27), then the changed interface and specification by
a reviewer given only those and the requirements, who worked each reset,
rejection and second write through every cycle of a clear (rows 29 to 35).
Row 28 came from working the same cases while the interface was written.
The power-recovery plan of release 1.2 was reviewed before its runs (rows
36 to 39), and each of its RTL changes by a reviewer given only the
requirements and the changed specification, who worked each reset, scan
shift, the first access after reset and a read after idle cycles through
it: the memory clock gates (rows 40 to 51) and the register gates (rows 52
to 67).
Release 2.0 was planned first as a metal-only change, which its review
withdrew (rows 68 to 72), and then as the 1.2 GHz grade (rows 73 to 78).
Each of its RTL changes was reviewed by a reviewer given only the
requirements and the changed specification, who worked every lane count,
reset, scan shift and the cases of the change through it, with a
side-by-side simulation of the old and new RTL: the quantizer's queue
(rows 79 to 82), the dequantizer's settings in the inverse operand
register (rows 83 to 85) and the DST-VII table of the inverse lanes (rows
86 to 90).
The plan of release 2.1's compact part was reviewed before its floorplan
was built, with the area and pin counts of its outline worked against
release 2.0's layout (rows 91 to 96).
Release 2.2 was planned first as a level of its own that would harden a row
of four slices. Its review worked the row's budgets, supply, ports, run
times and die through that plan, and the plan was withdrawn (rows 97 to
103). The release answers the row's questions from each part's own views
instead.
Each finding below was fixed in the plan or stated, and each serious one
has a test or run that covers it. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 27 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A 16 x 16 stream left no cycle for the turn from the row pass to the
       column pass. The last row lands about 6 cycles after the last MAC,
       and a whole buffer could not be read while written, so each side took
       about 1,030 cycles against the limit of 1,024.
     - serious
     - Ownership is per bank, and each buffer splits its lines between its
       two banks, so the next pass reads the first bank while the last
       results drain into the second. The same holds for Y.
     - bench run ``test=workload``, ``FIGURE fwd_cycles_16x16``, held to
       1,024 by the limits
   * - 2
     - The latency bound was applied to queued 4 x 4 units. Back-to-back
       4 x 4 units, or one behind a 16 x 16 unit, exceed 120 cycles.
     - serious
     - The bound is the closed loop: a 4 x 4 unit that enters an idle slice.
       The specification gives the queued worst case separately.
     - bench run ``test=latency`` (closed loop), ``FIGURE latency_4x4``, held
       to 120 by the limits
   * - 3
     - DCT-VIII derived the wrong way in the inverse engine. With the
       slice's 4-point DST-VII table, a DC-only input gave 27, 42, 37, 15
       instead of 42, 37, 27, 15, because reversing inputs and negating odd
       outputs is right only forward.
     - serious
     - Forward lanes read reversed columns and negate odd outputs' products;
       inverse lanes read column ``N-1-n`` and negate odd inputs' products.
     - model test of both directions against the standard's DCT-VIII tables
       at 4 to 32 points; bench run ``test=splits``
   * - 4
     - Pass-through gated by its own valid. A lone beat either repeated on
       ``pt_out_`` or never left.
     - serious
     - Valid flops clocked every cycle. Only each stage's data flops are
       gated, by the valid entering that stage. No reset.
     - bench run ``test=passthru``, with lone beats, gaps, back-to-back beats
       and a core reset
   * - 5
     - A synchronous reset cannot reach flops behind a closed clock gate, so
       register groups kept their power-up value and a gated valid could
       stay high after reset.
     - serious
     - Every clock gate is enabled while its domain's synchronized reset is
       asserted. The minimum reset length covers the synchronizer, the gate
       latch and one edge.
     - four-state simulation of every reset; gate-level bench from an
       all-ones start; ``test=regs`` after a register reset alone
   * - 6
     - ``desc_ready`` and ``smp_ready`` had no output budget, and a
       combinational ready would have had no bound.
     - serious
     - Both readies come from flops and carry a 380 ps output budget in
       ``func``.
     - sign-off checks sdc and constrained, and the early run in CI
   * - 7
     - A rejected descriptor gave no output and left its sample beats
       undefined, so the encoder could stall, or every later unit could
       shift.
     - moderate
     - Sample beats are drained by the size code, none for a reuse. One beat
       with tag, ``_last`` and ``_error`` leaves on each output. A sticky
       flag and a counter record it.
     - bench run ``test=illegal``, every legality code followed by legal
       units checked bit-exact
   * - 8
     - Back-to-back 32 x 32 units overwrote the prediction before
       reconstruction read it.
     - moderate
     - ``u_seq`` takes sample beats only into free slots of both sample
       memories, and the interface states the 32 x 32 rate.
     - bench run ``test=big``
   * - 9
     - ``core_clk`` was placed twice on the south edge.
     - minor
     - ``core_clk`` is at the middle of the south edge.
     - floorplan check in CI
   * - 10
     - The DCT-VIII sign was applied after rounding. An odd forward output
       whose sum is exactly ``+2^(s-1)`` rounded to 1 and was then negated
       to -1, where the true DCT-VIII output is 0. Negated levels on the way
       out of X would also reach ``coef_`` and the dequantizer with the wrong
       sign, and ``-32768`` read from Y has no 16-bit negative.
     - serious
     - The sign is applied to each product in the lane, before accumulation
       and rounding. No stored value is ever negated.
     - model tests of rounding ties against direct products with the
       standard's DCT-VIII tables; bench run ``test=splits``
   * - 11
     - A queued reuse could read prediction that a later new unit had
       already overwritten: new 32 x 32 unit, a reuse of it, and another new
       32 x 32 unit, queued together.
     - serious
     - A unit's slots are released only after a later legal new unit has
       been accepted and every queued or running reuse of it has finished.
     - bench runs ``test=big`` and ``test=mix`` (descriptors queued ahead)
   * - 12
     - The plan did not say which blocks get the parity adjustment. Adjusting
       only flagged units misleads the decoder on intra units with the flag
       clear; adjusting every block alters inter and split blocks.
     - serious
     - Every unsplit intra unit of eligible size is adjusted, flag set or
       clear, when ``CONTROL.IMPLICIT_EN`` says the stream uses implicit
       selection. No other block is.
     - bench run ``test=implicit``; model parity tests
   * - 13
     - A core reset alone returned the core's settings to defaults while
       the registers kept programmed values, and nothing sent them again.
     - serious
     - The core reports an invalid copy from its reset until a transfer
       completes. The register file then sends every setting again, and
       ``desc_ready`` stays low until the core holds them. A register reset
       alone also sends the reset values.
     - bench runs ``test=resets`` and ``test=reset_sweep``
   * - 14
     - An inverse DCT-VIII lane reads DST-VII column ``N-1-k`` for its
       output ``k``, whose parity is opposite to ``k``. A lane ROM filled
       only with the columns of its own outputs gives wrong results at 6, 8
       and 10 lanes (8 lanes, an 8-point DCT-VIII second pass: lane 3 needs
       column 4).
     - serious
     - The lookup is a function of ``k`` and ``n`` in which the lane's
       fixed bits of ``k`` are constants, so the reversed column's fixed
       bits are their complements. No table is filled by lane.
     - engine bench, DCT-VIII at 4 and 8 points in the inverse engine at
       6, 8, 9 and 10 lanes
   * - 15
     - The rule that a lane computes only outputs equal to its index modulo
       the power of two in ``LANES`` fails at ``N`` = 4 with 8 lanes: in a
       4 x 4 pass lane 5 computes ``k`` = 1.
     - serious
     - The modulus is the smaller of that power and ``N``.
     - engine bench, 4-point passes at 8 lanes
   * - 16
     - The 4 x 4 latency table held only at 8 lanes. At 6 and 7 lanes each
       pass has 12 operand cycles, and at 9 and 10 the first group spans
       three lines, so two words are read ahead and the first pass waits for
       the whole block in X.
     - moderate
     - The table is given for 6 or 7, 8, and 9 or 10 lanes. All stay under
       the bound of 120.
     - bench run ``test=latency``, ``FIGURE latency_4x4``, at every lane
       count (run ``lanes_01``)
   * - 17
     - The rates and the queued latencies were stated as constants, but
       they follow the pass lengths, and six and seven lanes miss the
       1,024-cycle forward side.
     - moderate
     - They are stated from the pass lengths, and ``LANES`` is chosen from
       8 to 10.
     - bench runs ``test=workload``, ``test=latency`` and ``test=big``,
       which print the rate and the queued figures beside the interface's
   * - 18
     - The turn into Y costs two cycles for a region 16 wide and 4 tall,
       not at most one, because only 16 outputs follow the first bank's last
       line.
     - moderate
     - Stated. The bank rules keep the data safe.
     - bench run ``test=splits``, bit-exact on 16 x 4 regions
   * - 19
     - The dequantizer holds two multiplies in two stages, against the
       timing plan's rule of at most one half multiply a stage.
     - moderate
     - Its second stage is a sum, a shift and the constant factor 181/256
       made of shifts and adds, which the timing plan now names.
     - sign-off setup at SS on the layout
   * - 20
     - The waits at the turns were given for ``h``, but Y splits by ``w``,
       so a region 4 wide waits up to 8 cycles at the turn into Y.
     - minor
     - The turn into A or B depends on ``h`` and the turn into Y on ``w``.
     - none needed (wording)
   * - 21
     - A region 4 wide at 9 or 10 lanes needs more than two prediction
       words in four cycles.
     - minor
     - Reconstruction's reads take the prediction port first, so it never
       waits.
     - bench run ``test=splits``
   * - 22
     - Sample beats of a 16 x 16 unit were said to take 64 cycles at most.
       They take at least 64.
     - minor
     - Corrected.
     - none needed (wording)
   * - 23
     - ``ERR_FLAG`` set at count n. A rejection one core cycle after a
       write's acknowledge, followed by the clear, left the flag 0 with
       the count at n+1, so the clear hid a rejection made after the
       write.
     - serious
     - The clear carries the synchronized count of the write, held stable
       while the request is high, and the core clears only on an equal
       count with no rejection in that cycle. A write during a handshake
       waits with its own count.
     - bench run ``test=regs``: a rejection in each core cycle around the
       write, and a second write in each cycle of a handshake
   * - 24
     - The ECO drops the 16 clear-point flops as dead, which cuts scan
       chain 0.
     - serious
     - The 16 flops hold the clear value. New flops join their clock's
       chain, and no chain ends on a synchronizer's first stage.
     - own scan shift check on the layout of release 1.1, every chain
       (run ``signoff_07``)
   * - 25
     - Three synchronized signals cross, plus the clear value, not
       two.
     - minor
     - Four crossings are listed.
     - sign-off crossings check on the netlist of release 1.1 (run
       ``signoff_07``)
   * - 26
     - The revision table said a register reset keeps the flag, while the
       text let a clear cut short by it go either way.
     - minor
     - The table carries the exception.
     - bench run ``test=resets``: a register reset in each cycle of a clear
   * - 27
     - ``STATUS`` can read 0x00000005 after a register reset, against
       0x00000001 in the interface.
     - minor
     - The interface gives both values.
     - bench run ``test=resets``: the first access after each reset reads
       ``ID``, ``STATUS`` and ``ERR_FLAG``
   * - 28
     - A clear that waits across a core reset keeps the count from before
       it. When as many rejections follow the reset before the clear is
       sent, the clear removes them from the flag unseen.
     - serious
     - The register file drops a waiting clear, and starts none, while it
       sees the core's settings invalid, and the core ignores clears while
       they are invalid.
     - bench run ``test=resets``: a core reset in each cycle of a clear
   * - 29
     - Software that reads ``ERR_COUNT``, handles the rejections and then
       writes 1 clears a rejection counted between the read and the
       write.
     - serious
     - The clear stays as specified. The interface's procedure writes 1
       first, then reads ``ERR_COUNT``, then checks the flag after the
       bound.
     - none needed (documents)
   * - 30
     - A minimum core reset while a settings transfer is in flight lets
       the core take that transfer right after the reset, so a clear sent
       before the register file saw the reset reaches valid settings and
       matches a count made after the reset.
     - serious
     - The core ignores clears for 31 ``core_clk`` cycles after its reset,
       longer than such a clear takes to arrive at a 4 ns ``cfg_clk``.
     - bench run ``test=resets``: a write of 1 just before a minimum core
       reset with a transfer in flight
   * - 31
     - After a core reset the Gray-coded counts can be sampled in a
       state that the core never held, since a reset changes several bits
       at once.
     - moderate
     - Revision 2 leaves the counts unchanged. The interface states the
       ``cfg_clk`` edges in which a read can return such a value.
     - none needed (documents)
   * - 32
     - Both resets overlapping a settings transfer can leave the core
       running with settings that the register file no longer holds.
     - moderate
     - Revision 2 leaves the transfer unchanged. The interface tells you to
       write the settings again after both resets.
     - none needed (documents)
   * - 33
     - The delay table promised 0 for any write with no later rejection,
       but a rejection counted just before the write is not yet in its
       count.
     - moderate
     - The table's condition is the count that the clear carries, and the
       interface gives the window before the acknowledge.
     - bench run ``test=regs``: a rejection in each core cycle before the
       write
   * - 34
     - The reset results were stated against internal events, the reset
       timing was one edge short, and any acknowledged clear was allowed to
       be lost at a register reset.
     - minor
     - Each window is given in port edges, and only a waiting clear can be
       lost.
     - bench run ``test=resets``
   * - 35
     - The clear bounds were loose, the count of a write that meets a
       starting clear was not given, and the clock-gate rule contradicted
       the clear value's gate.
     - minor
     - Tight bounds, the new write's count, and gates with a reset value
       open in reset while the transfer copy and the clear value stay
       shut.
     - bench runs ``test=regs`` and ``test=resets``, held to the
       bounds
   * - 36
     - A memory clock gate hung as a tree sink inside the wrapper
       leaves the net that the tree script records on the macro pin without
       load, so the post-tree step stops on "no register leaf". Hung as a
       leaf instead, a 2x gate gives about 75 ps of transition at TT into
       the 25 fF pin and about 70 ps of delay at SS.
     - serious
     - The tree script holds back the gate instead of the pin, and the
       post-tree script hangs it on the net above the nearest register
       leaf, in place of the leaf buffer, sized to ICGx8DC.
     - clock-tree own check at every corner (memory pins within 7.5 ps of
       the flops' mean at SS, run ``power_02``); sign-off hold at FF
   * - 37
     - The 10% power target is met by the memory clock gates
       alone, so the logic levers would be tested by nothing.
     - serious
     - ``power_mw`` at most 56.0 mW, and logic power (``power_mw`` less
       ``macro_power_mw``) at most 90% of release 1.1's, both as sign-off
       goals.
     - goals in ``signoff/tqr.toml``; runs ``power_01`` to ``power_04``
   * - 38
     - Spare scan flops with every input tied stop the stitching
       if placed before it, and fail the scan coverage check if placed
       after it.
     - minor
     - Spares carry the prefix ``spare_``, go in after stitching, and the
       stitching and the coverage checks leave them out, with the reason
       written.
     - floorplan check and its planted faults in CI and on the final DEF;
       scan shift of every chain and its spare-flop bad input
   * - 39
     - Folding revision 2 into ``rtl/`` breaks the build of main:
       the ECO steps would apply their patch again, the committed views no
       longer match, and the ECO level's start is no longer release 1.0's
       layout.
     - minor
     - The folding commit takes the ECO level and its steps out of CI and
       ``make signoff``; ``make release-1.0`` and ``make release-1.1``
       rebuild the earlier releases from their commits.
     - CI on the folding commit; ``signoff lock``
   * - 40
     - The enable of a memory gate is checked at the gate's own
       clock pin, a gate delay ahead of the macro's, and no budget is
       written for it.
     - minor
     - The gate's enable setup is a timing check of the kit's clock-gate
       cell, timed at every corner like any register input.
     - sign-off slack at SS, TT and FF
   * - 41
     - The macro clock is not balanced with the registers by
       construction, and hold at the macro inputs trades against hold at
       the gate enable.
     - serious
     - Each gate takes the place of a leaf buffer and has about its delay,
       so the macro pins sit at the registers' mean.
     - clock-tree own check (memory pins within 30 ps of the mean at SS and
       FF); sign-off hold at FF
   * - 42
     - That the macro keeps ``rd_out`` while ``ce`` is low has no
       source, and gating removes the clock edges that would show use of
       stale read data.
     - minor
     - The kit's memory model and the bench's memory models keep ``rd_out``
       while ``ce`` is low; the specification states it.
     - locked bench, 16 runs, with the gated clocks; sign-off gate-level
       simulation
   * - 43
     - ``rd_out`` after a write is not specified, and read data
       that stay valid until the next access are exposed on the sample
       memories.
     - minor
     - Unchanged by the gate: the macro is clocked in every cycle in which
       ``ce`` is asserted, writes included.
     - locked bench runs ``mix``, ``big`` and ``latency``
   * - 44
     - A gated clock made in the same time step as the flops'
       clock may race with them in a simulation without delays.
     - minor
     - The gate is the kit's cell, like the 153 gates of release 1.0, and the
       bench runs the RTL with the gated clocks without a miss.
     - locked bench; sign-off gate-level simulation
   * - 45
     - The reset values of ``ce`` and ``we`` are not specified.
     - minor
     - Every ``ce`` comes from a flop that the core reset clears.
     - bench runs ``resets`` and ``reset_sweep``; four-state reset check
   * - 46
     - The ten gates need their enable checks, their preservation
       and their clock tracing shown.
     - minor
     - The equivalence check proves each gate as the enable of its macro's
       clock; the tree log names each gate and the leaf it replaces.
     - sign-off ``equiv`` and ``rtl``; clock-tree own check
   * - 47
     - Pulse width and slew at the macro clock pin now depend on
       the gate.
     - minor
     - The x8 gate gives about 26 ps of transition at TT.
     - sign-off ``clocks`` (clock-pin slew) and ``slack`` (pulse width)
   * - 48
     - The power saving rests on the kit's model and may be near
       zero for a real macro.
     - note
     - The documents mark every memory figure as an estimate and say that a
       real macro gates its internals on ``ce``.
     - none needed (documents); run ``power_02``
   * - 49
     - ``scan_en`` must be a constant 0 in functional mode.
     - note
     - The functional constraints hold it at 0 by case analysis, and the
       bench drives it low.
     - sign-off ``sdc`` and ``bench``
   * - 50
     - ``scan_en`` must settle at the memory gates before the
       capture edge.
     - note
     - Shift mode is timed with ``scan_en`` free, memory gates included.
     - sign-off slack in mode ``shift``
   * - 51
     - Memory test and fault coverage around the gated macros are
       not specified.
     - note
     - The memories stay outside the scan chains as in release 1.0, and the
       requirements ask for full scan and clock gating but no memory test.
     - none (stated in the integration notes)
   * - 52
     - A slot release is not an enable term of the ring's slots and masks,
       so a release in a cycle with no push could be lost or delayed.
     - serious
     - A release writes no slot or mask: it acts through the entry valid
       flags and the held mask, which are clocked in every cycle.
     - hold assertion ``slots_held`` in every bench run (it fired on a
       planted enable without the allocation term)
   * - 53
     - State of a unit written after its push (legality, samples written,
       passes started, reuse) would be lost behind the entry gates.
     - serious
     - Only the fields fixed at the push sit behind the entry gates; the
       flags written later stay on the free clock.
     - locked bench; ``slots_held``
   * - 54
     - The coefficient port's window, a beat and the cycle after it, may
       miss the cycle that loads a beat.
     - serious
     - The window is checked against the always-clocked load in every cycle
       in which the gate is shut.
     - hold assertion ``coef_held``
   * - 55
     - The look-ahead registers are not defined, and a fixed two-cycle
       window would miss an update after a stalled read.
     - serious
     - They are functions of the loaded group and the configuration alone,
       and no read loads them.
     - hold assertions ``ahead_held`` and ``place_held``
   * - 56
     - The stage 1 and 2 window has no reference cycle and may end an edge
       early.
     - serious
     - The window runs while the pass runs and four cycles after it;
       windows of two and three cycles still passed every run.
     - seven stage hold assertions; planted shorter windows
   * - 57
     - The zero skip must not freeze the flags, index, sign or tag that
       travel with an operand.
     - serious
     - Only the value registers skip a load; the control fields stay on the
       engine's stage gates.
     - hold assertions ``operand_held``, ``product_held``,
       ``accumulator_held``
   * - 58
     - Enables registered behind an outer unit gate would go stale over
       idle cycles.
     - serious
     - The flops that note a push, an allocation or a pointer move are on
       the free clock; the lanes' zero flags are on stage clocks that every
       valid operand opens.
     - every hold assertion, in all 16 bench runs
   * - 59
     - "The cycle after its pointer moves" can be read a cycle late, and
       the inverse copy's enable has no allocation term.
     - minor
     - The inverse copy holds no slot field, so no allocation reaches it.
     - hold assertions ``inv_unit_held`` and ``unit_held``
   * - 60
     - After reset the unit copies may keep values that the always-clocked
       design would have replaced.
     - note
     - The copies' gates open in reset and in the cycle after it.
     - ``unit_held`` and ``inv_unit_held`` from the second cycle after each
       reset; bench runs ``resets`` and ``reset_sweep``
   * - 61
     - The product's zero test adds logic in front of a gate's enable in
       the multiply stage.
     - minor
     - The test is made one stage earlier, from the operand's zero flag or
       a zero coefficient.
     - sign-off slack at SS, gating checks included
   * - 62
     - The new gates need their enable timing, hold at FF behind nested
       gates, and enables from one clock domain only.
     - minor
     - Every enable comes from ``core_clk`` flops and the synchronized
       reset, and sign-off times each gate like a register.
     - sign-off slack and crossings
   * - 63
     - The coefficient port's data could change while its valid is low.
     - minor
     - The port holds its always-clocked value, which is zero while no beat
       is due.
     - ``coef_held``; the bench checks the port for zero while
       ``coef_valid`` is low
   * - 64
     - After scan shift the zero flags and the enable notes hold arbitrary
       values, so the functional mode needs a core reset after scan.
     - note
     - Every new gate takes ``scan_en`` as its test enable, as the
       specification states; a core reset after scan, as after power-up,
       clears the flags.
     - scan shift of every chain; a reset after scan is not tested
   * - 65
     - An x written through a zero test makes a flag, an enable and then a
       gated clock x.
     - minor
     - The flags are cleared in reset.
     - four-state reset check, with the assertions evaluated
   * - 66
     - Proving the new RTL equal to the old needs invariants, and mutants
       that only change power are not caught at the ports.
     - note
     - The hold assertions carry the invariants in simulation. Mutant 107,
       the reset term of the look-ahead's note flop, survives: it is
       equivalent in function and changes power only.
     - hold assertions; mutant list in ``doc/bench_error_flag.rst``
   * - 67
     - The reset rule of the new gates must not reach the register file's
       transfer copy and clear value.
     - note
     - The rule is limited to the gates of the table; those two stay behind
       gates that reset keeps shut.
     - bench runs ``resets`` and ``regs``
   * - 68
     - A register reset alone in mid-traffic, with ``CONTROL`` resetting to
       0 as the withdrawn metal-only plan proposed, sends
       ``IMPLICIT_EN`` = 0 to the core for 30 or more cycles, and an intra
       4 x 4 unit then leaves without parity adjustment, which a decoder
       that infers DST-VII would reconstruct differently.
     - serious
     - The metal-only plan was withdrawn. The reset value 1 stays, and
       release 2.0 changes no function.
     - none needed (no change made)
   * - 69
     - With ``CONTROL`` resetting to 0, no case unit's settings equal the
       reset values, so the bench's reset runs find no case to run.
     - serious
     - Withdrawn with row 68. A later change of reset values changes the
       case data and its generator with the bench.
     - bench reset runs
   * - 70
     - The floorplan check fails any ``spare_`` input off its tie and any
       spare output with a load, so it fails every layout that uses a
       spare, and pointed at the start layout it judges the old release.
     - serious
     - Listed as a known limit of the spare cells: a metal-only change gives
       the check its list of spare connections, with a bad input, and the
       own checks read the changed layout.
     - integration notes, "Known limits of the spares"; the check's bad
       input when such a change is made
   * - 71
     - An ECO's RTL and bench changes belong in ``eco/`` as patches with a
       configuration and locked limits of their own; editing ``rtl/`` and
       ``tb/`` in place fails ``signoff lock`` on the first landing.
     - serious
     - Release 2.0 is no ECO. Its RTL changes are in ``rtl/`` and the
       benches stay locked and unchanged.
     - ``signoff lock`` in CI
   * - 72
     - The spares and their tie nets carry ``dont_touch``; a net on V4 or
       above can't be rerouted under a freeze of V4 to M9; a register reset
       that overlaps a core reset can hand the core the old settings.
     - minor
     - Listed as known limits of the spare cells.
     - integration notes, "Known limits of the spares"
   * - 73
     - Added lane stages fail the locked benches: the engine bench wants
       results exactly 4 cycles after a group's last operand and the top
       bench a spacing of exactly 928 cycles, and each added stage adds a
       cycle.
     - serious
     - No stage is added. Long stages are rebalanced within their number
       (the quantizer's step selection and the dequantizer's scale lookup
       moved into stages with slack), and a deeper pipeline is a later
       release.
     - locked benches in both configurations; goals of exactly 928 and 83
       cycles
   * - 74
     - The added registers of a deeper pipeline, 1,800 to 1,930 flops,
       exceed the chains' headroom of 1,623 under the 500-flop limit, and
       the frozen pins allow no 25th chain.
     - serious
     - No stage is added. The rebalancing adds 7 flops (the dequantizer's
       settings in the inverse operand register).
     - stitching and the scan shift check of every chain
   * - 75
     - Crossing and reset bounds left at 943 ps miss the grade's longest
       ``set_max_delay`` of 833 ps, and bounds tied to the mode's period
       would be 10 ns in scan shift.
     - serious
     - Every crossing and reset bound is a fixed 833 ps in every mode, in
       the functional and the common constraints.
     - sign-off ``sdc`` and ``exceptions`` checks of both configurations
   * - 76
     - Release 1.2's goals of logic power and leakage against release 1.1
       can't hold with more SLVT cells and new registers at 943 ps.
     - serious
     - Both configurations hold setup and hold of at least 0, exactly 928
       and 83 cycles and ``power_mw`` of at most 56.0 mW. Release 1.2 stays
       the low-leakage part, and the README gives 2.0's figures at
       1.06 GHz beside it.
     - goals in ``signoff/tqr.toml`` and ``signoff/tqr_1200.toml``
   * - 77
     - Port budgets as shares of the period would cut ``coef_`` from 515
       to 455 ps, although the path to the entropy coder is top-level wire
       that does not get faster with the clock.
     - serious
     - The grade keeps the mission's port budgets in ps. Only the scan
       ports, whose budget is 40% of the period, follow it (333.2 ps).
     - sign-off port checks of both configurations
   * - 78
     - Added flops raise the utilization toward the floorplan check's 70%
       ceiling; a stage needs about 81 ps, not 110; the bank read keeps
       about 230 ps after the memory gates, not 250.
     - minor
     - Figures corrected in the timing plan; utilization reported.
     - floorplan check on the final layout
   * - 79
     - A reset in the middle of a group still moves the quantizer's queue
       once in its first cycle, so the queue needs three reset edges to
       leave zero products and four to leave zero levels, one more than
       before. Shorter resets leave ``out_data`` different while
       ``out_valid`` is low.
     - note
     - The interface's minimum reset of 8 cycles gives at least 7 edges.
       Nothing reads the levels while ``out_valid`` is low.
     - bench reset runs; a side-by-side comparison of the old and new
       quantizer at 6 to 10 lanes, 15 runs of a million cycles with resets
       in mid-group, was run for the review and is not in the repository
   * - 80
     - The zeros that the queue loads in reset can't be seen at a valid
       output, so the locked bench can't catch their loss.
     - minor
     - Stated in the specification. Losing them changes only values that
       no valid output carries.
     - four-state reset check; not covered by the bench
   * - 81
     - At 7 and 10 lanes the queue's tail entries are flops that only ever
       load zero.
     - note
     - Synthesis removes constant registers; the build uses 9 lanes, where
       every entry holds a value.
     - not checked in the project's synthesis at 7 or 10 lanes
   * - 82
     - The last queue entries, on the capture gate, feed the moving
       entries' select, on the queue gate, across two gated branches; the
       hold check on that path is false in function but still timed.
     - note
     - Hold is repaired on it like any other path.
     - sign-off hold at every corner
   * - 83
     - The dequantizer's settings must never pair one unit's levels with
       the next unit's QP or size.
     - note
     - The unit's QP and size load only when the first pass starts, once
       the pass has drained, and the settings register loads with the
       levels at the same edge as the old QP register did.
     - bench; a lockstep run of release 1.2 and the new slice over all 12
       bench runs, made for the review, is not in the repository
   * - 84
     - The bench's first-pass operands see 64 of the 80 QPs, so an error in
       the scale table at QP 10, 60, 62 to 73, 77 or 78 passes it.
     - minor
     - The tables are unchanged from release 1.2 and equal the model's.
       With the benches locked, a case per QP was left for a later release;
       release 2.1 ends the generated splits case with a 4 x 4 unit at each
       QP, the bench code unchanged.
     - mutants; the model's table test; since release 2.1
       ``model/tests/test_qp_coverage.py`` and ``make qp-scale-bad`` in CI
   * - 85
     - The stage-group report filed the new settings register under
       network selection, and the timing plan gave the inverse operand
       register two figures.
     - minor
     - The report has a group of its own for it, and the plan one figure.
     - ``make stage-timing``
   * - 86
     - The DST-VII table must give, in every inverse lane, what the phase
       arithmetic gave, including the DCT-VIII reversal (column ``N-1-k``
       with the lane's fixed bits complemented) and its sign.
     - note
     - None needed: no legal input differs.
     - engine bench at 6 to 10 lanes in both directions; an exhaustive
       comparison of the old and new ROM and of the model's kernels over
       every legal input at 80 lane instances, made for the review, is not
       in the repository
   * - 87
     - For inputs that the engine never issues (DST-VII or DCT-VIII at 32
       points, kernel code 3) the new ROM gives the 16-point entry, and the
       old one gave other values that no kernel defines.
     - note
     - A split with a side of 32 takes DCT-II, an implicit unit with a side
       of 32 is rejected, and the engine asserts that DST-VII and DCT-VIII
       are held up to 16 points.
     - engine assertion, seen to fire in a bench copy with the rejection
       removed; bench run ``illegal``
   * - 88
     - ``make bench-engine`` left out 7 lanes, an accepted count and one of
       the changed inverse cases.
     - minor
     - The engine bench runs at 6, 7, 8, 9 and 10 lanes.
     - ``make bench-engine`` in CI
   * - 89
     - The four-state reset check watches control outputs only, so it
       passes with the ROM's output undriven.
     - minor
     - Accepted: the ROM is combinational and feeds data only; the benches
       check its values.
     - engine and top benches
   * - 90
     - The specification called the inverse lookup the longest stage at
       833 ps and gave new figures without a run.
     - minor
     - Reworded: it needed the most SLVT cells (run ``timing_02``), and the
       figures name run ``timing_03``.
     - documents
   * - 91
     - The plan gave back pin margin in 1.08 um steps on every edge. The
       prediction macro stands on the core's south edge, and its M4 pin
       centres lie 0.060 + 0.048k um above its bottom. With a 2.16 um
       margin they sit on the M4 tracks (offset 0.012 um, pitch 0.048 um),
       and with 1.08 um all 139 pins lie 0.024 um off track, so the
       floorplan check's macro track item fails and the router reaches
       every pin off grid. A square core then gains about 290 um² a step,
       not 580.
     - serious
     - The south margin moves only in 2.16 um steps unless the macro is
       snapped to that grid, and the compact part keeps 2.16 um on every
       edge. The floorplan check runs on each compact placement before a
       trial is judged.
     - ``make check-floorplan-compact`` in CI; the floorplan check on each
       trial's placement (run ``compact_01``)
   * - 92
     - The 7 x 7 spare grid on a 133.92 um core puts its lowest groups at
       11.72 um, inside the keep-out of bank 3 in each column (from
       10.80 um), so the groups under both bank columns are dropped: 33
       groups and 396 cells, every name from ``spare_12`` on shifted, and
       the coefficient port registers about 19 um from a group.
     - minor
     - Every part takes 35 groups. A group blocked by a keep-out moves to
       the nearest free pair of rows, and the flow stops if it can't reach
       35. In the compact part grid points 2 0 and 4 0 move 1.08 um down.
     - the floorplan check's ``spare cells`` item on both layouts, and its
       planted fault with one group removed
   * - 93
     - The macro halos inside the core cover about 1,506 um², not 2,000,
       so the density outside macros and halos is about 63% in release 2.0
       and about 70% in the compact part, not 65% and 73%. The logic
       regions lose about 14% of their area, because the channel and band
       keep their size.
     - minor
     - Figures corrected in the plan. The floorplan check reports the
       density, and the floorplan description says how its measure
       differs from the area record's.
     - run ``area_01``; the floorplan check's density on the compact
       layout
   * - 94
     - Both sign-off configurations read one feed-point file made from the
       mission's layout, and 7 of its 28 VSS points (y 143.379 um) lie
       outside a 138.24 um die.
     - minor
     - Each part's feed points come from its own final layout.
       ``make power-sources-compact`` writes
       ``signoff/tqr_compact_sources.toml`` from the compact layout.
     - IR drop check of ``tqr_compact`` in run ``signoff_14``
   * - 95
     - 190 + 294 + 257 + 257 is 998 signal pins, not 1,000.
     - minor
     - Corrected.
     - none
   * - 96
     - Release 2.0's global route overflow at y 117 to 143 um lies mostly
       inside the pass-through band (y 128.25 to 143.37 um), where the
       north port registers also stand, not between the bank columns and
       the band.
     - minor
     - The band's height and the congestion levers are judged together.
     - global route of each compact trial (run ``compact_01``)
   * - 97
     - The row's budgets counted from the clock at the slices' pins, but the
       slice's budgets and Liberty count from its registers' mean arrival,
       202.0 ps (SS) and 125.6 ps (FF) after the pin. A row input with a
       minimum delay of 0 reaches the slice 10 to 15 ps after the pin,
       against hold requirements at FF of up to 90.5 ps (``desc_width[0]``),
       87.2 ps (``pt_in_data``) and 80.0 ps (``smp_valid``), so every input
       misses hold by 21 to 86 ps. At SS ``coef_error`` leaves 402.6 ps
       after the pin against 400 ps. Sign-off's mean arrival leaves out
       registers inside hardened blocks, so a level with none of its own
       counts from the clock port.
     - serious
     - Row level withdrawn. The integration notes give each part's latency
       after the clock pin per clock and corner, as the Liberty's
       clock-tree path states it, and the inputs' hold requirement at the
       pin, which a neighbour clocked at the pin must meet.
     - ``make liberty-figures`` (CI, and ``make signoff``) holds the notes'
       table to the committed Liberty of each part, and
       ``make liberty-figures-bad`` shows it failing on a changed figure and
       on a changed Liberty table
   * - 98
     - The slice's only supply pins are its M9 straps inside an abstract
       that obstructs M1 to M9, so no row metal below the Pad layer reaches
       them. The row's own rails would float, its clock buffers would have
       no supply, and LVS would see each supply in five pieces.
     - serious
     - Row level withdrawn. The integration notes state that the slice is
       fed only from the Pad layer.
     - none, since no row level is built
   * - 99
     - A row at the slice's 145.726 um pitch on a 50 um bump grid moves the
       grid 45.726 um (modulo 50) a slice, so slices 1 to 3 see bumps 4.27,
       8.55 and 12.82 um east of the analysed positions, and the drop
       analysis holds for slice 0 alone.
     - serious
     - The sign-off's drop analysis runs for each part at each of the four
       phases, with feed points that ``signoff/power_sources.py`` derives
       for that phase, and the notes give the drop at each phase.
     - run ``ir_02`` (``make ir-phases``)
   * - 100
     - The sign-off's electrical item asks for a buffer or pad at each port
       that switches, and the plan wired 2,438 switching row ports straight
       to slice pins. Buffers would fill about 76% of the 2.16 um west and
       east margins.
     - serious
     - Row level withdrawn.
     - none, since no row level is built
   * - 101
     - With four slices in every simulation and mutants over every module,
       the row's bench would take about 40 to 68 minutes and its mutants 55
       to 100 minutes, against CI's 20 minutes, and the row's DRC about four
       times the slice's 1,355 to 1,390 s.
     - serious
     - Row level withdrawn. The timing across an abutment is checked by an
       own flat-timing script of four copies of each part instead.
     - none, since no row level is built
   * - 102
     - With the slices at y = 4.32 um, every M6 pass-through pin lies half
       a track (0.032 um) off the row's M6 tracks (pitch 0.064 um, offset
       0.016 um, 4.32 / 0.064 = 67.5).
     - minor
     - The integration notes give the placement steps at which every pin of
       each part lies on its tracks (8.64 um in y on the site grid).
     - ``make pin-tracks`` (CI, and ``make signoff``) on each part's
       abstract at the four row positions, and ``make pin-tracks-bad`` with
       a row at y = 4.32 um
   * - 103
     - The die was fixed at the abutted 587.224 um before the trial that
       decided abutment, and the fallback of 2.16 um between slices needs
       593.704 x 152.206 um.
     - minor
     - Row level withdrawn.
     - none, since no row level is built
