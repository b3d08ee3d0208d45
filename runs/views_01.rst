Hand-off views of release 1.0
=============================

``make views`` wrote the hand-off views from the final layout of the
release build (run ``signoff_06``, commit ``d47e13d``), each timing model in
a session of its own with only its corner's libraries, from the constraints
without the port driving cells. ``flow/view_figures.py`` read them back, and
every figure below is its output (``build/views/figures.txt``). It ended
with ``view_figures: PASS the views agree with each other and with the
planned edges``. The release sign-off (run ``release_01``) then held the
committed copies in ``views/`` equal to these.

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - kept in ``views/``
   * - ``tqr.lef``, abstract
     - 159,532
     - yes
   * - ``tqr_ss.lib``, timing model at SS
     - 2,717,073
     - yes
   * - ``tqr_ff.lib``, timing model at FF
     - 2,680,930
     - yes
   * - ``tqr.sdc``, constraints as timed on the layout
     - 447,601
     - yes
   * - ``tqr_pin_order.csv``, pin order
     - 47,577
     - yes
   * - ``tqr.gds``, ``tqr.v``, ``tqr.spef``, ``tqr_scan_chains.tsv``
     - 76 MB, 7.2 MB, 63 MB, 0.7 MB
     - no, build outputs

Each kept view opens with one header line that names ``make views`` and its
inputs, and holds no date.

Abstract and pins
-----------------

The abstract is a macro of 145.726 x 145.726 um with 1,000 pins: 998 signal
pins and the supplies ``VDD`` and ``VSS`` on M9. It blocks every layer from
M1 to M9 over the whole block. The pin-order file has 998 rows, none of
which disagrees with the abstract.

.. list-table::
   :header-rows: 1

   * - interface
     - required edge
     - edge
     - layers
     - pins
   * - descriptor
     - north
     - north
     - M5 14, M7 14
     - 28
   * - samples
     - north
     - north
     - M5 81, M7 81
     - 162
   * - coefficients
     - south
     - south
     - M5 38, M7 37
     - 75
   * - reconstruction
     - south
     - south
     - M5 46, M7 45
     - 91
   * - register port
     - south
     - south
     - M5 38, M7 37
     - 75
   * - pass-through in
     - west
     - west
     - M4 129, M6 128
     - 257
   * - pass-through out
     - east
     - east
     - M4 129, M6 128
     - 257
   * - scan
     - south
     - south
     - M5 25, M7 24
     - 49
   * - clocks and resets
     - south
     - south
     - M7 4
     - 4

Timing models
-------------

.. list-table::
   :header-rows: 1

   * - clock pin
     - capacitance SS / FF
     - insertion delay SS (least to largest)
     - insertion delay FF
     - shortest period SS / FF
   * - ``core_clk``
     - 9.09 / 9.25 fF
     - 181.1 to 214.1 ps
     - 111.3 to 132.1 ps
     - 919.2 / 537.8 ps
   * - ``cfg_clk``
     - 8.56 / 9.39 fF
     - 54.8 to 70.0 ps
     - 33.0 to 42.7 ps
     - 1,009.6 / 551.4 ps

The shortest period of ``core_clk`` at SS, 919.2 ps, leaves 23.8 ps of the
943 ps clock in the model, against +29.4 ps of setup slack at sign-off,
which counts the 5% derate and the uncertainty differently.

The table below gives the worst bit of each interface. For inputs the arcs
are the setup and hold constraints against the clock pin (a negative setup
constraint lets the data arrive after the edge), for outputs the late and
early clock-to-output at 10 fF. The slack against the budget counts the
port budget of the limits from the mean clock arrival at the registers. The
layout's own slack is the worst port slack of the model's session, which has
no port drivers.

