Run row_01: four slices abutted in a row, timed flat
=====================================================

The encoder places four slices side by side, and motion search's 257-bit
reference bus runs from the west slice's ``pt_in_*`` pins through every
slice to the east slice's ``pt_out_*`` pins. Inside a slice the bus crosses
two register stages. Until this run nothing had timed the path from one
slice's last pass-through register over its ``pt_out_`` pin into the next
slice's ``pt_in_`` pin and first register. This run timed four abutted
copies of each part flat, from each part's own final netlist and parasitics
in ``build/views/`` and ``build/views_compact/``, with OpenSTA 3.1.0 on one
thread a session. No layout, netlist or view was built for it.

The row
-------

``signoff/checks/row_netlist.py`` reads the port list from the part's
netlist and writes a module ``tqr_row`` with four instances ``s0`` to
``s3``. Bit k of ``pt_out_*`` of slice i drives bit k of ``pt_in_*`` of
slice i+1 on a net named after the abutment (``s0_s1_data_161``). The row's
``pt_in_*`` go to ``s0``, its ``pt_out_*`` come from ``s3``, and every other
port of every slice is a row port of its own (``s1_core_clk``). Before it
writes anything the script reads the part's LEF and fails unless both pins
of each of the 771 joined pairs reach their edge of the outline on the same
layer and at the same height.

OpenSTA can't join two parasitic files at a hierarchical pin. Read with
``read_spef -path sN``, each slice's net at a pass-through port is hung on
the row's net, but its port node is that slice's own hierarchical pin. The
west half ends at ``s0/pt_out_data[5]`` and the east half starts at
``s1/pt_in_data[5]``, with no resistor between them, so the driver's network
ends at the abutment and never reaches the receiving pin. Two sessions on
bit 5 at SS showed it:

.. list-table::
   :header-rows: 1

   * - parasitics
     - wire on ``s0_s1_data_5``
     - driver's Pi model (C2, Rpi, C1)
     - Ceff
     - ``s0/output879`` rise delay
     - drivers missing a load
   * - each slice's SPEF with ``-path``
     - 1.16 to 1.29 fF
     - 0.20 fF, 0.14 kOhm, 1.49 fF
     - 1.66 fF
     - 23.05 ps
     - 3,157
   * - merged SPEF of the row
     - 2.88 fF
     - 0.44 fF, 0.26 kOhm, 2.96 fF
     - 3.29 fF
     - 27.69 ps
     - 0

