TQR slice specification
=======================

The TQR slice is the transform, quantization and reconstruction stage of
one rate-distortion stream of the encoder. It takes one coding unit at a
time, forms and holds its residuals, and runs the closed loop of forward
transform, quantization, dequantization, inverse transform and
reconstruction. Each unit leaves as quantized levels for entropy coding and
as reconstructed samples for the intra neighbor buffer and the loop filter.
The slice is one hardened block, ``tqr``, in ASAP7, closed at 943 ps.

The ports, registers and resets are given in the interface description,
and the transform, quantization and reconstruction arithmetic in the
arithmetic description. This page gives the structure, the schedule and
the physical plan.

Data flow
---------

.. code-block:: text

   desc_, smp_ -> u_input -> u_resid_mem, u_pred_mem
   u_seq: descriptor ring, held unit, slots, pass schedule, bank ownership
   u_resid_mem -> u_network -> u_fwd_engine (row pass)    -> u_network -> A or B
   A or B      -> u_network -> u_fwd_engine (column pass) -> u_quant -> u_network -> X
   X -> u_network (parity adjustment) -> coef_
                                      -> u_dequant -> u_inv_engine (first pass) -> u_network -> Y
   Y           -> u_network -> u_inv_engine (second pass) -> u_recon (+ u_pred_mem) -> rec_
   pt_in_ -> u_passthru -> pt_out_
   cfg_ <-> u_regs (cfg_clk) <-> synchronizers <-> u_regs_core (core_clk)

A unit goes through four passes. The forward engine runs the row pass
(horizontal transform of the region, length ``w``) and then the column pass
(vertical, length ``h``). The inverse engine runs the first pass (vertical
inverse, length ``h``) and then the second pass (horizontal inverse, length
``w``). The forward engine can start the next unit's row pass as soon as it
has issued the last operand of a column pass, and the inverse engine runs
about one unit behind.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - instance
     - function
   * - ``u_input``
     - Registers the descriptor and sample ports, forms the 11-bit residuals
       and writes two words to each sample memory for every beat. Drives
       ``desc_ready`` and ``smp_ready`` from flops.
   * - ``u_seq``
     - Holds the descriptor ring (8 entries), checks legality, owns the held
       unit, allocates slots in both sample memories, starts every pass, and
       tracks the ownership of the eight transpose banks. Produces the
       clock-gate enables.
   * - ``u_network``
     - Owns every port of the eight transpose banks and the read port of the
       residual memory. Its four issue stages walk the passes and send
       operands, with their kernel controls, to the engines. Its packers
       place the engine and quantizer results into banks in words. It applies
       the parity adjustment to levels read from X.
   * - ``u_fwd_engine``, ``u_inv_engine``
     - ``LANES`` output-stationary MAC lanes each (the size parameter, 6 to
       10), with per-lane kernel ROMs, rounding, shift and 16-bit clipping.
   * - ``u_quant``
     - Quantizes a group of column-pass outputs in at most 4 cycles with
       ``ceil(LANES / 4)`` multipliers, counts nonzero levels, and decides
       the parity adjustment at the end of each block.
   * - ``u_dequant``
     - Dequantizes up to ``SLOTS`` levels a cycle on the operand path of
       the inverse first pass.
   * - ``u_recon``
     - Adds the inverse residual to the prediction, clips to 0..1023, and
       emits the unit in raster order, with the prediction alone outside
       the region.
   * - ``u_passthru``
     - Two register stages for the reference-sample bus.
   * - ``u_regs``, ``u_regs_core``
     - The register file on ``cfg_clk`` (revision 2) and its core-domain
       side: the settings copy, the status counters and the error flag,
       which a rejection sets and a clear request from the register file
       clears.

Buffers and word layouts
------------------------

Every memory word holds four 16-bit values, value ``i`` in bits
``16*i+15:16*i``. The transpose buffers are pairs of 128 x 64 banks:
A is forward banks 0 and 1, B forward banks 2 and 3, X inverse banks 0 and
1, and Y inverse banks 2 and 3. Each buffer holds one region of up to 32 x
32 values, split between its two banks so that the consumer can start on
the first bank while the producer still fills the second.

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 20 30

   * - buffer
     - content
     - word holds
     - bank
     - address in the bank
   * - A, B
     - row-pass output ``t[r][k]``
     - ``t[r][4j..4j+3]``
     - ``r >= h/2``
     - ``(r mod h/2) * w/4 + j``
   * - X
     - levels ``c[m][k]``
     - ``c[4j..4j+3][k]``
     - ``k >= w/2``
     - ``(k mod w/2) * h/4 + j``
   * - Y
     - first-pass output ``u[r][k]``
     - ``u[4j..4j+3][k]``
     - ``k >= s``
     - ``(k mod s) * h/4 + j`` in the first bank, ``(k - s) * h/4 + j``
       in the second

