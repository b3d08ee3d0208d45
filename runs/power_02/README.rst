Memory clock gates
==================

Lever 1 of release 1.2. Each memory wrapper clocks its macro through a
clock gate whose enable is ``ce`` and whose test enable is ``scan_en``
(commit ``cbc9817``). Before the tree is built, ``flow/cts.tcl`` now takes
each of these gates off the clock, in place of the macro's clock pin, and
``flow/post_cts.tcl`` hangs it on the net above the register leaf nearest
to the pin, where release 1.1 had a BUFx12 of its own, swaps it for
``ICGx8DC_ASAP7_75t_SL`` (``TQR_MEMORY_CLOCK_GATE``) and places it at the
pin. The RTL's x2 gate would give about 107 ps of transition at TT into the
25 fF pin, against the 60 ps limit; the x8 gate gives about 26 ps and 21 ps
of delay, close to the buffer that it replaces.

``make gds`` took 1 minute 43 seconds on 4 threads. Sign-off ran
``--only power,slack,clocks,electrical,equiv`` on the result (13 minutes),
and ``make clock-tree`` ran the project's clock-tree check (3 minutes).

::

   cts: u_fwd_bank0.u_macro clocked by u_fwd_bank0.u_clock_gate.u_cell from clknet_4_4__f_core_clk, beside leaf clkbuf_leaf_100_core_clk 6.6 um away
   clock_tree: core_clk 10 memory clock pins at 191.6 to 206.6 ps, -7.5 to +7.5 from the flops' mean, limit 30 ps   (SS)
   clock_tree: core_clk 10 memory clock pins at 116.3 to 124.9 ps, -4.4 to +4.2 from the flops' mean, limit 30 ps   (FF)
   PASS  equiv        6 of 6 items passed, 143 s
   PASS  electrical   13 of 13 items passed, 282 s
   PASS  slack        36 of 36 items passed, 283 s
   PASS  power        4 of 4 items passed, 445 s
   PASS  clocks       16 of 16 items passed, 774 s

.. list-table:: Power at the workload, typical corner (mW)
   :header-rows: 1

   * - figure
     - release 1.1 (power_01)
     - memory gates (power_02)
     - change
   * - ``power_mw``
     - 74.438
     - 50.147
     - -24.291
   * - ``macro_power_mw``
     - 57.867
     - 33.988
     - -23.879
   * - logic power
     - 16.571
     - 16.159
     - -0.412
   * - ``clock_power_mw``
     - 3.556
     - 3.166
     - -0.390
   * - ``leakage_power_mw``
     - 1.446
     - 1.416
     - -0.030
   * - sequential, combinational
     - 6.708, 6.308
     - 6.668, 6.325
     -

The estimate was 23.9 mW, from the share of cycles with ``ce`` asserted, and
the macros' power fell by 23.88 mW. The gates' clock pins now see 11.4 to
39.0% of the core clock's edges (``clock pin`` in ``breakdown.txt``). The
logic power fell by 0.41 mW, mostly because ten BUFx12 leaf buffers that
clocked the macros on every edge are gone, against 0.047 mW for the ten
gates. The figure rests on the kit's memory model, so it is an estimate; a
real macro that gates its own internals on ``ce`` would save less.

Setup slack at SS fell from +29.4 ps to +15.9 ps and hold at FF is +8.3 ps.
The setup figure is a new implementation's and not the gates' doing: no
worst path runs through a memory gate. Skew 29.4 ps, port skew 16.5 ps,
clock slew 31.5 ps.

Noticed: ``u_inv_bank2`` has ``ce`` asserted in 39.0% of cycles, three times
as often as the other banks (11.4 to 13.0%). It is left as the RTL gives it;
it costs about 0.7 mW of macro power by the kit's model.
