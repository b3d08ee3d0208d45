Run row_02: four slices of release 2.3 abutted in a row, timed flat
====================================================================

Release 2.3 lays out both parts again, so the margins between slices and
the skew budgets of run ``row_01``, which came from release 2.1's views,
no longer describe the hand-off views. This run repeated the commands of
run ``row_01`` unchanged on the new views in ``build/views/`` and
``build/views_compact/``, with OpenSTA 3.1.0 on one thread a session and
six sessions at a time. No layout, netlist or view was built for it. The
mission's lead budget and the compact part's lead budget fell, and
``signoff/checks/row.mk`` carries the new budgets.

.. list-table::
   :header-rows: 1

   * - part
     - final DEF, sha256
     - hand-off netlist and parasitics, sha256
   * - mission's
     - ``0508cd3686e6b93d7e34c7239f29e596d748d0e16e580c676c9dfb1c811d0a51``
     - ``tqr.v`` ``6b9bf700...``, ``tqr.spef`` ``473dfc1d...``
   * - compact
     - ``3129598fc0addf11102ef902fadde80c872107f5ec40d175c479aba2153e072c``
     - ``tqr.v`` ``8f9b7756...``, ``tqr.spef`` ``d268b05c...``

The views are those that runs ``signoff_19`` to ``signoff_21`` held the
committed views to. Commands::

   make row-sweep
   make row-timing
   make row-timing-bad

``row-sweep`` ran first, and the budgets in ``signoff/checks/row.mk`` were
set from its table before ``row-timing`` and ``row-timing-bad`` ran.

Both row generators reported all 771 joined pins at the same height on the
same layer, and every session read all 771 nets between slices with both
halves' wire. On ``s0_s1_data_0`` of the mission's row the session reports
1.064 fF of wire, the receiving pin's 0.38 to 0.52 fF and a driver Pi model
of 0.21 + 1.37 fF at SS (release 2.2: 1.162 fF, 0.24 + 1.44 fF).

Margins between slices at zero skew
-----------------------------------

.. list-table::
   :header-rows: 1

   * - part
     - period
     - setup, SS
     - hold, FF
     - hold, TT
     - hold, SS
     - setup, FF and TT
   * - mission's
     - 943 ps
     - +532.7 ps
     - +69.3 ps
     - +97.5 ps
     - +147.7 ps
     - +722.2, +656.6 ps
   * - mission's
     - 833 ps
     - +422.7 ps
     - +69.3 ps
     - +97.5 ps
     - +147.7 ps
     - +612.2, +546.6 ps
   * - compact
     - 943 ps
     - +543.8 ps
     - +72.9 ps
     - +101.9 ps
     - +154.6 ps
     - +730.0, +667.5 ps
   * - mission's, shift
     - 10 ns
     - +9,589.7 ps
     - +69.3 ps
     - +97.5 ps
     - +147.7 ps
     - +9,779.2, +9,713.6 ps
   * - compact, shift
     - 10 ns
     - +9,600.8 ps
     - +72.9 ps
     - +101.9 ps
     - +154.6 ps
     - +9,787.0, +9,724.5 ps

The worst hold bit at FF is bit 40 in the mission's part, from
``u_passthru.out_data[40]`` of one slice to ``u_passthru.first_data[40]``
of the next, and bit 44 in the compact part. The worst setup bit at SS is
bit 36 in the mission's part and bit 116 in the compact part.

Largest skew and budget
-----------------------

.. list-table::
   :header-rows: 1

   * - part
     - east lags, largest passing
     - east leads, largest passing
     - budget, east lags
     - budget, east leads
   * - mission's
     - 69 ps (hold at FF, both periods and modes)
     - 422 ps (setup at SS, 833 ps), 532 ps at 943 ps
     - 45 ps
     - 400 ps
   * - compact
     - 72 ps (hold at FF)
     - 543 ps (setup at SS)
     - 50 ps
     - 520 ps