Here ``r`` is a region row, ``k`` a horizontal frequency, and ``m`` a
vertical frequency. Y splits at ``s = 12`` for a region 16 wide and at
``s = w/2`` otherwise, because the first pass's results reach Y two cycles
later than the row pass's reach A or B (they come through ``u_dequant``),
and a split at 8 would make the second pass wait two cycles at every turn. In the two sample memories a unit occupies ``W*H/4``
words from its slot base, word ``y*W/4 + x/4`` holding samples ``x`` to
``x+3`` of row ``y``. Residuals are 11-bit signed values and predictions
10-bit unsigned values, each in a 16-bit field.

Passes
------

A pass transforms ``L`` lines of ``N`` points, so it produces ``L * N``
outputs. The outputs are numbered in line order, output ``o = i * N + k``
being output ``k`` of line ``i``, and the lanes take them in groups of
``LANES`` in that order: lane ``l`` of group ``g`` computes output
``g * LANES + l``. A group therefore starts at offset ``f = (g * LANES) mod
N`` in its first line and can run on into the next lines. Lane ``l`` works
on line ``i0 + (f + l) / N`` and output ``(f + l) mod N`` of that line.
The lines of a group are its slots, slot ``s`` holding line ``i0 + s``.
Every lane works in every group except the pass's last, where the lanes
beyond output ``L * N - 1`` idle. In cycle ``n`` of a group, with ``n``
from 0 to ``N-1``, every slot takes operand ``n`` of its line, so a group
takes ``N`` operand cycles and a pass takes ``ceil(L * N / LANES) * N``.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - pass
     - source and operand ``n`` of line ``i``
     - lines, operands, outputs
     - results go to
   * - row
     - residuals, ``res[y0+i][x0+n]``
     - region rows, ``w``, horizontal frequencies
     - A or B
   * - column
     - A or B, ``t[n][i]``
     - region columns, ``h``, vertical frequencies
     - ``u_quant``, then X
   * - first
     - X, ``c[n][i]``
     - region columns, ``h``, rows
     - Y
   * - second
     - Y, ``u[i][n]``
     - region rows, ``w``, columns
     - ``u_recon``

A group spans at most two lines for ``N`` of 8 or more, because ``LANES``
is at most 10. For ``N`` = 4 it spans up to three lines, and the engines
carry ``SLOTS`` operands a cycle, where ``SLOTS`` is 2 for ``LANES`` of 6
and 8 and 3 for 7, 9 and 10. ``f`` is always a multiple of the largest
power of two that divides ``LANES`` (2 for 6 and 10, 1 for 7 and 9, 8 for
8). Taken modulo the smaller of that power and ``N``, a lane's output
``k`` therefore always equals its own index ``l``.

Operand supply
~~~~~~~~~~~~~~

In the row and first passes a source word holds four consecutive operands
of one line. The issue stage reads the word of each slot once for every
four operands, in slot order, and keeps it in that slot's hold register. A
word read in the cycle of its first operand serves that operand directly,
and a word read in the cycle of a hold register's last use replaces it
after that use. Two reads a window of four operands thus need no further
storage, and the third read of a three-slot group goes one cycle earlier
into a read-ahead register. A pass starts with up to two read cycles ahead
of its first operand. The issue stage reads at most three words in four
cycles, and the input stage writes the residual memory in the free cycles.

In the column and second passes a source word holds operand ``n`` of four
consecutive lines (a block). In cycle ``n`` the issue stage reads word
``n`` of the block of the group's last line, and every slot in that block
takes its field of it. A slot in the block before (the group crosses a
block boundary) takes its operand from the carry store, which keeps fields
2 and 3 of the word read at operand ``n`` by the previous group. Such a
slot's line is 3 (or 2, for ``N`` = 4) of its block, and the previous
group ended in that block, so it read that word. The carry store holds 32
entries of field 3 and 4 entries of field 2, is written by every read of
the pass, and is read in the same cycle as it is written, before the
write. Every cycle still reads one word from one bank, so the bank rules
below are the same for every ``LANES``.

The bank read path is the SRAM's clock-to-output, the selection of the
slot's word and of its field, and the choice of the fresh word, a hold
register or the carry store, into the operand register. Each lane takes
its slot's operand into its own operand register in the next stage,
beside the kernel lookup, so the wider selection adds no logic to the
lane's multiply stage.

Coefficient beats
~~~~~~~~~~~~~~~~~

