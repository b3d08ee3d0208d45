Run timing_01: release 1.2's layout timed at 833 ps
===================================================

Release 1.2's routed layout (commit ``af82304``, run ``signoff_09``) was
timed at the 1.2 GHz grade's 833 ps with the functional constraints of
release 2.0, at the slow corner with sign-off's own parasitics
(``parasitics/SS.spef`` of the release 1.2 sign-off run) and its copies of
the register libraries. ``flow/stage_timing.tcl`` wrote every endpoint's
worst path and ``flow/stage_groups.py`` grouped them by stage. The table
was made before any change to the RTL or the flow.

.. code-block:: text

   stage group                                ends  failing  worst ps     TNS ps  SLVT on failing
   port inputs                                 496        0     127.0        0.0                -
   port outputs                                482        0      17.0        0.0                -
   forward lane: operand register              288        0     182.4        0.0                -
   forward lane: kernel lookup                 125       54     -77.4    -3443.9            36.4%
   forward lane: multiply                      432       40     -80.2    -2210.4            53.7%
   forward lane: accumulate                    486       36     -80.9    -1656.0            21.5%
   forward lane: round, shift and clip         287        0      10.6        0.0                -
   inverse lane: operand register              314        2     -39.7      -56.5            16.2%
   inverse lane: kernel lookup                 126       61     -79.1    -4209.2            64.7%
   inverse lane: multiply                      459       43     -81.1    -2065.2            52.2%
   inverse lane: accumulate                    494       33     -79.7    -1792.2            18.2%
   inverse lane: round, shift and clip         288        0      17.6        0.0                -
   engine control                              190        0     251.7        0.0                -
   quantizer: capture                          414        0      61.2        0.0                -
   quantizer: multiply half                    485       93     -79.2    -5337.4            54.8%
   quantizer: level half                       313      127     -77.0    -6148.3            43.0%
   dequantizer                                 545      116     -80.1    -6718.4            42.7%
   packers                                    1117        0      47.7        0.0                -
   network issue                              4972      157     -66.8    -4889.9             8.8%
   network selection                          1361        5     -59.3     -284.3             0.0%
   sequencer                                  1309       13     -48.1     -322.9             4.1%
   memories                                    718        0     379.9        0.0                -
   input queues                               1921        0      28.6        0.0                -
   reconstruction                             2581        2     -23.1      -32.3             0.0%
   pass-through                                770        0     440.2        0.0                -
   register file and crossings                 607        0     134.2        0.0                -
   all                                       21580      782     -81.1   -39166.9            38.7%

"SLVT on failing" is the share of SLVT cells among the cells of the
failing endpoints' worst paths. Over the whole layout it was 5.36%.

What it shows
-------------

Every failing group ends at about -80 ps, the release's 943 ps less its
sign-off slack of 28.9 ps and the 25 ps that Vt recovery keeps in hand. The
flow repaired each stage only to 943 ps and then swapped its SLVT cells
back to LVT, so the slack of the layout says how far each stage was pushed,
not how long its logic must be. The groups that fail are the ones that the
flow had to work on at 943 ps: the lanes' kernel lookup, multiply and
accumulation, both halves of the quantizer, the dequantizer and the network's
issue units. The stages that do not fail are the lanes' operand register
(+182 ps forward), their round, shift and clip stage (+10.6 ps forward,
+17.6 ps inverse), the quantizer's capture stage (+61 ps), the packers
(+48 ps) and the memories' inputs (+380 ps).

The round, shift and clip stage has the least slack of the stages that pass.
Moving the accumulation's 27-bit carry-propagate add into it, as a
carry-save accumulation would, needs more than the 10.6 ps that it has here.

What was not measured
---------------------

Hold and the fast corner were not timed at 833 ps here. The figures are for
the layout as it was, so they rank the stages that must be repaired, and run
``timing_02`` shows what the flow makes of them at 833 ps.
