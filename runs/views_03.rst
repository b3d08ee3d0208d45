Hand-off views of release 1.2
=============================

``make views`` wrote the views of release 1.2 into ``build/views/`` from the
final database of the layout that run ``signoff_09`` judged, each timing
model in a session of its own with only its corner's libraries, and
``flow/view_figures.py`` read them back and ended with ``view_figures: PASS
the views agree with each other and with the planned edges``. ``make
release-views`` copied them into ``views/``, and sign-off held the copies
equal to the rebuilt files (``rebuilt``, 5 of 5, in ``signoff_09``).

Against the views of release 1.1 (``views/1.1/`` at commit ``99c4f0f``):

* ``make views-match`` ran ``flow/compare_views.py`` on the abstract and the
  pin order::

     compare_views: outline 145.726 BY 145.726, 1000 pins against 1000
     compare_views: pin order of 999 rows against 999
     compare_views: PASS outline, pins and pin order equal the reference

  Beyond that comparison, ``tqr.lef`` and ``tqr_pin_order.csv`` differ from
  release 1.1's only in their header line, which names the database they
  were written from (``diff``: 4 lines each), so the obstructions are
  unchanged too.
* ``tqr.sdc`` differs in the registers that the port budgets take as their
  clock reference, since the layout is new.
* The timing models differ in the clock pins' figures below, and every arc
  keeps within its port budget at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (``figures.txt``)
     - release 1.2
     - release 1.1 (``views_02``)
   * - ``core_clk`` pin capacitance, SS and FF
     - 10.251, 10.498 fF
     - 9.088 fF at SS
   * - ``core_clk`` mean arrival at SS
     - 185.6 ps
     - 191.1 ps
   * - ``cfg_clk`` mean arrival at SS
     - 62.4 ps
     - 57.0 ps
   * - longest clock-to-output, SS and FF
     - 519.4 ps, 300.3 ps
     - 500.2 ps, 285.7 ps

The ``core_clk`` pin loads 1.2 fF more than in release 1.1; this record did
not trace which part of the new tree adds it. The longest clock-to-output
rose by 19 ps at SS, and the model's setup and hold slack of every
interface's worst bit stays positive at both corners.