The first pass sends each word of X to ``coef_`` on its first read, which
is the read of a slot whose line starts in the current group (slot 1 or
2, or slot 0 when ``f`` = 0). For ``N`` = 4 a line is one word and the
reads of a window go in slot order, so the beats leave in X's word order.
For ``N`` = 8 and ``LANES`` of 9 or 10 a group that starts a line at ``f``
= 0 also starts the next line, and its reads alternate between the two
lines. The second line's words then wait, one at a time, in a beat
register until the first line's last word has left. The second line's next
word is read in the cycle after that, so one waiting word is the most
there ever is. No other case starts two lines
in one group. The parity adjustment is applied to every read of the
block's last word, so each group that reads it, and its beat, see the
adjusted level.

Kernels and DCT-VIII
~~~~~~~~~~~~~~~~~~~~

Each operand cycle carries the index ``n``, the group's offset ``f``, the
kernel (DCT-II, DST-VII or DCT-VIII), the transform length, the first and
last flags, and the pass's rounding shift. Each lane works out its slot
and its output ``k`` from ``f`` at the first operand of a group, and looks
its coefficient up in its own ROM. The ROM holds no DCT-II table. Row
``k`` of the N-point kernel is row ``r = 32k/N`` of the 32-point kernel,
and its entry in column ``c`` is plus or minus an entry of that kernel's
first column, chosen by the phase ``r(2c + 1) mod 128`` folded into the
first quadrant. So the ROM forms the phase with a 6 x 5 multiply and reads
a 32-entry table. Every lane reads DST-VII from a table of the 4-, 8- and
16-point kernels, addressed by the length, the output or frequency and the
sample, and built at elaboration from the kernel's first row. Synthesis
shares the decoding of the operand index between the lanes of an engine.
Up to release 1.2 the inverse lanes at 6, 7, 9 and 10 lanes formed the
DST-VII entry from its phase ``(2k + 1)(n + 1) mod (4N + 2)`` with the
same multiply. At 833 ps that arithmetic put about 70% SLVT cells on the
inverse kernel lookup's near-critical paths (run ``timing_02``), and the
table form is both shorter and smaller over the nine lanes of an engine
(run ``timing_03``). The bits of ``k`` that are fixed
for the lane make the ROM smaller.
An inverse DCT-VIII lane reads column ``N-1-k``, whose fixed bits are the
complements of those of ``k``.

DCT-VIII is not stored. Its matrix is the DST-VII matrix with the columns
reversed and the odd rows negated. A forward lane computing an odd output
subtracts its products, and reads ROM column ``N-1-n``. An inverse lane
reads ROM column ``N-1-k`` for its output ``k``, and subtracts the
product of every odd-indexed operand. The sign is applied to each product
before accumulation and rounding, so no rounded output, level or stored
value is ever negated, and the levels in X, on ``coef_`` and at the
dequantizer are the DCT-VIII levels themselves.

Engine pipeline
~~~~~~~~~~~~~~~

The operand register in ``u_network`` is stage 0. The lane then takes four
stages: slot selection and ROM lookup, 16 x 7 multiply, accumulate, and
round, shift and clip to 16 bits. Results of a group are valid for one
cycle, four cycles after the group's last operand, together with the
group's tag. ``u_dequant`` adds two stages in front of the inverse engine
in both inverse passes (the second pass goes through it with scale 1). For
each of the ``SLOTS`` operands of a cycle, its first stage multiplies the
level by the two bytes of the scale, and its second adds the halves,
rounds, shifts and clips, and applies the constant factor 181/256 of an
odd-area block as shifts and adds beside the overflow test. The scale, the
shift and the odd-area flag are looked up from the unit's QP and size in
front of the inverse operand register in ``u_network``, which holds them
beside the levels, so the dequantizer's first stage starts from registers.
The second pass loads scale 1, shift 0 and no odd-area flag there.

Result packing
~~~~~~~~~~~~~~

Results leave a pass in output order, and that is the word order of
every destination: A and B hold ``t[i][4j..4j+3]``, X ``c[4j..4j+3][i]``
and Y ``u[4j..4j+3][i]`` at word ``i * N/4 + j`` of the pass, and the
reconstruction queue takes the region's raster order. A packer
(``tqr_packer``) in front of each destination takes a group's results,
joins them to the up to three values left from the group before, and
passes one complete word a cycle to the memory port's flops, the first in
the cycle in which the group's results arrive. A register of its own there
would cost the column pass a cycle at every turn from the row pass. A group leaves
at most ``(LANES + 3) / 4`` = 3 words, so a packer is empty again before
the next group, which comes at least four cycles later. Every pass ends
on a whole word, so nothing is left over between passes. Word ``W`` of a
pass goes to the bank of its line and to address ``W``, less the first
bank's word count in the second bank. The last write of a pass lands at
most 7 cycles after its last operand, and 6 when its last group leaves two
words or fewer.

