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

## Release 1.0

Release 1.0 is built from commit `d47e13d`, with 9 MAC lanes an engine.
From a clean checkout of that commit, `make signoff` rebuilt the layout
and the views and gave `SIGNOFF PASS` with every own check passing (run
`signoff_06`), and `signoff run signoff/tqr.toml --release` gave
`SIGNOFF PASS` with nothing open (run `release_01`). The release notes are
in doc/release_notes.rst, the integration notes in doc/integration.rst, and
the check of the views in runs/views_01.rst.
Figures that rest on the memories are estimates, because the kit gives them
a typical timing view only.

## Targets and results

The figures come from run `signoff_05` (runs/signoff_05_scan_input_hold.rst),
whose layout the release runs rebuilt from the same inputs.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps | 943 ps | setup slack +29.4 ps | signoff_05 |
| hold at FF (and SS, TT), 8 ps | met | +8.2 ps at FF | signoff_05 |
| scan shift mode, 10 ns, scan enable free | met | setup +896 ps, hold +8.2 ps | signoff_05 |
| config clock, asynchronous | 4 ns | crossings bounded at 943 ps, met | signoff_05 |
| 16x16 forward side | 1,024 cycles | 928 cycles | bench `test=workload` |
| 4x4 closed-loop latency | 120 cycles | 83 cycles | bench `test=latency` |
| pass-through | 2 cycles, no logic | 2 cycles | bench `test=passthru` |
| SLVT share of cells | 32% at most | 13.4% | own check, signoff_05 |
| static IR drop per rail | 3% at most | VDD 1.34%, VSS 1.56% | signoff_05 |
| port registers' clock arrival | 47 ps of the mean | 9.9 ps at SS | signoff_05 |
| core clock insertion delay and skew | reported | 211.5 ps mean, 20.3 ps skew at SS | own check, signoff_05 |
| memory clock pins against the flops' mean | 30 ps | -3.1 to +4.7 ps at SS | own check, signoff_05 |
| clock-pin slew at TT | 60 ps | 32.4 ps | signoff_05 |
| outline | square, 46% at first, fixed at RTL freeze | 145.726 um die, 64.0% placed | signoff_05 |
| signal layers | M1 to M7 | M2 to M7 used | signoff_05 |
| placed cells | about 50,000 | 55,655 (46,084 synthesized) | signoff_05 |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's, 0 router violations | signoff_05 |
| coverage, mutants | 90%, 85% and 70% | 99.8% lines, 99.6% branches; 30 of 30 and 18 of 20 | signoff_05 |

Some lines of the sign-off report:

```
PASS  slack        36 of 36 items passed
PASS  ir           2 of 2 items passed, 1001 s
PASS  drc          3 of 3 items passed, 1279 s
PASS  mutants      2 of 2 items passed, 1382 s
figures: bench_fwd_cycles_16x16=928 bench_latency_4x4=83 synth_cells=46084 die_area_um2=21236 core_area_um2=19963 cell_area_um2=8478.2 power_mw=74.412 setup_slack_ns=0.029411 hold_slack_ns=0.008246
SIGNOFF PASS tqr: 29 passed; not applicable: frozen, antenna, levels, faults, record
```

Nothing is open. What was noticed and left is listed in the release notes:
the global route leaves an overflow of 206 tracks at the pass-through pin
entries, which detailed routing clears with no violation, and the drop
analysis feeds each rail at assumed bump positions.

## RTL freeze

The RTL is frozen at commit `6ace047`, which sets `LANES` to 9. The lane
count was made a working parameter from 6 to 10 and then set from measured
counts: of the counts that meet the 1,024-cycle forward side, 9 lanes place
nearest the planned 50,000 cells (runs/synth_02_lane_study.rst). The
outline was fixed at the first RTL freeze (commit `00a836b`) and stays: die
(0, 0) to (145.726, 145.726) um, core (2.16, 2.16) to (143.532, 143.37) um,
21,236 um2 and 19,963 um2, so the larger design raises the utilization
from 55.9% synthesized to 64.0% placed.

## Using the repository

You need the sign-off command `signoff`, the synthesis, place-and-route,
simulation and equivalence tools of tools/README.rst, OpenROAD-flow-scripts
with its ASAP7 platform, OpenROAD, Verilator and Python 3 with pytest.

The test command is `make ci`. It runs the model tests, lint, the bench with
coverage and mutants, the engine bench at 6, 8, 9 and 10 lanes, synthesis, the four-state reset check, the own checks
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
| `make release-views` | copies the views that the repository keeps into `views/` |
| `make picture` | draws the layout picture above |

| folder | content |
|---|---|
| `doc/` | specification, interface, arithmetic, floorplan, integration notes, release notes, own checks, design review |
| `views/` | hand-off views of release 1.0, made by `make views` |
| `model/` | bit-exact reference model and its tests |
| `rtl/` | SystemVerilog of the slice |
| `tb/` | top-level testbench, engine testbench and the memory models |
| `tests/` | bench cases from the model, the own checks' benches and bad inputs |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | flow settings and the floorplan, grid, scan, clock, route, ECO and view scripts |
| `signoff/` | sign-off configuration, locked limits, own check scripts |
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
  the specification.
