Run timing_02: the layout repaired at 833 ps with the RTL unchanged
===================================================================

Release 1.2's RTL (commit ``af82304``) was synthesized and laid out at
833 ps, with the constraints of release 2.0 and every layout script and
setting as in release 1.2: the same floorplan, pins, memory clock gates,
hold margin, Vt recovery stage and timing ECO. Only the core period
changed. The run answers how much of the 81 ps that run ``timing_01``
found the flow can repair before the RTL changes.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 at 943 ps
     - this run at 833 ps
   * - synthesis estimate of worst slack
     - -70.7 ps
     - -198.8 ps (quantizer multiply half)
   * - synthesized cells
     - 46,530
     - 49,200
   * - flow setup slack after the tree (its own estimate)
     - n/a
     - -55.7 ps before repair, +5.8 ps after
   * - global-route overflow
     - 22 tracks
     - 22 tracks
   * - SLVT share after Vt recovery
     - 5.36%
     - 7.63% (4,590 of 60,179 logic cells)
   * - sign-off setup slack at SS, 833 ps
     - -81.1 ps (run ``timing_01``)
     - +19.0 ps
   * - sign-off hold slack
     - +8.8 ps
     - +8.4 ps
   * - power at the workload, TT, 833 ps
     - 48.34 mW at 943 ps
     - 51.10 mW

Sign-off's figures came from ``signoff run ... --only slack`` and
``--only power`` with the core period at 833 ps; the power run passed the
bench ``+period_ns=0.833``, since power is signed off at the mode's period.
Power split: internal 14.95, switching 6.72, leakage 1.42, clock 3.19,
sequential 5.86, combinational 7.46 and macros 34.60 mW.

Where the SLVT cells went
-------------------------

Vt recovery leaves every stage at about the same slack, so the slack no
longer ranks the stages. The share of SLVT cells on the paths within 30 ps
of failing does:

.. code-block:: text

   dequantizer                                 93 ends<30ps  SLVT 58.6%  cells/path 24.9
   quantizer: level half                       81 ends<30ps  SLVT 61.1%  cells/path 23.2
   quantizer: multiply half                    54 ends<30ps  SLVT 72.0%  cells/path 24.3
   inverse lane: kernel lookup                 45 ends<30ps  SLVT 69.4%  cells/path 27.0
   forward lane: kernel lookup                 45 ends<30ps  SLVT 60.3%  cells/path 23.1
   forward lane: multiply                      44 ends<30ps  SLVT 31.4%  cells/path 20.9
   inverse lane: multiply                      26 ends<30ps  SLVT 29.2%  cells/path 20.7
   network issue                               13 ends<30ps  SLVT 9.5%  cells/path 19.4
   forward lane: accumulate                     8 ends<30ps  SLVT 5.8%  cells/path 19.5
   inverse lane: accumulate                     4 ends<30ps  SLVT 27.9%  cells/path 21.5

Conclusion
----------

The flow alone closes 833 ps with 19 ps in hand at sign-off, so the RTL
changes of release 2.0 are there to shorten the stages that needed the
most SLVT cells, not to reach the clock. Those are the quantizer's
multiply half, whose step selection sits between the capture registers and
the multipliers, the kernel lookup and the dequantizer's first stage,
whose scale table sits in front of the multipliers. The lanes' multiply
and accumulation needed few SLVT cells, so the carry-save product with a
4:2 accumulation was not taken. The worst paths of the synthesized netlist
started at ``u_quant.valid_delay[2]`` and crossed the step selection's
fan-out of 48 before the 15 x 11 multiply.

This run's layout is not a release candidate: it was made in a scratch
clone, and hold, the fast corner and the other checks were not run on it.