``u_quant`` quantizes a column group with ``ceil(LANES / 4)`` multipliers
(2 up to 8 lanes, 3 for 9 and 10), one value each a cycle, so a group
clears it in 4 cycles, as fast as ``N`` = 4 groups come. Its scale for a
block whose area is an odd power of two is the product of the quantization
scale and 181, a 22-bit value, so each multiplier is 15 x 22 bits, split
into two 15 x 11 halves over two stages. The levels leave as a group
through X's packer, and the block's parity decision follows its last
group by one cycle.

The capture stage holds the group as a queue of values, each as its sign
and its one's complement magnitude. The multipliers read the front
``ceil(LANES / 4)`` entries, and after each step but the last the queue
moves forward by that many entries, so no step selection lies between the
capture registers and the multipliers. The queue loads zeros during
reset, so the multiply stage, which also loads during reset, holds zero
products after it, as it did when the selection gave zero outside a step.
Because groups come at least 4 cycles apart, a move never falls in the
cycle of a capture.

Bank ownership and the schedule
-------------------------------

``u_seq`` keeps a state for every transpose bank: free, writing, full or
reading. A producing pass starts only when both banks of its destination
buffer are free, and marks them writing. It marks a bank full after its
last write to that bank. A consuming pass issues a read of a bank only when
that bank is full, and stalls its issue stage otherwise. It marks the bank
free after its last read of it. So a bank is never read and written in the
same cycle, and no write ever waits. Writes cannot stall because the lanes
have no back-pressure. Reads can, because a stalled issue stage only delays
the operand stream.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - pass
     - starts when
   * - row
     - the forward engine has issued the last operand of its previous pass,
       the unit's sample beats are all written, and the unit's buffer (A for
       even units, B for odd units) is free
   * - column
     - the row pass has issued its last operand and X is free
   * - first
     - the inverse engine has issued the last operand of its previous pass,
       the unit's row pass has started (so that its prediction is written
       before ``u_recon`` reads it), and Y is free. Its reads then wait for
       each bank of X to be full
   * - second
     - the first pass has issued its last operand, and ``u_recon`` has room
       for the group's results

The column pass reads rows ``0..h/2-1`` of each column from the first bank
and rows ``h/2..h-1`` from the second. For ``h`` of 16 or 32 the row pass's
last write to the second bank lands at most 7 cycles after its last
operand, before the column pass first reads that bank ``h/2`` = 8 or 16
cycles after its start, so the turn costs at most one cycle, and none when
the row pass's last group leaves two words or fewer (every 16 x 16 and
32 x 32 unit at every ``LANES``). The turn from the first to the second
pass in Y, with its split at column 12, costs at most one cycle for ``h``
of 8 or more, where the dequantizer's two stages make the last write land
at most 9 cycles after the last operand. A region 16 wide and 4 tall has
only 16 outputs after the first bank's last line, so there the second pass
waits up to two cycles for the first bank. Only the first pass may claim Y in the same cycle as the
second pass's last read of it; every other claim waits one cycle for the
registered bank state, which costs no cycle in a stream. At the turn into A or B the
column pass waits a few cycles when ``h`` is 4 or 8, and at the turn into
Y the second pass waits when ``w`` is 4 or 8 (up to 8 cycles for a region
4 wide).

The first pass reads each line's words from the bank that holds the line,
so a group whose lines straddle X's split reads both banks. The last read
of the first bank is in the last group that holds line ``w/2-1``, because
the next group starts at a later line.

The nonzero count of a block is final one cycle after its last level group
leaves the quantizer, and the last bank of X becomes full only once that
decision is known and the last level word is written, so the parity
adjustment is always known before the adjusted level is read.

Throughput
~~~~~~~~~~

A pass takes ``ceil(L * N / LANES) * N`` operand cycles. The table gives
the passes of the three unit sizes whose figures the interface states.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - 4 x 4 pass
     - 16 x 16 pass
     - 16 x 16 forward side
     - 32 x 32 pass
   * - 6
     - 12
     - 688
     - 1,376
     - 5,472
   * - 7
     - 12
     - 592
     - 1,184
     - 4,704
   * - 8
     - 8
     - 512
     - 1,024
     - 4,096
   * - 9
     - 8
     - 464
     - 928
     - 3,648
   * - 10
     - 8
     - 416
     - 832
     - 3,296

The requirement gives 1,024 cycles for the forward side of a 16 x 16 unit
at 8 lanes, and the bench's workload figure is held to that limit. Six and
seven lanes work but miss it, so ``LANES`` is chosen from 8 to 10. The
slice uses 9, the count of those three that places nearest the planned
50,000 cells (run ``synth_02``).

