TQR slice specification
=======================

The TQR slice is the transform, quantization and reconstruction stage of
one rate-distortion stream of the encoder. It takes one coding unit at a
time, forms and holds its residuals, and runs the closed loop of forward
transform, quantization, dequantization, inverse transform and
reconstruction. Each unit leaves as quantized levels for entropy coding and
as reconstructed samples for the intra neighbor buffer and the loop filter.
The slice is one hardened block, ``tqr``, in ASAP7, closed at 943 ps.

The ports, registers and resets are given in the interface description
(``interface.rst``), and the transform, quantization and reconstruction
arithmetic in the arithmetic description (``arithmetic.rst``). This page
gives the structure, the schedule and the physical plan.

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
       operands, with their kernel controls, to the engines. Its write-back
       stages place the engine and quantizer results into banks. It applies
       the parity adjustment to levels read from X.
   * - ``u_fwd_engine``, ``u_inv_engine``
     - ``LANES`` = 8 output-stationary MAC lanes each, with per-lane kernel
       ROMs, rounding, shift and 16-bit clipping.
   * - ``u_quant``
     - Quantizes 8 column-pass outputs in 4 cycles with two 16 x 16
       multipliers, counts nonzero levels, packs levels into words for X,
       and decides the parity adjustment at the end of each block.
   * - ``u_dequant``
     - Dequantizes up to two levels a cycle on the operand path of the
       inverse first pass.
   * - ``u_recon``
     - Adds the inverse residual to the prediction, clips to 0..1023, and
       emits the unit in raster order, with the prediction alone outside
       the region.
   * - ``u_passthru``
     - Two register stages for the reference-sample bus.
   * - ``u_regs``, ``u_regs_core``
     - The register file on ``cfg_clk`` and its core-domain side: the
       settings copy and the status counters.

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

Each pass is a sequence of groups. A group gives each of the 8 lanes one
output, accumulated over ``N`` operand cycles, where ``N`` is the
transform length. For ``N`` of 8 or more, all lanes take the same operand
in each cycle and lane ``l`` of group ``g`` computes output ``8g+l``. For
``N`` = 4 the engine works in pair mode: lanes 0 to 3 compute the four
outputs of one line and lanes 4 to 7 those of the next, each half taking
its own operand.

.. list-table::
   :header-rows: 1
   :widths: 12 10 34 22 22

   * - pass
     - source
     - operand order (``N`` >= 8)
     - pair mode (``N`` = 4)
     - results go to
   * - row
     - residuals
     - for each row ``r``, group ``g``, ``n`` = 0..w-1: ``res[y0+r][x0+n]``
     - rows ``r`` and ``r+1`` together
     - A or B, words ``(r, 2g)`` and ``(r, 2g+1)``
   * - column
     - A or B
     - for each column ``k``, group ``g``, ``r`` = 0..h-1: ``t[r][k]``
     - columns ``k`` and ``k+1`` together
     - ``u_quant``, then X
   * - first
     - X
     - for each column ``k``, group ``g``, ``m`` = 0..h-1: ``c[m][k]``
     - columns ``k`` and ``k+1`` together
     - Y
   * - second
     - Y
     - for each row ``r``, group ``g``, ``k`` = 0..w-1: ``u[r][k]``
     - rows ``r`` and ``r+1`` together
     - ``u_recon``

An issue stage reads a word once and serves its four values over four
cycles where consecutive operands share a word (row and first passes), and
reads one word a cycle otherwise (column and second passes). The first
pass sends each word that it reads in group 0 to ``coef_`` as one beat,
so the levels leave in the order of the interface description.

Kernels and DCT-VIII
~~~~~~~~~~~~~~~~~~~~

Each operand carries its index (``n`` in a forward pass, ``k`` in an
inverse pass), the kernel (DCT-II, DST-VII or DCT-VIII), the transform
length, the group, the pair-mode bit, the first and last flags, and the
pass's rounding shift. Each lane looks its coefficient up in its own ROM,
which holds the DCT-II and DST-VII tables of the arithmetic description.

DCT-VIII is not stored. Its matrix is the DST-VII matrix with the columns
reversed and the odd rows negated. A forward lane computing an odd output
subtracts its products, and every forward lane reads ROM column ``N-1-n``.
An inverse lane reads ROM column ``N-1-l`` for its output ``l``, and
subtracts the product of every odd-indexed operand. The sign is applied to
each product before accumulation and rounding, so no rounded output, level
or stored value is ever negated, and the levels in X, on ``coef_`` and at
the dequantizer are the DCT-VIII levels themselves.

