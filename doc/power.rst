Power
=====

Sign-off measures power on the final netlist and its extracted parasitics
at the typical corner, with the activity of the bench run
``+test=workload`` at the signed-off period of 943 ps. The memories have a
typical timing view only, so every figure that includes them is an
estimate. Their power is the specification's figure (2.5 mW for each
128x64 macro and 4 mW for each 256x64 macro, 28 mW in all), which does not
change with activity, plus what the kit's model charges: 1.345 pJ on each
edge of the clock pin, whether ``ce`` is asserted or not, and 0.129 mW of
leakage. A real macro gates its own internals on ``ce``, so it would save
less from a gated clock than the kit's model shows.

Logic power is the total less the macro power. It is the figure that the
logic levers below are judged by.

Release 1.1
-----------

Run ``power_01`` measured release 1.1 at 74.44 mW, of which 57.87 mW is
macro power and 16.57 mW logic power. Its breakdown by unit, clock gate,
memory and clock tree is in ``runs/power_01``.

.. list-table::
   :header-rows: 1

   * - cause
     - measured in ``power_01``
   * - memory clock pins
     - 28.5 mW of internal power in the kit's model, with ``ce`` asserted
       in 11.4 to 39.0% of cycles (1.63 macro-cycles a cycle)
   * - flops behind no gate
     - 2,057 flops, 2.6 mW, changing in 0 to 3% of their cycles in the
       sequencer, the network, reconstruction and the core registers
   * - gates that open in 91.4% of cycles
     - 10 gates, 3.2 mW of flop power, whose flops change in 9 to 43% of
       their cycles
   * - clock tree
     - 621 buffers, 6 levels, 18.5 mm of wire, 3.56 mW (21.5% of logic power)
   * - logic leakage
     - 0.157 mW, 0.094 mW of it in the SLVT cells (13.4% of the cells)

Levers and estimates
--------------------

The estimates below were written from ``power_01`` before the runs that
implement each lever. The measured savings are in the run records named in
the last column.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - lever
     - estimate and how it was made
     - estimate
     - measured
   * - 1, memory clock gates
     - The model's 28.5 mW falls to the share of cycles with ``ce``
       asserted (16.3%), 4.7 mW. Each gate draws about as much as the
       clock buffer that it replaces.
     - 23.9 mW total, no logic saving
     - 23.88 mW of macro power and 0.41 mW of logic power (power_02)
   * - 2, gating efficiency
     - About 90% of the flop power of the sequencer, network,
       reconstruction and core-register flops that hold their value
       (2.2 of 2.5 mW), and half of the 3.2 mW behind the gates that open
       in 91.4% of cycles, if their enables follow the data as closely as
       the changes show, less the new gates.
     - 2.5 to 3.5 mW logic; 1.58 mW for the three groups gated
     - 1.41 mW (power_03)
   * - 3, clock tree
     - Gates placed near their flops and fewer buffers at the same slew
       and skew limits, about a tenth of the tree's 3.56 mW. The gates of
       lever 2 also take tree buffers behind them out of most cycles.
     - 0.3 to 0.5 mW logic
     - 0.34 mW (power_05), not kept: it raised the global route's
       overflow about eightfold
   * - 4, Vt and size recovery
     - The SLVT cells leak 0.094 mW, about eight times as much as the same
       cells in LVT, and a third of them could swap at the slack that the
       layout leaves.
     - 0.03 mW leakage, and the SLVT share held under 13.4%
     - 0.050 mW of leakage and 0.29 mW of logic power, SLVT share 5.81%
       (power_04)