In a back-to-back 16 x 16 stream the forward engine starts each column pass
one forward side after the previous one, because the row pass and the
column pass follow each other without a gap and X is free long before: the
first pass of the previous unit starts reading X once the first bank of X
is full, about half-way through the column pass that fills it. The inverse
engine runs its two passes in the same time, so the coefficient stream of
the unit leaves once every forward side. Sample beats of a 16 x 16 unit
take at least 64 cycles.

Latency
~~~~~~~

The closed-loop latency of a 4 x 4 unit that enters an idle slice is
counted from the cycle in which its first sample beat is taken to the cycle
of its last ``rec_`` beat. The bound is 120 cycles, and the bench prints
the figure in its closed-loop run.

.. list-table::
   :header-rows: 1

   * - step
     - 6 or 7 lanes
     - 8 lanes
     - 9 or 10 lanes
   * - two beats taken and written to the sample memories
     - 5
     - 5
     - 5
   * - row pass: operand cycles, reads ahead, read latency 2, engine 4,
       packing 1
     - 19
     - 15
     - 16
   * - column pass, with the turn wait and ``u_quant``
     - 22
     - 18
     - 18
   * - first pass, with the turn wait and ``u_dequant``
     - 22
     - 18
     - 21
   * - second pass into ``u_recon``
     - 19
     - 15
     - 15
   * - reconstruction of two beats
     - 4
     - 4
     - 4
   * - total (estimate)
     - 91
     - 75
     - 79

At 9 and 10 lanes the first group of a 4 x 4 pass holds three lines, so the
row and first passes read two words ahead, and the first pass needs line 2
in its first group, which lies in the second bank of X, so it waits for the
whole block and its parity decision. The estimate leaves out two turn
waits and the quantizer's fourth stage, which together took 5 cycles at 8
lanes before the change (80 measured in run ``signoff_02``, against 75).
At the slice's 9 lanes the closed-loop run measures 83 cycles (run
``lanes_01``).

A 4 x 4 unit queued behind other work waits for it. The bounds below hold
when every beat is offered as soon as the slice can take it. With ``P16``
and ``P32`` the pass lengths of a 16 x 16 and a 32 x 32 unit (Throughput),
behind one new 16 x 16 unit whose passes have not started its samples are
taken at once and it waits for the inverse engine. The 16 x 16 unit's row
pass starts a few cycles before the 4 x 4 unit's first beat, and its
column pass follows. Its first pass waits for the first bank of X, so its
second pass starts about ``1.5 * P16`` after the column pass, and the
4 x 4 unit's own inverse passes follow that. The 4 x 4 unit's last ``rec_``
beat therefore leaves at most ``3.5 * P16 + 71`` cycles after its first
beat, where 71 cycles is the sum of the largest latencies of these steps
at ``LANES`` from 6 to 10 (run ``latency_01``).
Behind one new 32 x 32 unit, its samples wait instead: the 32 x 32 unit
takes all four slots, which are released when its reconstruction has read
its prediction, ``3.5 * P32`` cycles plus the latency of its passes after
its row pass starts (the first pass starts when half of X is full). The
4 x 4 unit then runs as in an idle slice, and its last ``rec_`` beat
leaves at most ``3.5 * P32 + 420`` cycles after its descriptor, because
the 32 x 32 unit's own 128 sample beats take at least 256 cycles before its
row pass starts. Back-to-back new 32 x 32 units leave one in at most
``3.5 * P32 + 323`` cycles. Each further new 32 x 32 unit ahead of the
4 x 4 unit adds at most that much, and each further new 16 x 16 unit ahead
of a 16 x 16 unit at most ``2 * P16``.
The bench measures the first three cases in its runs ``test=latency`` and
``test=big``, but not the further units. At every ``LANES`` from 6 to 10
its figures lie 5 to 22, 10 to 44 and 0 to 31 cycles below these bounds
(runs ``lanes_01`` and ``latency_01``). At 9 lanes they are 1,681 cycles behind a 16 x 16
unit (bound 1,695), 13,178 behind a 32 x 32 unit (bound 13,188), and
13,091 between 32 x 32 units (bound 13,091).

Sample memories and slots
-------------------------

``u_seq`` allocates slots of 64 words in both sample memories at once, by
the unit's size, when its descriptor reaches the head of the sample queue.
It releases them by the rule of the interface description: the unit's
reconstruction has read its prediction, no queued or running reuse refers
to it, and a later legal new unit has been accepted. ``smp_ready`` is high
only for a unit with slots, or for a rejected new unit, whose beats are
drained without slots.

