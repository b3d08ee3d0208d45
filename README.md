# TQR slice

The TQR slice is the transform, quantization and reconstruction stage of one
rate-distortion stream of an AVS3 video encoder. It takes a coding unit of 4
to 32 samples a side, forms and holds its residuals, and runs the closed loop
of forward transform (DCT-II, DST-VII or DCT-VIII, with sub-block splits and
implicit selection), quantization with a programmable dead zone and parity
adjustment, dequantization, inverse transform and reconstruction. Levels
leave for entropy coding and reconstructed samples for the intra neighbor
buffer. The slice is hardened as one block, `tqr`, in ASAP7 with 10 SRAM macros,
in two parts: the mission's part, signed off at 833 ps (1.2 GHz) and at
943 ps (1.06 GHz), and a compact part in 90% of its area, signed off at
943 ps.

![Layout of the mission's part: residual memory north-west, forward banks west and inverse banks east of the central channel, prediction memory south-east, pass-through band along the north edge](doc/images/tqr_layout.png)

## Release 2.1

Release 2.1 is built from commit `ed8da4c` (later commits are records and
documents only). It keeps release 2.0's RTL, cycle for cycle, and brings:

- **The compact part**, for the SoC's cost-down version that runs its slices
  at 1.06 GHz: the same RTL, ports and pin order, synthesized at 943 ps and
  laid out by the same scripts in a square die of 138.24 um (19,110 um2,
  90.0% of the mission's 21,236 um2), with the pins on the same edges,
  layers and order and `pt_out_` bit k at the height of `pt_in_` bit k.
  `signoff/tqr_compact.toml` signs it off at 943 ps against the locked
  limits of `signoff/tqr_compact.limits.toml`. Its outline, margins, channel
  and band were derived from the measured cells and wires of release 2.0
  (run `area_01`, doc/floorplan.rst) and chosen by trials at global route
  (run `compact_01`).
- **The memory clock gates' own drivers.** The post-tree script hung each
  gate on a tree net sized without it (run `clock_01`); each gate now has a
  tree buffer of its own beside the leaves' driver (run `clock_02`). The
  mission's layout changed with it and was signed off again at both clocks;
  its outline, pins and pin order still equal release 1.2's
  (`make views-match`).
- **Every QP in the bench.** The splits case ends with a 4x4 unit at each of
  the 80 QPs (61 were reached with nonzero levels before), and
  `make qp-scale-bad` shows that a wrong scale at QP 66, which the old cases
  passed, now fails the bench (doc/checks.rst).
- **35 spare groups in both parts**: a group that a keep-out blocks moves to
  the nearest free rows, and the floorplan check counts the groups.
- `make release-2.0` rebuilds release 2.0 from commit `347a9c3`.

`signoff run` gave `SIGNOFF PASS` for all three configurations: runs
`signoff_14` (compact), `signoff_15` (mission, 833 ps) and `signoff_16`
(mission, 943 ps), runs/signoff_14_release_2_1.rst. From a clean checkout,
`make signoff` builds both layouts and their views, signs off the three
configurations and runs the own checks of both layouts. On a clean
checkout of `ed8da4c` it gave `SIGNOFF PASS` for all three with every own
check passing, in 57 minutes, with both layouts byte for byte those of the
runs above (run `signoff_17`). `signoff run ... --release` on each of
`signoff/tqr_compact.toml`, `signoff/tqr_1200.toml` and `signoff/tqr.toml`
in that checkout gave `SIGNOFF PASS` with nothing open (run `release_05`).

### The mission's part

| target | required | 2.1 at 833 ps | 2.1 at 943 ps | 2.0 at 833 ps |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps | setup slack at least 0 | +22.0 ps | +132.0 ps | +19.7 ps |
| hold at FF (and SS, TT), 8 ps | at least 0 | +8.8 ps | +8.8 ps | +9.0 ps |
| scan shift mode, 10 ns, scan enable free | met | +787 ps, +8.8 ps | the same | +788 ps, +9.0 ps |
| power at the workload, TT | 56.0 mW at most | 51.18 mW | 48.69 mW | 51.12 mW |
| power split: internal, switching, leakage | | 14.88, 6.91, 1.40 mW | 13.18, 6.11, 1.40 mW | 14.86, 6.85, 1.40 mW |
| power split: clock, sequential, combinational, macro | | 3.24, 5.92, 7.43, 34.59 mW | 2.87, 5.25, 6.59, 33.98 mW | 3.21, 5.92, 7.40, 34.59 mW |
| SLVT share of cells | 32% at most | 4.17% | the same layout | 5.03% |
| 16x16 forward side, 4x4 closed-loop latency | 1,024 and 120 cycles, and exactly 928 and 83 | 928, 83 | 928, 83 | 928, 83 |
| static IR drop, worst rail | 3% at most | 1.01% | 0.99% | 1.01% |
| port registers' clock arrival | 47 ps of the mean | 27.4 ps at SS | the same | 27.8 ps |
| memory clock pins | 30 ps of the flops' mean | -24.2 to -2.5 ps at SS (runs/clock_02) | the same | -5.9 to +5.5 ps |
| scan chains, spares | 24, 500 flops a chain at most; 35 groups | 24, 10,093 flops; 35 groups, 420 cells | the same | the same |
| outline, pins, pin order | equal to release 1.2's | equal (145.726 um die, 998 signal pins) | the same | equal |
| utilization | 70% at most (floorplan check) | 65.6% (sign-off: 66.1%), density 63.4% outside macros and halos | the same | 65.6% |
| global route overflow | none | 25 tracks, detailed route clean (open) | the same | 30 tracks |
| placed cells | about 50,000 | 59,527 (48,586 synthesized) | the same | 59,572 |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's, 0 router violations | the same | the same |
| coverage, mutants | 90%, 85% and 70% | 99.85% lines, 99.60% branches; 29 of 30 and 17 of 20 | the same | the same |

### The compact part

| target | required | compact part at 943 ps (`signoff_14`) |
|---|---|---|
| die area | at most 19,112 um2 | 19,110.3 um2 (138.24 um square); 90.0% of release 2.0's 21,236 um2 |
| core | | 133.92 um square, 17,934.6 um2; 2.16 um pin margin on every edge |
| utilization, density outside macros and halos | 76% at most (floorplan check, doc/floorplan.rst) | 71.7% (sign-off: 72.2%), 72.2% |
| core clock at SS, setup | at least 0 | +26.5 ps |
| hold at FF (and SS, TT) | at least 0 | +8.7 ps |
| scan shift mode | met | +787 ps, +8.7 ps |
| power at the workload, TT | 56.0 mW at most | 48.24 mW (internal 12.98, switching 5.86, leakage 1.39; clock 2.84, sequential 5.21, combinational 6.21, macro 33.99) |
| SLVT share of cells | 32% at most | 4.12% |
| static IR drop | 3% at most | 1.02% on VSS, 0.89% on VDD, from the part's own feed points |
| 16x16 forward side, 4x4 latency | exactly 928 and 83 cycles | 928, 83 |
| memory clock pins | 30 ps of the flops' mean | -27.4 to -6.9 ps at SS |
| global route overflow | none | 11 tracks (open), detailed route clean |
| cells | | 57,257 placed, 47,040 synthesized |
| chains, spares | 24 chains, 500 flops at most; 35 groups | 24 chains, 10,093 flops; 35 groups, 420 cells |
| coverage, mutants | 90%, 85% and 70% | 99.85%, 99.60%; 29 of 30 and 17 of 20 |

![Layout of the compact part: the same plan in a 138.24 um square](doc/images/tqr_compact_layout.png)

Some lines of the compact part's sign-off report:

```
PASS  slack        36 of 36 items passed, 151 s
PASS  ir           2 of 2 items passed, 729 s
PASS  gatesim      24 of 24 items passed, 743 s
PASS  mutants      2 of 2 items passed, 827 s
PASS  goals        10 of 10 items passed, 0 s
SIGNOFF PASS tqr_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
```

One target stays open in both parts: global route overflow, with 25 tracks
in the mission's part and 11 in the compact part, each gcell one or two
tracks over, and detailed routing clean. In both its cause is the
pass-through bus and the quantizer's logic in the same strip under the north
edge (run `area_01`). Three attempts on the compact part (a lower placement
density, the band held to 50% density, the bank columns one step south)
each raised it, to 26, 40 and 52 tracks (run `compact_01`). Smaller
outlines (136.08 and 133.92 um) detail-route clean and close in the flow,
but with 127 and 110 tracks of global overflow, so 138.24 um is the
smallest outline tried whose global route is near clean. What else was
noticed and left is in the release notes.

## Earlier releases

| release | commit | what it is | rebuilt by |
|---|---|---|---|
| 2.0 | `347a9c3` | the 1.2 GHz grade: release 1.2 closed at 833 ps with three stages rebalanced, signed off at 833 and 943 ps (runs `signoff_11` to `signoff_13`, `release_04`) | `make release-2.0` |
| 1.2 | `af82304` | register file revision 2 at 943 ps with memory and register clock gates, 48.34 mW; the low-leakage part | `make release-1.2` |
| 1.1 | `99c4f0f` | revision 2 of the register file as a functional ECO on the routed database of release 1.0 (doc/eco.rst) | `make release-1.1` |
| 1.0 | `d47e13d` | first release, 9 MAC lanes an engine | `make release-1.0` |

Each `make release-X` checks out the release's commit in a worktree under
`build/releases/` and runs its `make signoff` there. At commit `af82304`
that gave `SIGNOFF PASS` with every own check passing (run `signoff_10`),
and the release run `SIGNOFF PASS` with nothing open (run `release_03`). At
commit `99c4f0f` it rebuilds and signs off release 1.0 and then release 1.1
(run `signoff_08`, `release_02`), and at `d47e13d` release 1.0 (runs
`signoff_06`, `release_01`).

## Figures of earlier releases

Release 2.0's figures (runs `signoff_11` at 833 ps and `signoff_12` at
943 ps) and release 1.2's (run `signoff_09`) are in the release notes
(doc/release_notes.rst), and the tables above give release 2.0's at 833 ps
beside release 2.1's. At commit `347a9c3`, a clean checkout's
`make signoff` gave `SIGNOFF PASS` for both of release 2.0's
configurations with every own check passing (run `signoff_13`), and the
release runs `SIGNOFF PASS` with nothing open (run `release_04`);
`make release-2.0` repeats that in a worktree and was not run in this
release's work.

## RTL freeze

Release 1.0's RTL was frozen at commit `6ace047`, which sets `LANES` to 9;
release 1.2 adds register file revision 2 and the clock gates to it, and
release 2.0 rebalances three stages for 833 ps. The lane
count was made a working parameter from 6 to 10 and then set from measured
counts: of the counts that meet the 1,024-cycle forward side, 9 lanes place
nearest the planned 50,000 cells (runs/synth_02_lane_study.rst). The
outline was fixed at the first RTL freeze (commit `00a836b`) and stays: die
(0, 0) to (145.726, 145.726) um, core (2.16, 2.16) to (143.532, 143.37) um,
21,236 um2 and 19,963 um2, so the larger design raises the utilization
from 55.9% synthesized to 65.0% placed in release 1.2 and 66.0% in release
2.0. The compact part of release 2.1 has its own outline, die (0, 0) to
(138.24, 138.24) um and core (2.16, 2.16) to (136.08, 136.08) um, set from
release 2.0's measured cells (doc/floorplan.rst).

## Using the repository

You need the sign-off command `signoff`, the synthesis, place-and-route,
simulation and equivalence tools of tools/README.rst, OpenROAD-flow-scripts
with its ASAP7 platform, OpenROAD, Verilator and Python 3 with pytest.

The test command is `make ci`. It runs the model tests, lint, the bench with
coverage and mutants, the engine bench at 6 to 10 lanes, synthesis, the
four-state reset check, the own checks on their bad inputs, the flow
through detailed placement, the equivalence check of the placed netlist,
the early sign-off runs of both configurations and the floorplan checks,
then the compact part's synthesis, placement, early sign-off and floorplan
check. The layout steps are the router's; tools/README.rst says which tool
runs each step.

| target | what it does |
|---|---|
| `make synth` | synthesizes the RTL into `build/synth/tqr.v` |
| `make place` | runs the floorplan and placement |
| `make gds` | runs the flow to routing, the Vt recovery and timing ECO stages, and the final GDS |
| `make signoff` | builds both parts' layouts and views, runs the whole sign-off of the mission's part at 943 and at 833 ps and of the compact part at 943 ps, and the own checks of both layouts |
| `make synth-compact`, `make place-compact`, `make gds-compact`, `make views-compact` | the compact part's synthesis at 943 ps, placement, layout and views |
| `make compact-trial` | lays out the compact part's netlist in another outline or with another setting, up to the timing ECO |
| `make release-1.0`, `make release-1.1`, `make release-1.2`, `make release-2.0` | rebuild and sign off an earlier release in a worktree of its commit |
| `make views` | writes the mission's part's hand-off views into `build/views` |
| `make views-match` | holds the built abstract's outline, pins and pin order to release 1.2's |
| `make stage-timing`, `make port-timing` | setup slack by stage group, and insertion delay and port timing at both clocks |
| `make memory-access` | counts the memories' accesses at the power workload |
| `make release-views` | copies the views that the repository keeps into `views/` |
| `make qp-scale-bad` | plants a scale-table error at QP 66, which the bench must catch |
| `make picture`, `make picture-compact` | draw the layout pictures above |

| folder | content |
|---|---|
| `doc/` | specification, interface, arithmetic, floorplan, power, integration notes, release notes, own checks, design review |
| `views/` | hand-off views of both parts (`tqr*` and `tqr_compact*`), made by `make views` and `make views-compact` |
| `model/` | bit-exact reference model and its tests |
| `rtl/` | SystemVerilog of the slice |
| `tb/` | top-level testbench, engine testbench and the memory models |
| `tests/` | bench cases from the model, the own checks' benches and bad inputs |
| `constraints/` | SDC of the functional and scan shift modes; the functional core period comes from `TQR_CORE_PERIOD` |
| `flow/` | flow settings, each part's outline and plan figures (`part_mission.mk`, `part_compact.mk`), and the floorplan, grid, scan, spare-cell, clock, route, recovery, ECO, view, power-breakdown and timing-table scripts |
| `signoff/` | sign-off configurations (`tqr`, `tqr_1200`, `tqr_compact`), locked limits, feed points of each part, own check scripts |
| `tools/` | everything that names a tool, with versions |
| `runs/` | run table and run records |

## Notes

- `LANES` sets the MAC lanes of each engine and works at every value from
  6 to 10. Six and seven lanes miss the 16x16 forward side of 1,024 cycles
  by their schedule (runs/lanes_01_bench_every_lane_count.rst).
- Following the AVS3 video standard, a split unit uses DCT-II in a direction
  in which the unit side is 32, so DCT-VIII runs at 4 and 8 points and
  DST-VII at 4 to 16 points (doc/arithmetic.rst).
- The drop analysis feeds each rail at assumed chip bump positions on the M9
  straps (signoff/power_sources.py), and the memories count at the powers of
  the specification plus the kit's model.
- Release 2.1's benches are release 1.2's, locked; hold assertions in the RTL
  check the register gates in every bench run. The generated cases changed
  (the QP sweep), not the bench code.
