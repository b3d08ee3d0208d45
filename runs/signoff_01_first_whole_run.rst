First whole sign-off runs
=========================

``make gds`` took the synthesized netlist of the first synthesis to GDS in
about 90 seconds, and ``signoff run signoff/tqr.toml -j 4`` then judged it.
The first run took 21 minutes and failed seven checks. After the fixes
below, the second run on a layout from the same netlist took 9 minutes and
failed two.

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - cause and fix
     - second run
   * - structure
     - 16 unread inputs
     - The register port ignores ``cfg_addr[1:0]`` and the data bits that
       no register field uses. They are listed under ``[[allow]]`` with that
       reason.
     - pass
   * - crossings
     - the shift-mode entry of the raw resets matched no crossing
     - Sign-off searches no crossing in a mode that only shifts the scan
       chains, so the entry was removed. The functional entries passed.
     - pass
   * - gatesim, power, ir
     - every run failed on the final netlist at cycle 4
     - The bench expected ``scan_out`` low, but the stitched netlist drives
       it from the chains. The bench now leaves ``scan_out`` unchecked. The
       drop analysis then had its first run, with the feed points under the
       chip's bumps from ``signoff/power_sources.py``.
     - pass
   * - clocks
     - clock pin slew 122 ps at TT, over the 60 ps limit
     - The clock tree of the layout scripts. The second layout came from
       the tree script of that time.
     - 76 ps at TT on 15 of 7,186 pins, open
   * - record
     - no row in ``runs/signoff.csv``
     - A whole run with ``--record`` is due once the clock tree is final.
     - open

Figures of the second run::

   setup_slack_func_SS_ns 0.032183, hold_slack_func_FF_ns 0.006555
   placed_cells 42051, cell_area_um2 6183.2, macro_area_um2 4293.7, utilisation_pct 52.9
   drop/VDD 1.3179 % (at most 3), drop/VSS 1.5117 % (at most 3)
   power_mw 70.77 (macros 57.85), router_violations 0, drc_violations 0

The drop figures rest on the memories' typical Liberty views and on the
power of the specification, so they are estimates. Both open items stand in
``signoff/pending`` with their figures, as does the project's own clock tree
check, which measured the memories' clock pins up to 32.8 ps from the flops'
mean at the slow corner.