The residual memory port serves the row pass's reads first and the input's
writes otherwise, and the prediction memory port serves ``u_recon``'s reads
first. A refused write stalls ``u_input``, which then drops ``smp_ready``.
Prediction words pass two register stages on their way south to the
prediction memory.

Reconstruction
--------------

``u_recon`` walks the unit in the raster order of the interface
description. For each beat it reads two prediction words ahead of time,
takes 0, 4 or 8 inverse residuals from its residual queue, and emits the
clipped sum, or the prediction alone outside the region. The second pass's
results reach the queue through a packer, four values an entry, in the
region's raster order. The queue holds 16 entries, and ``u_network`` counts
its free values: the second pass issues a group only when at least
``LANES`` values are free beyond those of the groups in flight, and each
entry that ``u_recon`` takes frees four. ``u_recon`` reads one prediction
word a cycle, so the ``rec_`` beats of a legal unit leave at most one in
two cycles, and a rejected unit's error beat can leave in the cycle before
or after another beat. Its reads take the prediction port before the
input's writes, so it never waits on the port. A region 4 wide at 9 or 10
lanes delivers up to 2.5 residuals a cycle, which the beat rate of 4 a
cycle still takes. The last ``rec_`` beat leaves 4 cycles after the last
residual entry arrives.

Rejected descriptors
--------------------

A rejected descriptor keeps its place in the ring. It takes no pass. When
the first pass reaches it, the first pass emits its error beat on ``coef_``
in the unit order. ``u_seq`` drains its sample beats, if any, without
writing them, and hands the unit to ``u_recon`` once the error beat has
left and the last of its beats has been drained, so that no entry leaves
the ring before the sample queue has passed it. ``u_recon`` then emits its
error beat on ``rec_``.

Clocks, resets and test
-----------------------

The core domain and the configuration domain each have one clock and one
reset. Each raw reset passes a two-stage synchronizer of its own domain
(``tqr_sync``), whose output is the synchronous reset of every flop in that
domain, because ASAP7 has no scan flop with an asynchronous reset. Every
clock gate (``tqr_clock_gate``, the kit's ICG cell with its test enable on
``scan_en``) in front of registers with a reset value is enabled while its
domain's synchronized reset is asserted, so that the reset reaches the
flops behind it. The pass-through stages have no reset, and their gates
follow their valids alone. The register file's transfer copy of the
settings and its clear value have no reset either, and sit behind gates
that reset keeps shut, so that a register reset cannot change a value that
the core may still read.

The register file and the core exchange the signals below. Each
single-bit signal passes a two-stage synchronizer (``tqr_sync``) of the
receiving clock. Data words are held stable while their request is high,
and the core reads them only while its synchronized request is high.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - signal
     - direction
     - crossing
   * - settings request
     - to the core
     - two-stage synchronizer
   * - settings data, 19 bits
     - to the core
     - qualified by the settings request
   * - settings acknowledge
     - to the register file
     - two-stage synchronizer
   * - settings invalid flag
     - to the register file
     - two-stage synchronizer
   * - error count and unit count, 16 bits each
     - to the register file
     - Gray code from flops, two-stage synchronizer on every bit
   * - clear request
     - to the core
     - two-stage synchronizer
   * - clear value, 16 bits
     - to the core
     - qualified by the clear request
   * - clear acknowledge
     - to the register file
     - two-stage synchronizer
   * - error flag (``error_pending``)
     - to the register file
     - two-stage synchronizer

The settings transfer is the one of the interface description. It is a
four-phase handshake, and either reset can fall in any of its phases. A
core reset before the core has seen the request only delays the capture
until the reset ends. A core reset after the capture leaves the core's copy
invalid, and the register file, which reads the invalid flag, sends the
settings again. A register reset drops the request but leaves the transfer
copy unchanged, so the core captures the old copy or nothing, and the
register file sends the reset values once the acknowledge is low. This
holds because a register reset lasts longer than the three core cycles in
which an aborted request can still be captured.

The error flag is the core's ``error_pending`` register, which a rejection
sets in the cycle in which it is counted. ``ERR_FLAG`` and ``STATUS`` bit 2
read it through its synchronizer. A write of 1 to ``ERR_FLAG`` clears it by
a second four-phase handshake of the same form. When neither the clear
request nor the synchronized clear acknowledge is high, the write raises
the request and loads the synchronized error count into the clear value.
The clear value is 16 flops without reset behind a clock gate that opens
only when a clear starts. A write that meets a handshake in flight sets a
waiting flag and keeps its count in a second register, and the clear
starts with that count, or a later write's, as soon as the handshake ends.
A write acknowledged in the cycle in which a waiting clear starts loads its
own count into the clear value, which is the newer one, and sets no
waiting flag. The request falls when the synchronized acknowledge is high.
The core acts once for each request, in the cycle in
which the synchronized request is high and its acknowledge is still low.
It clears ``error_pending`` if its own error count equals the clear value
and no rejection is counted in that cycle, and a rejection always sets it.
The acknowledge follows the synchronized request. The bounds on a clear's
delay are worked out in the interface description.

