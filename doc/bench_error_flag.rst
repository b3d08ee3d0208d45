Error-flag testbench
====================

Release 1.1 changes the register file to revision 2, in which ``ID`` reads
0x54515202 and ``ERR_FLAG`` shows a core register that a rejected
descriptor sets and that a core reset or a write of 1 clears. Release 1.1 applied these
checks as a patch to the bench of release 1.0, and they are now part of
``tb/``. The bench checks revision 2 as the interface description
gives it (*Register port*, *Error flag* and *Resets*), with the same runs
and plusargs as before.

Expected flag
-------------

The bench keeps its own model of the error flag and judges every read of
``ERR_FLAG`` and of ``STATUS`` bit 2 by the edge that raised its
``cfg_ack``. Each window is placed from port events alone: the edge that
takes a descriptor, the ``cfg_ack`` edges, the edges of ``core_rst_n`` and
``cfg_rst_n``, and the first ``desc_ready`` after a core reset. Where the
interface leaves the outcome open, the bench accepts either value, and the
first read after the flag has settled fixes it for later reads.

* A rejection sets the flag, and a read acknowledged three ``cfg_clk``
  cycles after it must show it, as the interface gives for the count. The
  bench times a rejection by the edge that takes its descriptor.
* A write of 1 clears the flag unless a rejection is counted after the
  count that it carries. A rejection in the last two ``cfg_clk`` cycles
  before the write's ``cfg_ack`` keeps the flag set, one in the cycle
  before those leaves either value, and the clear covers an earlier one.
* A clear that meets no handshake starts at its write's ``cfg_ack``, and a
  read from the fourth edge after that must show it. A write that meets a
  handshake starts by the seventh edge, and never later than 8 edges after
  the previous request could rise, so its read bound is the eleventh edge
  or earlier.
* A register reset keeps every clear whose request has risen. A clear that
  may still be waiting when the reset takes effect may be dropped, and then
  the flag keeps the value that it had before that write.
* A core reset clears the flag, which reads 0 from the fifth ``cfg_clk``
  edge after the assertion. A clear that acts at the core by the 33rd
  ``core_clk`` edge after the release has no effect. One that acts from the
  36th edge, acknowledged more than three ``cfg_clk`` cycles after the
  first ``desc_ready``, has its usual effect. Every other clear may go
  either way, because the interface leaves open by one edge where the
  31-cycle hold-off ends and when the settings become valid.

Some bounds of the interface cannot be checked at the register port. A read
can follow a write's ``cfg_ack`` by 5 edges at the earliest, so the bound
of the fourth edge is checked only as a 0 at the fifth. The simulator's
synchronizers always pass a change in two cycles, so the third-cycle sides
of the windows are accepted but never reached, and no run shows that the
slice still meets its bounds when a synchronizer takes a third cycle.

What the runs add
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - added steps
   * - ``+test=regs``
     - Checks ``ID`` against 0x54515202 and the writes of 0 and 1 to
       ``ERR_FLAG``. It takes a rejected descriptor at each ``core_clk``
       edge from 24 before to 40 after a write's ``cfg_ack`` (65 steps),
       each followed by a clear with no rejection that is read 5 to 9 and
       10 to 14 edges after its write. It writes 1 twice, 5 to 12 cycles
       apart, with a rejection after the first write or at each of the 13
       ``core_clk`` edges up to the second, and reads the flag 5 to 8 edges
       after the second write (136 steps). It then writes 1 seven times at
       the shortest spacing, so that a write meets the start of a waiting
       clear, with a rejection at each of 19 edges around the last write.
   * - ``+test=resets``
     - After the release 1.0 steps, it asserts a core reset at each of 36
       ``core_clk`` edges after a write of 1 that a rejection just before
       keeps from clearing, and at each of 56 edges after two writes of 1
       with a rejected descriptor offered as the reset ends. It asserts a
       register reset at each of 10 ``cfg_clk`` edges after a write that
       clears and after one that cannot, at each of 15 edges after two
       writes, and both resets at each of 36 ``core_clk`` edges. Every reset
       has the minimum length. The first register access after each reset
       reads ``ID``, ``STATUS`` or ``ERR_FLAG`` in turn, and a clear with no
       rejection must then work. After core resets of 8 and 32 cycles it
       takes a rejection at the first ``desc_ready`` and writes 1 at each of
       the 10 ``cfg_clk`` cycles that follow. Last, it writes ``CONTROL``,
       ``DEADZONE`` and 1 to ``ERR_FLAG`` at the shortest spacing, with one
       rejection counted since the last core reset, and asserts a minimum
       core reset at each of 28 edges from the 20th after the ``CONTROL``
       write, with a rejected descriptor waiting for the reset's end.
   * - other runs
     - Judge ``ERR_FLAG`` and ``STATUS`` by the model wherever they read
       them. A register reset alone no longer sets the flag.

