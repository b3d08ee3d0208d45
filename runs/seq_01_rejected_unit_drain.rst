Run seq_01: a rejected new unit drained after its ring place was freed
======================================================================

A rejected new unit still has its W*H/8 sample beats taken and discarded.
Reconstruction took such a unit as soon as its ``coef_`` error beat had
left, so its ``rec_`` error beat left and the unit retired (``entry_valid``
cleared, ``count`` decremented) while the sample queue could still be
draining most of its beats. ``ring_free`` counts only the entries between
``head`` and ``tail``, so ``desc_ready`` let eight more descriptors in, and
the tail ran eight or more places ahead of ``sample_pointer``. The
three-bit index then aliased: a new descriptor was written into the entry
under drain, and the sample queue served that entry again after the pointer
wrapped.

Cases
-----

Three groups were added to the illegal case (commit ``3823f72``), which the
bench's ``test=illegal`` run sends with descriptors back to back and a
sample beat offered in every cycle:

* a legal new 8 x 8 unit, seven rejected reuses of it that fill the ring, a
  new 32 x 32 unit with QP 90 (rejected), eight reuses of the 8 x 8 unit with
  half splits and QPs 10 to 45, and a new 4 x 4 unit;
* ten rejected new units in a row (16 x 16 and 16 x 8, split kind 3), then a
  legal new 8 x 8 unit with QP 20;
* two descriptors of each rejection code in a row between legal units, with
  large rejected new units so that their beats still drain.

In the first group the seven rejected reuses make the 32 x 32 descriptor
wait until the 8 x 8 unit leaves. Without them the 8 x 8 unit leaves after
the last drained beat and the run passes, because no entry then retires
while it drains. Variants of the case with one group each (not kept) ran
from an idle slice and after the earlier content of the case.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - RTL before (``3823f72``)
     - RTL after (``13959c7``)
   * - group 1 alone
     - ``cycle 3118: smp_ready is high while no accepted unit lacks sample beats``
     - pass
   * - group 2 alone
     - ``cycle 2777: coef beat 0 of unit 31 (tag 31, 8x8 new)``, data wrong
     - pass
   * - group 3 alone
     - ``cycle 3678: coef beat 0 of unit 35 (tag 40, 8x16 new)``, data wrong
     - pass
   * - whole illegal case
     - no progress for 40,000 cycles, 312 beats owed
     - ``BENCH PASS``, 79 units
   * - the other 11 runs of the bench
     - pass
     - pass, with every figure unchanged (928, 83, 1,681, 13,178, 13,091)

Fix
---

Reconstruction now takes a rejected new unit only once its ``coef_`` error
beat has left and its last beat has been drained (``entry_sampled`` is set
for a drained unit as for a written one). Units retire in order, so no
entry leaves the ring before the sample queue has passed it. Two
assertions in ``tqr_seq`` check that no unit retires while
``sample_pointer`` is on its entry and that the pointer never falls behind
``head``. Built into the RTL before the fix, the first of them stopped the
illegal run at 113 ns, at the first rejected new unit of the case, which had
given no wrong beat.

The rejected unit's ``coef_`` error beat leaves as before, and its ``rec_``
error beat after its last beat is taken. Legal units behave as before in
every cycle. The change needed a new layout of both parts, which runs
``signoff_19`` to ``signoff_21`` signed off.

Not run: the long random traffic in which a later legal reuse of a 4 x 4
unit came out wrong before the fix was not built as a case of its own. The mix case,
which the bench sends with random stalls, holds no rejected unit.