Either reset can also fall in any phase of a clear. A core reset clears
``error_pending``, the error count and the clear acknowledge, sets the
settings invalid flag, and loads a 5-bit hold-off counter with 31, which
counts down once the reset ends. The core acknowledges a clear request
without effect while the invalid flag is set or the counter is not 0, and
the register file drops a waiting clear and starts none while it sees the
flag. A clear that the register file started before it saw the flag
reaches the core within about 20 core cycles of the assertion of
``core_rst_n`` at a 4 ns ``cfg_clk``, and the hold-off ends no earlier
than 39 core cycles after it, so such a clear, whose count is from before
the reset, never clears a rejection counted after it. A register reset
drops the clear request and the waiting flag and keeps the clear value.
A request that has risen is high for at least one ``cfg_clk`` cycle,
which is longer than the four core cycles in which the core's synchronizer
takes it and the core acts, so the core acts on it with its value unless
a core reset or the hold-off intervenes. Only a waiting clear is lost.

Clock gates stand in front of each engine, the quantizer, the dequantizer,
the reconstruction stage, each pass-through data stage, and the register
groups. Each unit computes its own enables from its local valid and state
flops, one cycle ahead of the registers that they load, and holds them high
during reset where the registers have a reset value.

Registers that hold their value for long stretches have gates of their own
as well, each enabled only in the cycles in which the register can take a
new value, so that no register misses a change that it made before:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - registers
     - enabled in
   * - each entry of the sequencer's ring
     - the cycle that pushes a descriptor into it
   * - the ring's slots and masks
     - a push or an allocation
   * - the inverse side's unit copy in the sequencer
     - the cycle after its pointer moves or the ring is written
   * - the reconstruction side's unit copy
     - while it is free, and the cycle after its pointer moves, a push or
       an allocation
   * - each pass's look-ahead registers
     - the two cycles after a group or a pass start is loaded
   * - each pass's stage 1 and 2 registers
     - while the pass runs and four cycles after it
   * - the coefficient port registers
     - a beat and the cycle after it
   * - each inverse MAC lane's operand and product registers
     - a valid operand or product, except a zero over a zero, which leaves
       the register as it is; a flag per register, cleared in reset, records
       that it holds zero
   * - each inverse MAC lane's accumulator
     - a valid product that is the first of a group or is not zero

Every one of these gates is also enabled while its domain's synchronized
reset is asserted.

Each memory wrapper clocks its macro through a clock gate of its own,
whose enable is the macro's ``ce`` and whose test enable is ``scan_en``.
The macro sees a clock edge exactly in the cycles in which it is accessed,
and in scan shift on every edge. The macro keeps ``rd_out`` while ``ce`` is
low, so the read data that follow an access stay valid until the next
access whether the clock reaches the macro or not, and nothing at the ports
changes. The memories have no reset, so the gate needs no reset term, and
the first access after either reset is clocked like any other. The gate's
latch is open while the clock is low, so ``ce`` must settle before the
rising edge, as it must at the macro's own pin. A real macro gates its
own internals on ``ce``, so the power that the gate saves there is smaller
than the kit's model shows (see the power description).

Full scan uses the kit's SDFH flops, swapped in after the floorplan and
stitched by location after the first global placement. Chain 0 holds the
``cfg_clk`` flops and chains 1 to 23 the ``core_clk`` flops, so no chain
crosses a clock domain and no lockup latch is needed.
After scan, both resets must be applied before functional operation, as
after power-up, because every flop, the gates' enable notes and the
inverse lanes' zero flags included, then holds a shifted value.

Floorplan, clock and power
--------------------------

The floorplan, the pin plan, the power grid and their derived sizes are
given in the floorplan description. In short, the core is
square at 46% utilization of cells and memories, the forward banks stand
west and the inverse banks east of a 24 um channel that holds
``u_network``, the residual memory sits in the north-west corner and the
prediction memory in the south-east corner, and the pass-through runs in a
15 um band along the north edge. The compact part of release 2.1 keeps this
plan, its channel and its band in a 138.24 um square die at 943 ps, with
the same pins on the same edges, layers and order (floorplan description,
*Compact part*).