Each budget is the least largest passing skew over the part's sessions,
less 20 ps, rounded down to 5 ps: 69 less 20 is 49, so the mission's lag
budget falls from 50 to 45 ps, and 422 less 20 is 402, so its lead budget
falls from 430 to 400 ps. The compact part keeps 50 ps of lag, and its lead
budget falls from 540 to 520 ps. Each sweep line such as::

   mission_943_FF_func: row_timing: probe skew +70 ps: between slices setup +792.2 ps, hold -0.7 ps
   mission_943_FF_func: row_timing: probe skew +69 ps: between slices setup +791.2 ps, hold +0.3 ps

confirms that the slack between slices moves with the skew ps for ps.
``make row-timing`` then passed every session at 0 ps, at +45 ps and
-400 ps (mission's) and at +50 ps and -520 ps (compact). At the budgets the
least slack between slices is +24.3 ps of hold at FF and +22.7 ps of setup
at SS at 833 ps in the mission's part, and +22.9 ps and +23.8 ps in the
compact part.

The worst setup path
--------------------

.. list-table:: Mission's part at 943 ps, worst paths between slices
   :header-rows: 1

   * - stage
     - hold, FF
     - hold, FF, plain
     - setup, SS
     - setup, SS, plain
   * - bit
     - 40
     - 138
     - 36
     - 36
   * - launch clock at the register, incl. the pin's BUFx4
     - 117.8 ps
     - 123.9 ps
     - 220.2 ps
     - 209.7 ps
   * - clock to ``QN``
     - 31.5 ps
     - 33.1 ps
     - 61.2 ps
     - 58.3 ps
   * - ``QN`` to the output buffer of the launching slice
     - 16.0 ps
     - 16.3 ps
     - 159.1 ps
     - 151.5 ps
   * - joined wire, input buffer and hold buffers to ``D``
     - 43.8 ps
     - 41.7 ps
     - 88.1 ps
     - 83.9 ps
   * - capture clock at the register
     - 124.7 ps
     - 114.1 ps
     - 168.7 ps
     - 177.5 ps
   * - uncertainty
     - 8.0 ps
     - 0
     - 28.0 ps
     - 0
   * - library hold or setup
     - 7.1 ps
     - 6.8 ps
     - 22.3 ps
     - 22.3 ps
   * - slack
     - +69.3 ps
     - +94.2 ps
     - +532.7 ps
     - +594.8 ps

The plain columns time the same paths with derates of 1.0 and no
uncertainty, and the plain worst hold bit differs from the derated one.
The setup path lost 30.4 ps against release 2.2, most of it in one stage.
The launching register of bit 36 drives its output buffer through an
INVx1, ``rebuffer1491``, that the flow's repair step inserted on a net of
19.4 fF, which also feeds a second inverter (fanout, load in fF, slew,
delay, time)::

     1    0.62   22.96   61.20  281.43 v s0/u_passthru.out_data[36]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     2   19.40  243.66  107.00  388.46 ^ s0/rebuffer1491/Y (INVx1_ASAP7_75t_L)
     1    2.45   27.01   50.92  440.48 ^ s0/output965/Y (BUFx2_ASAP7_75t_L)

From ``QN`` to the output buffer the path now takes 159.1 ps, where bit
150 of release 2.2 took 121.1 ps, and its launch clock arrives 10.0 ps
earlier than then. The slice's own
port timing shows the same stage: ``pt_out_data[36]`` is the mission's
tightest port at 833 ps (run ``integration_03``).

Whole row
---------

.. list-table::
   :header-rows: 1

   * - part
     - setup, SS
     - hold, FF
     - hold, TT
     - slice's sign-off run
   * - mission's, 943 ps
     - +126.4 ps
     - +9.2 ps
     - +15.6 ps
     - +131.0 ps, +8.6 ps (``signoff_21``)
   * - mission's, 833 ps
     - +16.4 ps
     - +9.2 ps
     - +15.6 ps
     - +21.0 ps, +8.6 ps (``signoff_20``)
   * - compact, 943 ps
     - +20.3 ps
     - +9.3 ps
     - +16.3 ps
     - +25.6 ps, +9.1 ps (``signoff_19``)
   * - either part, shift
     - +785.5 ps or more
     - +9.2 ps or more
     - +15.6 ps or more
     -

The row reads the parasitics that the flow extracted, while sign-off
extracts its own, and the row's setup lies 4.6 to 5.3 ps below sign-off's.
At the lead budget the row's worst setup is a path between slices in four
sessions, the least of them +146.6 ps (mission's part at 833 ps, TT).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (``row_01``)
     - release 2.3 (``row_02``)
   * - setup between slices at SS, mission's at 943 and 833 ps
     - +563.1 ps, +453.1 ps
     - +532.7 ps, +422.7 ps
   * - setup between slices at SS, compact
     - +563.0 ps
     - +543.8 ps
   * - hold between slices at FF, TT and SS, mission's
     - +70.8, +99.8, +152.1 ps
     - +69.3, +97.5, +147.7 ps
   * - hold between slices at FF, TT and SS, compact
     - +70.2, +96.0, +143.4 ps
     - +72.9, +101.9, +154.6 ps
   * - worst hold bit, mission's and compact
     - 161, 161
     - 40, 44
   * - hold between slices without OCV and uncertainty, mission's
     - +95.9 ps
     - +94.2 ps
   * - largest passing lag, mission's and compact
     - 70 ps, 70 ps
     - 69 ps, 72 ps
   * - largest passing lead, mission's at 833 ps and compact
     - 453 ps, 563 ps
     - 422 ps, 543 ps
   * - budget, mission's (lag, lead)
     - 50 ps, 430 ps
     - 45 ps, 400 ps
   * - budget, compact (lag, lead)
     - 50 ps, 540 ps
     - 50 ps, 520 ps
   * - least slack at the budgets, mission's (hold FF, setup SS 833 ps)
     - +20.8 ps, +23.1 ps
     - +24.3 ps, +22.7 ps
   * - least slack at the budgets, compact (hold FF, setup SS)
     - +20.2 ps, +23.0 ps
     - +22.9 ps, +23.8 ps
   * - whole row setup at SS, mission's at 833 ps and compact
     - +17.9 ps, +22.3 ps
     - +16.4 ps, +20.3 ps

Run time and memory
-------------------

The three makes ran while the sign-off runs of release 2.3 and
``make ir-phases`` used the rest of the machine, so their times are longer
than on a quiet machine. ``make row-sweep`` took 21 min 27 s for its 15
sessions (380 to 443 s each), ``make row-timing`` 18 min 5 s (335 to 387 s
each) and ``make row-timing-bad`` 8 min 36 s. Reading the constraints took
198 to 280 s of each session. Every session peaked at 2,900 to 2,987 MB.

Planted faults
--------------

``make row-timing-bad`` gave each expected miss. The skew fault follows the
mission's lag budget, so it now lags by 85 ps:

.. list-table::
   :header-rows: 1

   * - target
     - miss
   * - ``row-timing-bad-skew``
     - ``negative slack at skew +85 ps (setup +311.4 ps, hold -15.7 ps)``
   * - ``row-timing-bad-swap``
     - ``s1 pt_out_data[5] to s2 pt_in_data[6]: not at the same height on
       the same layer (M6 y 128.576 to 128.608 against M4 y 128.640 to
       128.664)``
   * - ``row-timing-bad-parasitics``
     - ``3157 drivers that miss a load``, and ``771 nets between slices not
       annotated with both halves' parasitics`` (``s0_s1_data_0`` carries
       0.13 to 0.26 fF of its 1.06 fF)

What was not checked
--------------------

* DRC and LVS across an abutment, and the wire between the pins at a pitch
  above the part's width, as in run ``row_01``.
* The integrator's clock tree, crosstalk and slices at different corners,
  as in run ``row_01``.
* The memories, whose typical-only model makes every path through them an
  estimate. No path between slices passes a memory.
* A session of the mission's slice alone, which run ``row_01`` used to tie
  the row's setup to the slice's own, was not repeated.
* Why the repair step put an INVx1 on the 19.4 fF net of
  ``pt_out_data[36]`` was not traced.
