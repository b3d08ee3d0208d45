Run qp_02: scale entries changed by one
=======================================

Release 2.1 ended the ``splits`` case with a random 4 x 4 unit at each of
the 80 QPs, drawn so that an entry holding its neighbouring QP's value
changes a level. An entry changed by one (scale + 1 or - 1) is much harder
to see, and this run measured how often the bench caught it, added units
drawn for it, and measured again.

Cause
-----

A quantizer entry changed by one moves a level only where the coefficient's
magnitude times the scale lies within that magnitude of a multiple of 2^S,
and a dequantizer entry moves a dequantized value only where the level
times the scale lies within the level of a rounding boundary. The changed
value must then reach ``rec_`` through the inverse transform's rounding.
Random content meets these conditions at some QPs only. The new model test
on the release 2.1 cases::

   QUANT_SCALE +1: shows at 42 of 80 QPs, misses [10, 12, 14, 15, 18, ...]
   QUANT_SCALE -1: shows at 54 of 80 QPs, misses [1, 15, 18, 19, 24, ...]
   DEQUANT_SCALE +1: shows at 35 of 80 QPs, misses [0, 4, 5, 10, 14, ...]
   DEQUANT_SCALE -1: shows at 30 of 80 QPs, misses [0, 3, 14, 15, 16, ...]
   4 failed, 3 passed in 2.22s

Fix
---

``model/gen_cases.py`` replays every legal unit of ``splits`` with each
entry changed by one and adds units at the 66 QPs where a fault still
passed. Each unit places up to four coefficients (DC and the three moved by
the ±32 kernel row at half the size) at the decision points that the
model's ``quantize`` and ``dequantize`` give for the missing faults, and
then fills the rest of the residual range at the lowest odd frequencies
until the whole model shows every fault. At QPs 74, 76, 77 and 78 each
table needs a unit of its own. Only the ``splits`` files changed (``git
diff --stat``: the count line of each file, and lines appended).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - ``splits`` case
     - before
     - after
   * - units
     - 176
     - 246 (61 of 4 x 4, 7 of 8 x 4, 2 of 8 x 8 added)
   * - sample, ``coef_``, ``rec_`` beats
     - 610, 3,620, 3,730
     - 776, 3,952, 3,896
   * - simulated time of the run, core cycles at 943 ps
     - 69,435,683 ps, 73,633
     - 71,823,359 ps, 76,165
   * - generator's forward-cycle estimate
     - 61,360
     - 62,928
   * - wall time of one ``splits`` run
     - 0.80 s
     - 0.88 s
   * - ``make cases``
     - not timed
     - 9.0 s
   * - ``make model``
     - 174 passed, 3.9 s
     - 178 passed, 20.0 s

The dequantizer's entry at QPs 16, 32, 40 and 48 is 65535, the largest
value of its 16 bits, so +1 can't be stored in the RTL. The model test
holds exactly these four as its allowed misses, and the sweep reports them
as ``not storable`` without running them. No other fault was found that
no unit can show.

Results
-------

``make qp-scale-sweep`` changes every entry by one each way in an RTL copy
and runs the ``splits`` case, 8 runs at a time. On the release 2.1 cases
(``QP_SCALE_CASES_ROOT`` holding the files of ``HEAD``) it failed::

   qp-scale-sweep: 154 caught
   qp-scale-sweep: 162 passed
   qp-scale-sweep: 0 no verdict
   qp-scale-sweep: 4 not storable
   qp-scale-sweep: FAIL

and on the new cases it passed::

   qp-scale-sweep: 316 caught
   qp-scale-sweep: 0 passed
   qp-scale-sweep: 0 no verdict
   qp-scale-sweep: 4 not storable
   qp-scale-sweep: PASS

.. list-table:: QPs at which the fault changes the outputs
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - cases
     - quantizer + 1
     - quantizer - 1
     - dequantizer + 1
     - dequantizer - 1
   * - before, model, every case
     - 42
     - 54
     - 35 of 76
     - 30
   * - before, simulator, ``splits``
     - 39
     - 51
     - 35 of 76
     - 29
   * - after, model, every case
     - 80
     - 80
     - 76 of 76
     - 80
   * - after, simulator, ``splits``
     - 80
     - 80
     - 76 of 76
     - 80

The simulator's counts before equal the model's for the ``splits`` case
alone. Each sweep took 128 to 130 s on the shared machine.

``make qp-scale-bad`` keeps its two neighbour-entry runs and adds QP 15
(quantizer + 1, dequantizer - 1), QP 51 (quantizer - 1, dequantizer + 1)
and QP 74 (quantizer + 1, dequantizer - 1), all of which passed the bench
before. It passes in 8.4 s, and on the release 2.1 cases it fails at its
third run::

   qp-scale: quant QP 15 4467 to 4468: passed
   qp_scale/bad-quant-15-plus: expected a miss with 'BENCH FAIL run splits', got exit 0

``signoff lock`` passed, and ``signoff run signoff/tqr.toml --only
lock,design,bench`` passed with the new cases (bench 16 of 16 items, 57 s).

Not run
-------

The sign-off's coverage and mutant checks were not run on the new cases,
nor the bench on netlists. The sweep covers one case (``splits``) and one
entry at a time. The entries of QP 80 to 127, which no legal unit reads,
were not changed.