Engine pipeline
~~~~~~~~~~~~~~~

The operand register in ``u_network`` is stage 0. The lane then takes four
stages: ROM lookup, 16 x 8 multiply, accumulate, and round, shift and clip
to 16 bits. Results of a group are valid for one cycle, four cycles after
the group's last operand, together with the destination fields that the
operand carried. The write-back register adds one more cycle before the
bank write, so the last write of a pass lands 6 cycles after its last
operand. ``u_dequant`` adds two stages in front of the inverse engine in
both inverse passes (the second pass goes through it with scale 1), and
``u_quant`` four stages behind the forward engine in the column pass. The
quantizer's scale for a block whose area is an odd power of two is the
product of the quantization scale and 181, a 22-bit value, so each of its
two multipliers is 15 x 22 bits, split into two 15 x 11 halves over two
stages.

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
last write to the second bank lands 6 cycles after its last operand, before
the column pass first reads that bank ``h/2`` = 8 or 16 cycles after its
start, so the turn costs no cycle. The same holds for the turn from the
first to the second pass in Y with its split at column 12. Only the first
pass may claim Y in the same cycle as the second pass's last read of it;
every other claim waits one cycle for the registered bank state, which
costs no cycle in a stream. For ``h`` of 4 and 8 the issue stage waits a
few cycles at the turn.

The nonzero count of a block is final one cycle after its last level is
written, and the last bank of X becomes full only then, so the parity
adjustment is always known before the adjusted level is read.

Throughput
~~~~~~~~~~

A pass of ``N``-point transforms over ``L`` lines takes ``L * N * N / 8``
operand cycles, or ``L * 2`` for pair mode. A 16 x 16 unit needs 512 cycles
a pass, 1,024 on each side.

In a back-to-back 16 x 16 stream the forward engine starts each column pass
1,024 cycles after the previous one, because the row pass and the column
pass follow each other without a gap and X is free long before: the first
pass of the previous unit starts reading X about 263 cycles into the
column pass that fills it (when the first bank of X is full) and ends about
775 cycles in. The inverse engine then starts each first pass 1,024 cycles
after the previous one, so the coefficient stream of the unit leaves every
1,024 cycles. Sample beats of a 16 x 16 unit take 64 cycles at the most.

Latency
~~~~~~~

The closed-loop latency of a 4 x 4 unit that enters an idle slice is
counted from the cycle in which its first sample beat is taken to the cycle
of its last ``rec_`` beat. The bound is 120 cycles, and the bench prints
the figure in its closed-loop run.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - two beats taken and written to the sample memories
     - 5
   * - row pass: 8 operand cycles, read latency 2, engine 4, write-back 1
     - 15
   * - column pass, with the turn wait and ``u_quant``
     - 18
   * - first pass, with the turn wait and ``u_dequant``
     - 18
   * - second pass into ``u_recon``
     - 15
   * - reconstruction of two beats
     - 4
   * - total (estimate)
     - 75

The closed-loop run of the bench measures 80 cycles (run ``signoff_02``);
the estimate above leaves out two turn waits and the quantizer's fourth
stage.

A 4 x 4 unit queued behind other work waits for it, and the figures below
are worked out from the schedule, not measured. Behind one 16 x 16 unit
whose passes have not started, its samples are taken at once and it waits
for the inverse engine, which finishes the 16 x 16 unit about 1,800 cycles
after that unit's row pass starts, so the 4 x 4 unit's last ``rec_`` beat
leaves about 1,860 cycles after its first beat. Behind one 32 x 32 unit, its
samples wait instead: the 32 x 32 unit takes all four slots, which are
released when its reconstruction has read its prediction, about 14,350
cycles after its row pass starts (4,096 cycles for each of the row and
column passes, the first pass starting when half of X is full, and 4,096
cycles for each inverse pass). The 4 x 4 unit then runs in an idle slice,
80 cycles from its first beat, but about 14,430 cycles after its
descriptor. Each further 32 x 32 unit ahead of it adds about 14,350 cycles,
and each further 16 x 16 unit about 1,024.

Sample memories and slots
-------------------------