These two sessions read the SS libraries and no constraints. The ``-path``
case gives exactly the delay of the slice alone driving its unloaded port.
It also cuts every other net at a slice port: the 3,157 drivers are 1,229
row input ports, whose wire inside the slice is not reached, and 1,928
output buffers of the slices, whose network ends at their own pin. The generator therefore also
writes one SPEF of the whole row. Each slice's nets and instances keep their
own name map entries under ``sN/``, each row port's net is named after the
row port, and the two halves of a joined net become one ``*D_NET`` whose two
port nodes are one node, as the abutting pins are. On these port nets the
coupling capacitors are grounded on the net's own node by the generator,
because the timer grounds coupling anyway but drops the share at a cell pin
whose net inside the slice is not the row's net (up to 1.4% of the wire on 12
of the 771 nets before this was done). The session fails on any warning while
reading it, on any driver that misses a load, on any driven net without
parasitics, and on any joined net whose wire differs by more than 1% from
the sum of its halves in the slices' SPEF. With the merged file all 771
joined nets carry both halves, and ``report_net`` and ``report_dcalc`` of
``s0_s1_data_0`` show 1.162 fF of wire, the receiving pin's 0.38 to
0.52 fF, a driver Pi model of 0.24 + 1.44 fF and a wire arc of 0.38 to
0.44 ps into ``s1`` at SS (``build/row/sweep/*.joined_net.txt``). The wire
arc of each worst bit is 0.6 to 0.8 ps in the path reports.

Constraints and skew
--------------------

``signoff/checks/row_func.sdc`` and ``row_shift.sdc``, with
``row_common.tcl``, restate the slice's constraints once for each slice:
its own ``core_clk`` and ``cfg_clk`` on its own ports, every input driven by
the BUFx4, 10 fF on every output, 5% derates early and late on cells and
nets of the whole clock and data path and 10% on the memories, 28 ps setup
and 8 ps hold uncertainty, the 833 ps crossing and reset bounds and the hold
false paths between each slice's own two clocks, ``scan_en`` held at 0 in
func, and each slice's port budgets counted from its own registers' mean
clock arrival through ``at_mean_arrival``. The row's ``pt_in_*`` and
``pt_out_*`` take the part's pass-through budget (470 ps, 4 ns in shift,
minimum 0) against ``s0``'s and ``s3``'s core clocks. The 20 ps of extra
scan input hold that the slice's constraints add in the flow's own runs is
left out, as at sign-off. All core clocks have
the same period and are timed against each other. Each slice's tree starts
at its own pin, so no path between slices has a common clock path.

Skew is a source latency of i times the skew on both clocks of slice i, so
a positive skew makes the east neighbour's clock lag the west one's, and a
negative skew makes it lead. Source latency takes no derate, so every slack
between slices moves with the skew ps for ps, which the sweep confirmed at
each limit (for example +70 ps passed hold at FF with +0.8 ps and +71 ps
failed with -0.2 ps).

Commands::

   make row-sweep     # 15 sessions at zero skew, each searching the limit each way
   make row-timing    # 15 sessions at 0 ps and at the part's budget each way
   make row-timing-bad

Both targets run six sessions at a time. ``row-sweep`` writes
``build/row/sweep/summary.tsv``.

Margins between slices at zero skew
-----------------------------------

Figures are the worst path through any of the 771 joined nets.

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
     - +563.1 ps
     - +70.8 ps
     - +99.8 ps
     - +152.1 ps
     - +730.9, +672.9 ps
   * - mission's
     - 833 ps
     - +453.1 ps
     - +70.8 ps
     - +99.8 ps
     - +152.1 ps
     - +620.9, +562.9 ps
   * - compact
     - 943 ps
     - +563.0 ps
     - +70.2 ps
     - +96.0 ps
     - +143.4 ps
     - +726.9, +671.8 ps
   * - mission's, shift
     - 10 ns
     - +9,620.1 ps
     - +70.8 ps
     - +99.8 ps
     - +152.1 ps
     - +9,787.9, +9,729.9 ps
   * - compact, shift
     - 10 ns
     - +9,620.0 ps
     - +70.2 ps
     - +96.0 ps
     - +143.4 ps
     - +9,783.9, +9,728.8 ps

Hold between slices does not depend on the period or mode, since the same
registers and wires are timed. The worst hold bit is bit 161 in both parts,
from ``u_passthru.out_data[161]`` of one slice to
``u_passthru.first_data[161]`` of the next. The worst setup bit of the
mission's part is bit 150.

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
     - 70 ps (hold at FF, both periods and modes)
     - 453 ps (setup at SS, 833 ps), 563 ps at 943 ps
     - 50 ps
     - 430 ps
   * - compact
     - 70 ps (hold at FF)
     - 563 ps (setup at SS)
     - 50 ps
     - 540 ps

Each budget is the least largest passing skew over the part's ten sessions
less a margin of 20 ps, rounded down to 5 ps. The margin covers the
integrator's clock tree, which this run does not model, and the slices'
tree offsets between layouts. ``signoff/checks/row.mk`` sets the four
budgets, and ``make row-timing`` passed every session at 0 ps, at +50 ps
and at -430 ps (mission's) or -540 ps (compact). At the budgets the least
slack between slices is +20.2 ps of hold at FF (compact, +50 ps) and
+23.0 ps of setup at SS (compact, -540 ps).

The path against the review's estimate
--------------------------------------

The review took the Liberty views' arcs: the least clock-to-output of
``pt_out_`` at FF less the largest hold of ``pt_in_``, 88.6 ps before
uncertainty and OCV and about 60 ps after, and at SS about 582 ps of setup
after the uncertainty. The flat run times each bit's two registers, with
OCV on every stage. Each session of ``make row-sweep`` ends by timing the
paths between slices again with derates of 1.0 and no uncertainty, which
finds the same worst bits.

.. list-table::
   :header-rows: 1

   * - mission's part, 943 ps
     - hold, FF
     - hold, FF, plain
     - setup, SS
     - setup, SS, plain
   * - bit
     - 161
     - 161
     - 150
     - 150
   * - launch clock at the register, incl. the pin's BUFx4
     - 122.9 ps
     - 129.3 ps
     - 230.2 ps
     - 219.2 ps
   * - clock to ``QN``
     - 31.4 ps
     - 33.1 ps
     - 61.5 ps
     - 58.5 ps
   * - ``QN`` to the output buffer of the launching slice
     - 17.0 ps
     - 17.9 ps
     - 121.1 ps
     - 115.3 ps
   * - joined wire, input buffer and hold buffers to ``D``
     - 39.6 ps
     - 41.7 ps
     - 87.5 ps
     - 83.3 ps
   * - capture clock at the register
     - 125.5 ps
     - 119.5 ps
     - 170.3 ps
     - 179.3 ps
   * - uncertainty
     - 8.0 ps
     - 0
     - 28.0 ps
     - 0
   * - library hold or setup
     - 6.7 ps
     - 6.7 ps
     - 22.0 ps
     - 22.0 ps
   * - slack
     - +70.8 ps
     - +95.9 ps
     - +563.1 ps
     - +623.9 ps

Before OCV the run has 7.3 ps more hold than the review (95.9 against
88.6 ps) and, after the 28 ps of uncertainty, 13.9 ps more setup (595.9
against 582 ps). The review subtracted table values of two Liberty views,
which count from an ideal edge at the clock pin and at the views' own
output load, while the run drives each clock pin through the BUFx4 and each
``pt_out_`` buffer into the real joined net (2.9 fF of wire and the
receiver's input buffer). OCV costs more than the review allowed because
it falls on every stage of two separate trees. On the hold path it takes
17.1 ps (6.5 ps from the launch tree, 6.0 ps from the capture tree and
4.6 ps from the data path), so the slack after uncertainty and OCV is
70.8 ps where the review expected about 60 ps. On the setup path it takes
32.8 ps, 11.0 ps of it on the launch tree and 9.0 ps on the capture tree,
so the slack is 563.1 ps. The setup path is long because the launching
register sits on a late branch of its tree (219.2 ps before OCV, against
the flops' mean of 202.0 ps with the BUFx4 in the integration notes) and
the capturing first stage on an early branch (179.3 ps), as the notes
describe, and because the
receiving slice has three hold buffers after its input buffer. The hold
path has two such buffers, 27.6 ps at FF, which the slice's flow added for
its own ``pt_in_`` minimum budget of 0.

Whole row
---------

The whole row's worst slack, intra-slice paths included, is each slice's
own. The worst paths between slices lie far from it.

.. list-table::
   :header-rows: 1

   * - part
     - setup, SS
     - hold, FF
     - hold, TT
     - slice's sign-off run
   * - mission's, 943 ps
     - +127.9 ps
     - +9.0 ps
     - +15.3 ps
     - +132.0 ps, +8.8 ps (``signoff_16``)
   * - mission's, 833 ps
     - +17.9 ps
     - +9.0 ps
     - +15.3 ps
     - +22.0 ps, +8.8 ps (``signoff_15``)
   * - compact, 943 ps
     - +22.3 ps
     - +9.3 ps
     - +16.3 ps
     - +26.5 ps, +8.7 ps (``signoff_14``)
   * - either part, shift
     - +786.6 ps or more
     - +9.0 ps or more
     - +15.3 ps or more
     -

A session of the mission's slice alone, with the same netlist, parasitics
and ``constraints/tqr_func.sdc`` at 943 ps, gave the same +127.86 ps and
+27.45 ps at SS as the row. The row reads the parasitics in the views,
which the flow extracted, while sign-off extracts its own, which explains
the 4 ps between the row's setup and sign-off's. At a skew of -430 or
-540 ps the row's worst setup is a path between slices in some sessions
(compact at FF, +186.9 ps), still positive.

Run time and memory
-------------------

Every session loads four copies of the part's netlist and a SPEF of about
290 MB, and peaks at 2,920 to 2,979 MB. Reading the constraints takes 140
to 170 s of each session, because ``at_mean_arrival`` walks every register
of the row for each of the eight clocks. Writing the merged SPEF takes
about 25 s and 0.9 GB for each part.

.. list-table::
   :header-rows: 1

   * - session
     - ``row-sweep``
     - ``row-timing``
     - peak memory
   * - mission_943_SS_func
     - 262 s
     - 211 s
     - 2,974 MB
   * - mission_943_FF_func
     - 259 s
     - 233 s
     - 2,977 MB
   * - mission_943_TT_func
     - 251 s
     - 220 s
     - 2,977 MB
   * - mission_833_SS_func
     - 263 s
     - 226 s
     - 2,974 MB
   * - mission_833_FF_func
     - 262 s
     - 229 s
     - 2,977 MB
   * - mission_833_TT_func
     - 252 s
     - 213 s
     - 2,977 MB
   * - compact_943_SS_func
     - 261 s
     - 228 s
     - 2,921 MB
   * - compact_943_FF_func
     - 262 s
     - 222 s
     - 2,920 MB
   * - compact_943_TT_func
     - 254 s
     - 219 s
     - 2,923 MB
   * - mission_10000_SS_shift
     - 258 s
     - 227 s
     - 2,975 MB
   * - mission_10000_FF_shift
     - 254 s
     - 223 s
     - 2,979 MB
   * - mission_10000_TT_shift
     - 250 s
     - 223 s
     - 2,979 MB
   * - compact_10000_SS_shift
     - 260 s
     - 244 s
     - 2,924 MB
   * - compact_10000_FF_shift
     - 255 s
     - 219 s
     - 2,923 MB
   * - compact_10000_TT_shift
     - 253 s
     - 223 s
     - 2,926 MB

``make row-timing`` alone took 10 min 58 s of wall time for its 15
sessions, six at a time. The figures above come from the last run, in which
the 15 sweep sessions, the 15 timing sessions and the three bad inputs ran
in one make, six at a time, in 22 min 46 s. An earlier ``make row-sweep``
took 14 min 54 s for 13 sessions, with two more probes a session than the
final script, and gave the same figures.

Planted faults
--------------

``make row-timing-bad`` runs three bad inputs, and each must give its
expected miss:

.. list-table::
   :header-rows: 1

   * - target
     - fault
     - miss
   * - ``row-timing-bad-skew``
     - the mission's row at FF with the east slice lagging by 90 ps, the
       lag budget plus 40 ps
     - ``negative slack at skew +90 ps (setup +291.8 ps, hold -19.2 ps)``
   * - ``row-timing-bad-swap``
     - bit 5 of ``s1``'s ``pt_out_data`` joined to pin 6 of ``s2`` and bit 6
       to pin 5
     - ``s1 pt_out_data[5] to s2 pt_in_data[6]: not at the same height on
       the same layer (M6 y 128.576 to 128.608 against M4 y 128.640 to
       128.664)``
   * - ``row-timing-bad-parasitics``
     - each slice's SPEF read with ``read_spef -path``
     - ``3157 drivers that miss a load``, and ``771 nets between slices not
       annotated with both halves' parasitics`` (``s0_s1_data_0`` carries
       0.21 to 0.34 fF of its 1.16 fF)

What was not checked
--------------------

* DRC and LVS across an abutment. Sign-off reads one level's GDS, and no
  run judges the pins of two slices that touch, or the spacing of their
  edges. Run ``row_01`` timed the row only.
* The pitch. The joined nets are modelled with the two pins meeting at
  one node, as at a pitch equal to the part's width. A row at a larger
  pitch, such as the track-aligned pitches of 145.728 and 146.88 um for the
  mission's part, needs a short wire between the pins (up to 1.15 um),
  which is left out.
* The integrator's clock tree. Each slice's clock pin is driven by the
  BUFx4, as in the slice's own constraints, and the skew between pins is
  an ideal source latency, so the budget covers the pins' arrival only.
* Crosstalk. Coupling capacitance is grounded at a factor of 1, as the
  slice's sessions do, and no noise or delta delay is computed.
* The memories. Their typical-only model with a 10% derate is used at
  every corner, so paths through a memory are estimates. No path between
  slices passes a memory.
* The reference register of each budget. Under ``sta``, ``at_mean_arrival``
  counts the ten memory clock pins of a slice in the mean, where OpenROAD
  leaves macros out. Among a slice's 10,093 scan flops this moves the
  mean by well under 0.1 ps, and it was not compared with sign-off's choice.
* Slices at different corners. All four slices of a session are at the
  same corner, with 5% OCV on each.