Lever 1 alone brings the total to about 50.5 mW, under the target of
56.0 mW, but does not touch the logic power, whose target of 14.91 mW
(90% of release 1.1's) levers 2 to 4 have to meet with 1.66 mW.

Of lever 2's estimate, only the three largest causes were gated: the
sequencer's ring and copies, the network's look-ahead, stage and
coefficient registers, and the inverse lanes' zero skip. The dequantizer's
two gates and the network's operand gates still open in 91.4% of cycles
(0.66 mW of flop power), and about 160 configuration flops that change
only at a pass start stay ungated, because their only exact enable is a
deep, timing-critical signal. The measured saving fell short of the
estimate because the flops that toggle with data keep their data power and
the new enable logic costs more than was allowed for it.

Release 1.2
-----------

The release's layout (run ``signoff_09``) draws 48.34 mW at the workload:
33.98 mW of macro power and 14.36 mW of logic power, against the targets of
56.0 and 14.91 mW.

.. list-table::
   :header-rows: 1

   * - group (mW)
     - release 1.1 (power_01)
     - release 1.2 (signoff_09)
   * - ``power_mw``
     - 74.44
     - 48.34
   * - internal, switching, leakage
     - 38.76, 6.23, 1.446
     - 13.04, 5.90, 1.404
   * - clock, sequential, combinational
     - 3.56, 6.71, 6.31
     - 2.83, 5.23, 6.30
   * - macro
     - 57.87
     - 33.98
   * - logic
     - 16.57
     - 14.36

The release keeps the memory clock gates, the register gates and the Vt
recovery, and leaves the tighter clock tree out. The run records
``power_02`` to ``power_05`` give the breakdown by unit and by gate after
each lever.

Memory accesses
---------------

Since release 1.2 each macro sees a clock edge only in a cycle with ``ce``
asserted, so its power in the kit's model follows the accesses that the
passes make. You can count them with ``make memory-access``. It runs the
bench's ``+test=workload`` with a monitor bound into ``u_network`` and
``u_recon``, which matches every cycle with ``ce`` asserted to the read or
write request of the cycle before. It also counts repeated reads (a word
read again before it is next written) and words read that no operand
takes. On release 1.2 (commit ``af82304``) the run takes 12,199 core cycles
and gives exactly the ``ce`` shares of ``power_01`` to ``power_05``.

The workload is 12 new 16 x 16 units without a split. Five are intra, and
three of these have the implicit flag and use DST-VII both ways. The other
nine use DCT-II. Their QP is 22 to 41.

.. list-table:: Accesses at the workload (``make memory-access``, 9 lanes)
   :header-rows: 1

   * - memory
     - reads (by)
     - writes (by)
     - ``ce``
     - repeated reads
     - kit's model (mW)
   * - ``u_fwd_bank0`` to ``3``, each
     - 1,392 (column pass)
     - 192 (row results)
     - 13.0%
     - 1,200
     - 0.370
   * - ``u_inv_bank0``
     - 1,056 (first pass)
     - 384 (levels)
     - 11.8%
     - 672
     - 0.337
   * - ``u_inv_bank1``
     - 1,008 (first pass)
     - 384 (levels)
     - 11.4%
     - 624
     - 0.326
   * - ``u_inv_bank2``
     - 4,176 (second pass)
     - 576 (first-pass results)
     - 39.0%
     - 3,600
     - 1.111
   * - ``u_inv_bank3``
     - 1,392 (second pass)
     - 192 (first-pass results)
     - 13.0%
     - 1,200
     - 0.370
   * - ``u_resid_mem``
     - 2,064 (row pass)
     - 768 (residual beats)
     - 23.2%
     - 1,296
     - 0.662
   * - ``u_pred_mem``
     - 768 (reconstruction)
     - 768 (prediction beats)
     - 12.6%
     - 0
     - 0.359

The model's column charges 2.69 pJ for each access, the rise and fall of
1.345 pJ each on the clock pin in the kit's Liberty view, at 943 ps. It
gives 4.65 mW for the ten macros, against 4.66 mW of internal power in
each of ``power_02`` to ``power_05``. The rest is the charge of the other
pins.

Y is inverse banks 2 and 3, and a region 16 wide splits there at column 12
(Buffers and word layouts), so bank 2 holds 48 of a unit's 64 words of Y
and is read in 12 of the 16 operand cycles of every second-pass group. A
16 x 16 unit at 9 lanes makes 464 second-pass reads and 64 first-pass
writes in Y every 928 cycles. Bank 2 takes 396 of them and bank 3 takes
132. A and B take the same 528 accesses for each unit, but each buffer
serves every other unit, so a forward bank takes 264 in 1,856 cycles. Bank
2 is thus accessed three times as often as bank 3 or a forward bank, in
42.7% of the cycles of a steady stream and in 39.0% of the whole run.

No access is made for nothing. The row and first passes read exactly one
word for each slot and window of four operands (2,064 each), and every
word that they read is taken by an operand. The column and second passes
read one word in each operand cycle (5,568 each), and that word serves at
least the group's last line. The repeats come from the strided passes,
which read each word of a block once for every group that works on the
block. Of a unit's 464 second-pass reads, 400 go to a word that the pass
has already read.

.. list-table:: Savings in the kit's model at the workload
   :header-rows: 1

   * - change
     - accesses saved
     - saving (mW)
     - cost
   * - split Y at column 8 for a region 16 wide
     - none (3,168 in each bank)
     - 0
     - the second pass waits two cycles at every turn
   * - read each word of Y once a second pass
     - 4,800
     - 1.12
     - a store for one block's words, about 2,048 flops for a region 32
       wide, and its selection in the bank read path
   * - the same for A and B in the column pass
     - 4,800
     - 1.12
     - as above
   * - every repeated read of the ten macros
     - 12,192
     - 2.85
     - as above, and for X and the residual memory

The split at column 12 stays. It moves accesses from one bank to the other
and adds none, and both banks are charged the same energy for each access,
so an even split saves nothing and costs latency. Removing the repeated
reads would save at most 1.12 mW for each strided pass in a model that is
an estimate, and would add logic power, which is 0.55 mW under its target
in release 1.2. The RTL is left as it is. Note that the figures hold for
the workload's 16 x 16 units. A region of another width splits Y evenly.
