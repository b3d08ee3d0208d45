# TQR slice

The TQR slice is the transform, quantization and reconstruction stage of one
rate-distortion stream of an AVS3 video encoder. It takes a coding unit of 4
to 32 samples a side, forms and holds its residuals, and runs the closed loop
of forward transform (DCT-II, DST-VII or DCT-VIII, with sub-block splits and
implicit selection), quantization with a programmable dead zone and parity
adjustment, dequantization, inverse transform and reconstruction. Levels
leave for entropy coding and reconstructed samples for the intra neighbor
buffer. The slice is hardened as one block, `tqr`, in ASAP7 at 943 ps
(1.06 GHz), with 10 SRAM macros.

![Layout of the tqr block: residual memory north-west, forward banks west and inverse banks east of the central channel, prediction memory south-east, pass-through band along the north edge](doc/images/tqr_layout.png)

## Targets and results

The design is signed off: the whole sign-off run `signoff_02` gave
`SIGNOFF PASS`, and the project's own checks passed on the same layout
(runs/signoff_02_frozen_rtl.rst). The layout was built from commit
`f9eaccb`, and `make signoff` on a clean checkout rebuilt it and passed
again with every figure within 2% of the recorded ones
(runs/signoff_03_clean_checkout.rst). Figures that rest on the memories are estimates, because the
kit gives them a typical timing view only.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps | 943 ps | setup slack +27.2 ps | signoff_02 |
| hold at FF (and SS, TT), 8 ps | met | +7.3 ps at FF | signoff_02 |
| scan shift mode, 10 ns | met | setup +811 ps, hold +7.3 ps | signoff_02 |
| config clock, asynchronous | 4 ns | crossings bounded at 943 ps, met | signoff_02 |
| 16x16 forward side | 1,024 cycles | 1,024 cycles | bench `test=workload` |
| 4x4 closed-loop latency | 120 cycles | 80 cycles | bench `test=latency` |
| pass-through | 2 cycles, no logic | 2 cycles | bench `test=passthru` |
| SLVT share of cells | 32% at most | 9.1% | own check, signoff_02 |
| static IR drop per rail | 3% at most | VDD 1.32%, VSS 1.54% | signoff_02 |
| port registers' clock arrival | 30 ps of the mean | 13.1 ps at SS | signoff_02 |
| core clock insertion delay and skew | reported | 196 ps mean, 21.7 ps skew at SS | own check, signoff_02 |
| memory clock pins against the flops' mean | 30 ps | +15.5 ps at SS, +12.4 ps at FF | own check, signoff_02 |
| clock-pin slew at TT | 60 ps | 36.8 ps | signoff_02 |
| outline | square, 46% at first | 145.726 um die, 52.8% placed | signoff_02 |
| signal layers | M1 to M7 | M2 to M7 used | signoff_02 |
| placed cells | about 50,000 | 42,043 (33,585 synthesized) | signoff_02 |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's, 0 router violations | signoff_02 |
| coverage, mutants | 90%, 26 of 30 and 14 of 20 | 99.7% lines, 99.5% branches; 30 of 30 and 17 of 20 | signoff_02 |

Some lines of the sign-off report:

```
PASS  slack        36 of 36 items passed, 147 s
PASS  clocks       16 of 16 items passed, 548 s
PASS  ir           2 of 2 items passed, 544 s
PASS  drc          3 of 3 items passed, 560 s
PASS  mutants      2 of 2 items passed, 630 s
figures: bench_fwd_cycles_16x16=1024 bench_latency_4x4=80 synth_cells=33585 die_area_um2=21236 core_area_um2=19963 cell_area_um2=6159 power_mw=70.746 setup_slack_ns=0.027198 hold_slack_ns=0.007255
SIGNOFF PASS tqr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

## RTL freeze

The RTL is frozen at commit `00a836b` (lint clean-up and defined table
reads, no change of function). The outline was fixed at the same time:
die (0, 0) to (145.726, 145.726) um, core (2.16, 2.16) to (143.532,
143.37) um, 21,236 um2 and 19,963 um2. Coverage has been part of CI since
then.

## Using the repository

You need the sign-off command `signoff`, the synthesis, place-and-route,
simulation and equivalence tools of tools/README.rst, OpenROAD-flow-scripts
with its ASAP7 platform, OpenROAD, Verilator and Python 3 with pytest.

The test command is `make ci`. It runs the model tests, lint, the bench with
coverage and mutants, synthesis, the four-state reset check, the own checks
on their bad inputs, the flow through detailed placement, the equivalence
check of the placed netlist, the early sign-off run and the floorplan
checks.

| target | what it does |
|---|---|
| `make synth` | synthesizes the RTL into `build/synth/tqr.v` |
| `make place` | runs the floorplan and placement |
| `make gds` | runs the flow to the final GDS |
| `make signoff` | builds the GDS, runs the whole sign-off and the own checks |
| `make views` | writes the hand-off views into `build/views` |
| `make picture` | draws the layout picture above |

| folder | content |
|---|---|
| `doc/` | specification, interface, arithmetic, floorplan, integration notes, release notes, own checks, design review |
| `model/` | bit-exact reference model and its tests |
| `rtl/` | SystemVerilog of the slice |
| `tb/` | top-level testbench and the memory models |
| `tests/` | bench cases from the model, the own checks' benches and bad inputs |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | flow settings and the floorplan, grid, scan, clock, route, ECO and view scripts |
| `signoff/` | sign-off configuration, locked limits, own check scripts |
| `tools/` | everything that names a tool, with versions |
| `runs/` | run table and run records |

## Notes

- The slice uses 8 MAC lanes an engine. Six lanes miss the 16x16
  throughput, and ten lanes shorten no pass of a power-of-two length, so
  they would add logic that does no work (runs/synth_01_first_synthesis.rst).
  The placed design has 42,043 cells against the estimate of 50,000.
- Following the AVS3 video standard, a split unit uses DCT-II in a direction
  in which the unit side is 32, so DCT-VIII runs at 4 and 8 points and
  DST-VII at 4 to 16 points (doc/arithmetic.rst).
- The drop analysis feeds each rail at assumed chip bump positions on the M9
  straps (signoff/power_sources.py), and the memories count at the powers of
  the specification.