``u_seq`` allocates slots of 64 words in both sample memories at once, by
the unit's size, when its descriptor reaches the head of the sample queue.
It releases them by the rule of the interface description: the unit's
reconstruction has read its prediction, no queued or running reuse refers
to it, and a later legal new unit has been accepted. ``smp_ready`` is high
only for a unit with slots.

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
clipped sum, or the prediction alone outside the region. The second pass
delivers residuals in the region's raster order, four at a time, so the
queue holds 16 groups of four and its free space gates the second pass's
issue stage. ``u_recon`` reads one prediction word a cycle, so ``rec_``
beats leave at most one in two cycles. A unit whose region is the whole
unit never waits on the prediction port, because it needs at most two
prediction words in every four cycles. The last ``rec_`` beat leaves 4
cycles after the last residual group arrives.

Rejected descriptors
--------------------

A rejected descriptor keeps its place in the ring. It takes no pass. When
the first pass reaches it, the first pass emits its error beat on ``coef_``
in the unit order, and when ``u_recon`` reaches it, ``u_recon`` emits its
error beat on ``rec_``. ``u_seq`` drains its sample beats, if any, without
writing them.

Clocks, resets and test
-----------------------

The core domain and the configuration domain each have one clock and one
reset. Each raw reset passes a two-stage synchronizer of its own domain
(``tqr_sync``), whose output is the synchronous reset of every flop in that
domain, because ASAP7 has no scan flop with an asynchronous reset. Every
clock gate (``tqr_clock_gate``, the kit's ICG cell with its test enable on
``scan_en``) is enabled while its domain's synchronized reset is asserted,
so that the reset reaches the flops behind it.

The register file reaches the core through the settings transfer of the
interface description. Its request and data go from ``cfg_clk`` to
``core_clk``, its acknowledge and the core's invalid flag back, each bit
through a two-stage synchronizer, and the data is held stable while the
request is high. The two status counters cross as Gray codes.

The transfer is a four-phase handshake, and either reset can fall in any of
its phases. A core reset before the core has seen the request only delays
the capture until the reset ends. A core reset after the capture leaves the
core's copy invalid, and the register file, which reads the invalid flag,
sends the settings again. A register reset drops the request but leaves the
transfer copy unchanged, so the core captures the old copy or nothing, and
the register file sends the reset values once the acknowledge is low. This
holds because a register reset lasts longer than the three core cycles in
which an aborted request can still be captured.

Clock gates stand in front of each engine, the quantizer, the dequantizer,
the reconstruction stage, each pass-through data stage, and the register
groups. Each unit computes its own enables from its local valid and state
flops, one cycle ahead of the registers that they load, and holds them high
during reset.

Full scan uses the kit's SDFH flops, swapped in after the floorplan and
stitched by location after the first global placement. Chain 0 holds the
``cfg_clk`` flops and chains 1 to 23 the ``core_clk`` flops, so no chain
crosses a clock domain and no lockup latch is needed.

Floorplan, clock and power
--------------------------

The floorplan, the pin plan, the power grid and their derived sizes are
given in the floorplan description (``floorplan.rst``). In short, the core is
square at 46% utilization of cells and memories, the forward banks stand
west and the inverse banks east of a 24 um channel that holds
``u_network``, the residual memory sits in the north-west corner and the
prediction memory in the south-east corner, and the pass-through runs in a
15 um band along the north edge.

The core clock enters at the middle of the south edge and its root wire
runs up the channel. The memories' clock pins hang on the register tree,
so that they are balanced with the registers, and the port registers are
placed at their pins.

Timing plan
-----------

The tightest stage by design is a bank read. The macro's clock-to-output
of 218 ps in its typical view becomes 240 ps with the 10% derate that a
typical-only view carries. The selection of one of eight 64-bit words and
of its 16-bit field takes about 150 ps, the wire from a bank pin to the
channel about 50 ps, and the operand flop's setup and the 28 ps of
uncertainty about 60 ps, so the stage needs about 500 ps, and about 550 ps
with the 5% derate on everything else, against 943 ps.

Every other stage holds at most one of: a 16 x 7 multiply (the kernel
entries lie within -45..45), a 27-bit accumulation, a ROM lookup, one half
of a 15 x 22 multiply, or a 512-bit selection. Port registers sit within
15 um of their pins, so that the port budgets of 380, 425 and 515 ps leave
most of the cycle to the wire outside the block.

The static drop may take 3% of the supply on each rail. The grid is sized
for about 2% inside the block, with the memories at their analysis power
(2.5 mW for each 128 x 64 macro and 4 mW for each 256 x 64 macro), and
leaves the rest to the levels above, because the drops add.