Of the 48 clears in the last two steps of ``+test=resets``, the bench
expected 16 to act, 31 to have no effect and 1 to go either way. In the last
step the clear that carries the count from before the reset reaches the
core at least two ``core_clk`` cycles before the rejection is counted, so
in simulation it cannot hide that rejection even without the hold-off.

Review findings
---------------

The review of the release 1.1 plan, rows 10 to 14:

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - row
     - subject
     - coverage
   * - 10
     - a clear hides a rejection made after the write
     - ``+test=regs``, rejection at each ``core_clk`` edge around a write,
       second write at each cycle of a handshake, and the seven-write steps
   * - 11
     - scan chain 0 cut by the removed clear-point flops
     - not a bench item. It needs the scan shift simulation on the layout of
       release 1.1, which was not run here
   * - 12
     - four crossings instead of two
     - not a bench item. The crossings check on the netlist of release 1.1
       was not run here
   * - 13
     - a register reset cuts a clear short
     - ``+test=resets``, register reset and both resets at each cycle after
       one or two writes of 1
   * - 14
     - ``STATUS`` after a register reset
     - ``+test=resets``, first access after each reset

The review findings of revision 2, findings 1 to 7:

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - finding
     - subject
     - coverage
   * - 1
     - the clear procedure hides rejections read before the write
     - documents only, since the procedure now writes 1 before it reads
       ``ERR_COUNT``. The rejection sweep of ``+test=regs`` checks the rule
       that the procedure relies on
   * - 2
     - a clear from before a core reset reaches the core after it
     - ``+test=resets``, the last step and the two-write core reset steps,
       without synchronizers that add a cycle
   * - 3
     - counts read a value that the core never held
     - documents only. The simulator changes every bit of a count at once
   * - 4
     - units run with settings that the register file no longer holds
     - documents only
   * - 5
     - the delay table against rejections not yet shown
     - ``+test=regs``, rejection sweep judged by the stated windows
   * - 6
     - reset results stated against internal events
     - ``+test=resets``, first access after each reset and each reset at
       each cycle after a write. The port monitor already takes
       ``cfg_ack`` as allowed up to the third edge of a register reset
   * - 7
     - loose bounds and the count at the start of a waiting clear
     - ``+test=regs``, the tight bounds and the seven-write steps, without
       delay injection. The clock-gate wording is documents only

Clear delay
-----------

``+test=regs`` prints ``FIGURE clear_delay_cfg_cycles``, the shortest
distance from a write's ``cfg_ack`` after which every read of ``ERR_FLAG``
returned 0, over the clears with no rejection, and
``FIGURE waiting_clear_delay_cfg_cycles``, the same for a write of 1 that
met a handshake, counted from that write. ``+test=resets`` prints the
first figure too. In release 1.1's bench run (run ``eco_02``) both figures are 5, from 130 and 32
reads in ``+test=regs`` and from 216 reads in ``+test=resets``. No read
returned 1, and 5 is the shortest distance at which the port allows a read
after a write, so each delay is 5 cycles or less, against the interface's
bounds of the fourth and the eleventh edge.

Results
-------

These results come from release 1.1's bench run on the patched sources
(run ``eco_02``). ``make bench`` now runs the same bench on ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - check
     - result
   * - bench
     - all 12 runs pass. ``+test=regs`` simulates 43 us, ``+test=resets``
       47 us, and the longest run is still ``+test=reset_sweep`` at 129 us
   * - coverage
     - lines 99.849% (1,322 of 1,324), branches 99.602% (501 of 503). The
       missed points are those of release 1.0 in the MAC lane and the
       packer, and no point of the register file is missed
   * - mutants
     - 30 of 30 over all modules and 18 of 20 in control logic, with 3
       more proved equivalent. The four drawn mutants in the register file
       and its synchronizers are caught

