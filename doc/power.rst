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