The core clock enters at the middle of the south edge and its root wire
runs up the channel. Each memory's clock gate hangs on the register tree
in place of a leaf buffer, driven by a tree buffer of its own beside the
leaves' driver, so that the macros are balanced with the registers, and
the port registers are
placed at their pins.

The encoder places four slices side by side in one row, each fed from the
Pad layer above it and clocked at its own pins. The pass-through bus leaves
a register at the east edge of one slice and enters a register at the west
edge of the next, so the path across an abutment is one full core cycle
from register to register. Each side's budget of 470 ps leaves the path
about 530 ps of setup slack at 943 ps, and the two slices' trees share no
clock path, so the skew between their clock pins must stay within the
budget that the integration notes give (*Slices in a row*).

Timing plan
-----------

The slice closes the core clock at 833 ps, the 1.2 GHz grade, and is also
timed at the mission's 943 ps on the same layout. At the slow corner a
stage has 833 ps less 28 ps of setup uncertainty, the flop's clock-to-output
and setup of about 70 ps, and the 5% late derate on the path, which leaves
about 690 ps for logic and wire. The number of stages is that of release
1.2 and every cycle count stays as it was, so each stage must fit on its
own.

The tightest stage by design is a bank read. The macro's clock-to-output
of 218 ps in its typical view becomes 240 ps with the 10% derate that a
typical-only view carries. The selection of one of eight 64-bit words and
of its 16-bit field takes about 150 ps, the wire from a bank pin to the
channel about 50 ps, and the operand flop's setup and the 28 ps of
uncertainty about 60 ps, so the stage needs about 500 ps, and about 550 ps
with the 5% derate on everything else, which leaves about 280 ps at 833 ps.

Release 1.2's layout timed at 833 ps missed by up to 81 ps in the lanes'
kernel lookup, multiply and accumulation, both halves of the quantizer, the
dequantizer and the network's issue units (run ``timing_01``). With the
layout repaired at 833 ps and the RTL unchanged, every stage met, and the
near-critical paths of the quantizer's multiply half (72% SLVT cells), the
inverse and forward kernel lookup (69% and 60%), the quantizer's level half
(61%) and the dequantizer (59%) needed the most SLVT cells, against about
30% for the lanes' multiply and 6% for their accumulation (run
``timing_02``). The stages are planned at 833 ps as follows:

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - stage
     - logic
     - estimate at SS
   * - lane kernel lookup
     - offset add, 6 x 5 phase multiply, fold, table, negation for
       DCT-II, or the DST-VII table beside them
     - about 650 ps
   * - lane multiply
     - 16 x 7 multiply
     - about 620 ps
   * - lane accumulation
     - 27-bit add with the load select
     - about 600 ps
   * - lane round, shift and clip
     - 27-bit arithmetic shift, 16-bit clip
     - about 560 ps
   * - quantizer capture
     - one's complement, queue move, scale by QP and 181
     - about 560 ps
   * - quantizer multiply half
     - two 15 x 11 multiplies, offset add
     - about 650 ps
   * - quantizer level half
     - 38-bit sum of three, shift, negation
     - about 690 ps
   * - inverse operand register
     - bank read and level selection, with the scale and shift lookup
       beside them from the unit's held QP and size
     - about 550 ps
   * - dequantizer first stage
     - 16 x 9 multiplies by the scale's bytes
     - about 600 ps
   * - dequantizer second stage
     - sum, round, shift, clip and 181/256
     - about 690 ps

The queue of the quantizer's capture stage and the dequantizer's settings
in the inverse operand register take the selection and the table lookup
out of the two stages that needed the most SLVT cells, into stages with
slack, and the inverse lanes read DST-VII from a table as the forward
lanes do. A kernel table addressed directly by every control, in place of
the 6 x 5 multiply as well, would save another 100 to 180 ps in synthesis
but adds 11,600 to 18,500 cells, which the 70% utilization ceiling can't
take (run ``timing_03``). The estimates of the table above come from the
stage slacks of run ``timing_03``. A carry-save product added by a 4:2 compression, with the
carry-propagate add moved into the round, shift and clip stage, was not
taken: the lanes' multiply and accumulation needed few SLVT cells at
833 ps, and the round, shift and clip stage had only 10.6 ps at 833 ps in
release 1.2's layout (run ``timing_01``), which the 27-bit add would use
up. Port registers sit within 15 um of their pins, so that the port
budgets of 380, 425 and 515 ps leave most of the cycle to the wire outside
the block at both clocks.

The static drop may take 3% of the supply on each rail. The grid is sized
for about 2% inside the block, with the memories at their analysis power
(2.5 mW for each 128 x 64 macro and 4 mW for each 256 x 64 macro), and
leaves the rest to the levels above, because the drops add.
