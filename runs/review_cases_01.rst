Second-round review cases against the design
============================================

Each case of the second review round (design review findings 10 to 13) was
first checked against the design as it stands, by its covering run, and then
planted as a fault in a scratch copy of the RTL to see that the run fails on
it. The scratch copies were built with the testbench in Verilator and thrown
away; the design was not changed to suit a test.

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - finding
     - planted fault
     - run
     - result with the fault
   * - 10
     - the DCT-VIII sign applied after rounding
     - model tests of rounding ties; the engine's unit bench
     - 9 model tests fail; the unit bench found 4,781 DCT-VIII groups whose
       result changes (the RTL was not patched for this one)
   * - 11
     - reuses left out of the slot busy mask in ``u_seq``, so a unit's slots
       are released while a queued reuse still needs them
     - ``test=big``, ``test=mix +seed=1``, ``test=mix +seed=3``
     - all three fail on the reuse's first ``rec_`` beats, for example
       ``rec beat 2 of unit 1 (tag 01, 32x32 reuse)`` at cycle 16,810
   * - 12
     - parity adjustment enabled for every block when ``IMPLICIT_EN`` is set
     - ``test=implicit``
     - fails at ``coef beat 15 of unit 43 (tag 2b, 8x8 new)``, an inter unit
       whose last level was altered
   * - 13
     - the register file no longer resends the settings when the core
       reports an invalid copy
     - ``test=resets``, ``test=reset_sweep +seed=2``
     - both fail: the core never gets its settings back, so ``desc_ready``
       stays low and the watchdog stops the run

With the design as it stands, all of these runs pass (run ``signoff_02``).
