Whole sign-off of the 9-lane layout
===================================

The RTL of commit ``6ace047`` (``LANES`` = 9, RTL freeze) went through
``make synth gds``, ``make views release-views`` and a whole sign-off run
with ``--record`` at 4 jobs, which took 25.1 minutes and gave
``SIGNOFF PASS``. The project's own checks (``make own-checks``, 5.0
minutes) passed on the same layout. The flow from the netlist to GDS took
1.6 minutes.

::

   PASS  slack        36 of 36 items passed, 717 s
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed, 865 s
   PASS  drc          3 of 3 items passed, 1370 s
   PASS  mutants      2 of 2 items passed, 1500 s
   figures: bench_fwd_cycles_16x16=928 bench_latency_4x4=83 synth_cells=46084 die_area_um2=21236 core_area_um2=19963 cell_area_um2=8459.9 power_mw=74.381 setup_slack_ns=0.025669 hold_slack_ns=0.000929
   SIGNOFF PASS tqr: 29 passed; not applicable: frozen, antenna, levels, faults, record
   vt_share: PASS SLVT share 14.72% is within 32.0%
   clock_tree: PASS every corner and mode
   scan_shift: PASS every chain shifts its pattern with its length and inversion

.. list-table::
   :header-rows: 1

   * - figure
     - 8 lanes, run ``signoff_02``
     - 9 lanes, this run
   * - setup slack at SS
     - +27.2 ps
     - +25.7 ps, ``u_dequant`` to an inverse lane's coefficient register
   * - hold slack at FF
     - +7.3 ps
     - +0.9 ps, ``scan_in[20]`` to its chain's first flop
   * - placed cells, cell area
     - 42,043, 6,159 um2
     - 55,560, 8,460 um2
   * - utilization (cells and memories over the core)
     - 52.8%
     - 63.9%
   * - static drop VDD, VSS
     - 1.32%, 1.54%
     - 1.34%, 1.56%
   * - workload power at TT
     - 70.7 mW
     - 74.4 mW
   * - clock-pin slew at TT
     - 36.8 ps
     - 33.2 ps
   * - ``core_clk`` insertion at SS, mean and skew
     - 196 ps, 21.7 ps
     - 212.5 ps, 18.8 ps
   * - memory clock pins against the flops' mean at SS
     - +15.5 ps
     - -3.0 to +4.9 ps
   * - SLVT share
     - 9.1%
     - 14.7%
   * - coverage, lines and branches
     - 99.7%, 99.5%
     - 99.8%, 99.6%
   * - mutants, all and control
     - 30 of 30, 17 of 20
     - 29 of 30, 17 of 20

No check failed, so no violation class needed a fix on this layout. The
global route ended with an overflow of 224 tracks, all of it horizontal at
the west and east ends of the pass-through band where 257 pins each enter
(117 and 30 of the congested edges) and one edge below the band. The
detailed router cleared it with no violation, and the 8-lane layouts had
the same overflow there (883 in run ``signoff_02``).

The worst hold path at FF is an input port: ``scan_in[20]`` reaches its
chain's first flop through one input buffer in 32.6 ps, while that flop's
gated clock arrives 16.7 ps after the register that the port budget counts
from. Only port paths lie below 9 ps. A run with the flow's hold margin
raised from 10 to 20 ps (same netlist, the copy of run ``synth_02``) left
the same path at +0.6 ps, so the flow's hold repair does not count this
path as short. Why the flow's timing and the sign-off's differ on it was
not found: the flow's own report of the path was not read. The margin
stayed at 10 ps, and the integration notes give the figure to the chip
team, whose side of the port holds the rest of the budget.