The two survivors are those of release 1.0, in modules that the release
does not change. In release 1.2 (run ``signoff_09``) the register gates
moved their lines and the draw numbers them 93 and 97, with 30 of 30 over
all modules and 17 of 20 in control logic. The third survivor there is
107, in ``tqr_issue.sv``: the reset term of the note flop that opens the
look-ahead gate after a group loads is stuck at 1. It is equivalent in
function and changes power only, because the look-ahead gate also opens
directly on reset, and its hold assertion sees no difference either.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - mutant
     - line
     - reason
   * - 92 (93)
     - ``tqr_seq.sv:521`` (614)
     - equivalent, undecided. The first pass's claim of bank Y0 no longer
       marks it writing, so it stays free until its last write marks it
       full. A free Y0 is not readable, and a new claim of Y also needs Y1,
       which the second pass frees only after Y0, so no output changes.
   * - 96 (97)
     - ``tqr_network.sv:703`` (706)
     - equivalent, undecided. The flag matters only when the parity decision
       comes before the last level word of a block, and at 9 lanes the
       decision always comes one cycle after the levels.

Release 2.0 moves lines again, and its draw gives 29 of 30 over all
modules and 17 of 20 in control logic. The control survivors are those of
release 1.2, now numbered 92, 96 and 106 (``tqr_seq.sv:614``,
``tqr_network.sv:730`` and ``tqr_issue.sv:277``). The new survivor is 15,
in ``tqr_dequant.sv``: bit 0 of the registered rounding offset stuck at 0.
It is equivalent: that bit is 1 only at a shift of 1, and the dequantizer's
shift is 0 in the second pass and at least 3 in the first, since
``DEQUANT_SHIFT`` is at least 5 for every legal QP and the size term at
least -2. With the benches locked, it stays on this list.

No drawn mutant touches the lines that revision 2 adds, so each of them was
also changed by hand in a scratch copy and run with all 12 runs, which pass
on the unchanged copy.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - change
     - outcome
   * - clear without comparing the count
     - caught by ``+test=regs`` and ``+test=resets``
   * - clear wins over a rejection in the same cycle
     - caught by ``+test=regs``
   * - no waiting second write
     - caught by ``+test=regs``
   * - second write keeps a stale count
     - caught by ``+test=regs``
   * - clear value taken when the waiting clear is sent
     - caught by ``+test=regs``
   * - a write at the start of a waiting clear sends the waiting count
     - caught by ``+test=regs``, in the seven-write steps
   * - core reset keeps the flag
     - caught by ``+test=resets``
   * - ``ID`` of revision 1
     - caught by ``+test=regs`` and ``+test=resets``
   * - hold-off removed
     - caught by ``+test=resets``, in the writes 0 and 1 cycles after a
       rejection that follows a core reset
   * - core ignores invalid settings
     - survives, equivalent at the interface's clocks, by reasoning and not
       by proof. A request reaches the core while its settings are invalid
       only if the register file raised it before it saw them invalid, so
       within about 20 cycles of the assertion, which is inside the reset
       or the hold-off
   * - waiting clear kept while the settings are invalid
     - survives, not equivalent. With a synchronizer that takes a third
       cycle, a waiting clear from before a core reset could start after
       the hold-off with its old count. With two-cycle synchronizers, as in
       the simulator, the handshake that it waits for ends soon enough for
       it to act at least 2.4 ns before the hold-off ends, as worked out
       from the handshake's edges. Together with the hold-off removal, the
       two-write core reset steps catch it
   * - new request while the acknowledge is still high
     - survives, equivalent in effect. The request still stays high for a
       ``cfg_clk`` cycle after a low one, so the core acts on it once
   * - core reset keeps the acknowledge
     - survives, equivalent in effect. Only the end of a handshake moves,
       and every request that reaches the core around the reset falls in
       the reset or the hold-off

A hold-off two cycles shorter is also caught by ``+test=resets``.

The bench has not been run on the synthesized or routed netlist of release
1.1, nor with synchronizers that add a cycle, which the sign-off bench
cannot substitute for the kit's flop. The scan shift simulation, the
crossings check and the four-state reset simulation of release 1.1 were
not run here.