.. list-table::
   :header-rows: 1

   * - interface
     - corner
     - setup or late arc (ps, port)
     - hold or early arc (ps, port)
     - slack against the budget, setup / hold (ps)
     - layout's own slack, setup / hold (ps)
   * - descriptor inputs, 27 bits, 380 ps on ``core_clk``
     - SS
     - -43.3, ``desc_valid``
     - 125.9, ``desc_qp[4]``
     - +387.2 / +57.2
     - +373.3 / +43.3
   * - descriptor inputs, 27 bits, 380 ps on ``core_clk``
     - FF
     - -40.0, ``desc_valid``
     - 90.2, ``desc_qp[4]``
     - +455.2 / +21.6
     - +448.8 / +11.6
   * - descriptor outputs, 1 bit, 380 ps on ``core_clk``
     - SS
     - 353.4, ``desc_ready``
     - 329.1, ``desc_ready``
     - +372.7 / +130.0
     - +344.6 / +104.8
   * - descriptor outputs, 1 bit, 380 ps on ``core_clk``
     - FF
     - 198.6, ``desc_ready``
     - 191.3, ``desc_ready``
     - +456.3 / +63.4
     - +438.6 / +50.6
   * - samples inputs, 161 bits, 380 ps on ``core_clk``
     - SS
     - -15.4, ``smp_pred[79]``
     - 111.1, ``smp_orig[40]``
     - +359.3 / +72.0
     - +345.4 / +58.1
   * - samples inputs, 161 bits, 380 ps on ``core_clk``
     - FF
     - -28.8, ``smp_pred[79]``
     - 81.5, ``smp_pred[33]``
     - +444.0 / +30.4
     - +437.6 / +20.4
   * - samples outputs, 1 bit, 380 ps on ``core_clk``
     - SS
     - 405.0, ``smp_ready``
     - 390.6, ``smp_ready``
     - +321.1 / +191.5
     - +290.1 / +164.3
   * - samples outputs, 1 bit, 380 ps on ``core_clk``
     - FF
     - 225.8, ``smp_ready``
     - 218.1, ``smp_ready``
     - +429.0 / +90.3
     - +409.7 / +76.3
   * - coefficients outputs, 75 bits, 515 ps on ``core_clk``
     - SS
     - 358.8, ``coef_data[62]``
     - 289.8, ``coef_tag[1]``
     - +232.3 / +90.7
     - +204.2 / +67.2
   * - coefficients outputs, 75 bits, 515 ps on ``core_clk``
     - FF
     - 206.3, ``coef_data[62]``
     - 171.3, ``coef_tag[1]``
     - +313.5 / +43.5
     - +295.7 / +31.3
   * - reconstruction outputs, 91 bits, 425 ps on ``core_clk``
     - SS
     - 343.1, ``rec_tag[3]``
     - 289.9, ``rec_data[65]``
     - +338.0 / +90.8
     - +316.0 / +73.4
   * - reconstruction outputs, 91 bits, 425 ps on ``core_clk``
     - FF
     - 193.6, ``rec_tag[3]``
     - 169.5, ``rec_data[65]``
     - +416.2 / +41.7
     - +399.4 / +33.3
   * - register port inputs, 26 bits, 1600 ps on ``cfg_clk``
     - SS
     - 41.1, ``cfg_wdata[23]``
     - 9.8, ``cfg_wdata[3]``
     - +2275.3 / +37.7
     - +2272.9 / +31.7
   * - register port inputs, 26 bits, 1600 ps on ``cfg_clk``
     - FF
     - 17.0, ``cfg_wdata[23]``
     - 15.8, ``cfg_addr[4]``
     - +2318.7 / +12.4
     - +2316.7 / +9.3
   * - register port outputs, 33 bits, 1600 ps on ``cfg_clk``
     - SS
     - 190.3, ``cfg_ack``
     - 163.1, ``cfg_rdata[27]``
     - +2237.3 / +99.6
     - +2221.2 / +89.7
   * - register port outputs, 33 bits, 1600 ps on ``cfg_clk``
     - FF
     - 102.3, ``cfg_ack``
     - 91.9, ``cfg_rdata[27]``
     - +2306.0 / +47.6
     - +2297.5 / +41.4
   * - pass-through in inputs, 257 bits, 470 ps on ``core_clk``
     - SS
     - -6.5, ``pt_in_data[62]``
     - 129.8, ``pt_in_data[92]``
     - +260.4 / +53.3
     - +246.5 / +39.4
   * - pass-through in inputs, 257 bits, 470 ps on ``core_clk``
     - FF
     - -24.6, ``pt_in_data[68]``
     - 94.5, ``pt_in_data[92]``
     - +349.8 / +17.3
     - +343.4 / +7.3
   * - pass-through out outputs, 257 bits, 470 ps on ``core_clk``
     - SS
     - 365.0, ``pt_out_data[251]``
     - 304.4, ``pt_out_valid``
     - +271.1 / +105.3
     - +231.7 / +84.4
   * - pass-through out outputs, 257 bits, 470 ps on ``core_clk``
     - FF
     - 211.5, ``pt_out_data[163]``
     - 179.4, ``pt_out_valid``
     - +353.3 / +51.6
     - +329.8 / +40.9
   * - scan inputs, 23 bits, 377 ps on ``core_clk``
     - SS
     - 32.9, ``scan_in[3]``
     - 132.4, ``scan_in[19]``
     - +313.8 / +50.7
     - +299.9 / +36.8
   * - scan inputs, 23 bits, 377 ps on ``core_clk``
     - FF
     - -0.1, ``scan_in[23]``
     - 85.3, ``scan_in[19]``
     - +418.1 / +26.5
     - +411.7 / +16.6
   * - scan inputs, 1 bit, 1600 ps on ``cfg_clk``
     - SS
     - 68.5, ``scan_in[0]``
     - -23.9, ``scan_in[0]``
     - +2248.0 / +71.5
     - +2245.5 / +65.4
   * - scan inputs, 1 bit, 1600 ps on ``cfg_clk``
     - FF
     - 30.4, ``scan_in[0]``
     - -4.0, ``scan_in[0]``
     - +2305.3 / +32.2
     - +2303.2 / +29.1
   * - scan outputs, 23 bits, 377 ps on ``core_clk``
     - SS
     - 500.2, ``scan_out[14]``
     - 297.1, ``scan_out[3]``
     - +228.7 / +98.0
     - +167.1 / +83.1
   * - scan outputs, 23 bits, 377 ps on ``core_clk``
     - FF
     - 285.7, ``scan_out[14]``
     - 175.7, ``scan_out[3]``
     - +371.9 / +47.9
     - +332.5 / +39.0
   * - scan outputs, 1 bit, 1600 ps on ``cfg_clk``
     - SS
     - 174.8, ``scan_out[0]``
     - 165.8, ``scan_out[0]``
     - +2252.8 / +102.3
     - +2213.8 / +108.6
   * - scan outputs, 1 bit, 1600 ps on ``cfg_clk``
     - FF
     - 96.9, ``scan_out[0]``
     - 92.3, ``scan_out[0]``
     - +2311.4 / +48.0
     - +2291.3 / +51.2

Every interface meets its budget at both corners in the models and in the
layout's own session. At the inputs the models read 2.0 to 13.9 ps
more slack than that session. At the outputs they read up to 61.6 ps more,
and 6.3 ps less at the hold of ``scan_out[0]``. The cause of these
differences was not traced. The longest
clock-to-output is 500.2 ps at SS (``scan_out[14]``) and 285.7 ps at FF,
so the fast model carries the fast corner's arcs. The tightest hold is at
the pass-through inputs at FF, +17.3 ps against the budget and +7.3 ps in
the layout's session.

Estimates and what was not run
------------------------------

The memories have a typical timing view only. Every port arc starts or
ends at a scan flop or a clock gate, so no arc above passes through a
memory. The latest clock arrival of the tree is at a memory's clock pin, so
the largest insertion delay of ``core_clk`` rests on the memory's typical
pin capacitance and is an estimate. The views were not read by a
chip-level timing run, the abstract was not compared with the GDS beyond
its outline and pins, the shift mode has no timing model, and ``scan_en``
has no arc in the functional models.
