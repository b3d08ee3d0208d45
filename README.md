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

## Releases

Main holds revision 2 of the register file (doc/interface.rst), which
release 1.1 brought in as an ECO, and builds release 1.2, a new
implementation of it at the same clock, outline and pins.

| release | commit | what it is | rebuilt by |
|---|---|---|---|
| 1.1 | `99c4f0f` | revision 2 of the register file as a functional ECO on the routed database of release 1.0 (doc/eco.rst) | `make release-1.1` |
| 1.0 | `d47e13d` | first release, 9 MAC lanes an engine | `make release-1.0` |

`make release-1.0` and `make release-1.1` check out the release's commit in
a worktree under `build/releases/` and run its `make signoff` there. At
commit `99c4f0f` that rebuilds and signs off release 1.0 and then release
1.1, each with every own check passing (run `signoff_08`, 63 minutes), and
`signoff run signoff/tqr_eco1.toml --release` gave `SIGNOFF PASS` with
nothing open (run `release_02`). At commit `d47e13d`, `make signoff` gave
`SIGNOFF PASS` with every own check passing (run `signoff_06`), and the
release run gave `SIGNOFF PASS` with nothing open (run `release_01`).
Figures that rest on the memories are estimates, because the kit gives them
a typical timing view only.

## Targets and results

Release 1.1's figures come from run `signoff_07`
(runs/signoff_07_release_1_1.rst), whose layout the release runs rebuilt
from the same inputs, and release 1.0's from run `signoff_05`
(runs/signoff_05_scan_input_hold.rst). Both are signed off against the same
limits.

| target | required | release 1.1 (signoff_07) | release 1.0 (signoff_05) |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps | 943 ps | setup slack +29.4 ps | +29.4 ps |
| hold at FF (and SS, TT), 8 ps | met | +3.5 ps at FF | +8.2 ps |
| scan shift mode, 10 ns, scan enable free | met | setup +896 ps, hold +3.5 ps | +896 ps, +8.2 ps |
| config clock, asynchronous | 4 ns | crossings bounded at 943 ps, met | met |
| 16x16 forward side | 1,024 cycles | 928 cycles | 928 cycles |
| 4x4 closed-loop latency | 120 cycles | 83 cycles | 83 cycles |
| pass-through | 2 cycles, no logic | 2 cycles | 2 cycles |
| SLVT share of cells | 32% at most | 13.4% | 13.4% |
| static IR drop per rail | 3% at most | VDD 1.34%, VSS 1.56% | 1.34%, 1.56% |
| port registers' clock arrival | 47 ps of the mean | 9.9 ps at SS | 9.9 ps |
| core clock insertion delay and skew | reported | 211.5 ps mean, 19.4 ps skew at SS | 211.5 ps, 20.3 ps |
| clock-pin slew at TT | 60 ps | 32.4 ps | 32.4 ps |
| outline | square, fixed at RTL freeze | 145.726 um die, unchanged | 145.726 um die, 64.0% placed |
| placed cells | about 50,000 | 55,751 (46,541 synthesized) | 55,655 (46,084) |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's, 0 router violations | the same |
| coverage, mutants | 90%, 85% and 70% | 99.8% lines, 99.6% branches; 30 of 30 and 18 of 20 | 99.8%, 99.6%; 30 of 30, 18 of 20 |
| ECO: cells added, removed, resized, moved | 160, 65, 0, 0 at most | 147, 51, 0, 0 | |
| ECO: nets rerouted | 375 at most | 322 | |

The ECO's own targets come from its plan's estimate (doc/eco.rst). Some
lines of the sign-off report of release 1.1:

```
PASS  frozen       11 of 11 items passed, 132 s
PASS  slack        36 of 36 items passed, 378 s
PASS  crossings    11 of 11 items passed, 410 s
PASS  equiv        6 of 6 items passed, 420 s
PASS  bench        16 of 16 items passed, 1183 s
PASS  drc          3 of 3 items passed, 1532 s
PASS  mutants      2 of 2 items passed, 1694 s
PASS  goals        9 of 9 items passed, 0 s
SIGNOFF PASS tqr_eco1: 30 passed; not applicable: antenna, levels, faults, record
```

Nothing is open. The hold slack of release 1.1 is thinner than that of
release 1.0, on a scan link between two new flops on different clock
leaves. What was noticed and left is listed in the release notes: the
global route of release 1.0 leaves an overflow of 206 tracks at the
pass-through pin entries, which detailed routing clears with no violation
(the ECO's incremental route had none), and the drop analysis feeds each
rail at assumed bump positions.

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
coverage and mutants, the
engine bench at 6, 8, 9 and 10 lanes, synthesis, the four-state reset
check, the own checks on their bad inputs, the flow through detailed
placement, the equivalence check of the placed netlist, the early sign-off
run and the floorplan checks.

| target | what it does |
|---|---|
| `make synth` | synthesizes the RTL into `build/synth/tqr.v` |
| `make place` | runs the floorplan and placement |
| `make gds` | runs the flow to the final GDS |
| `make signoff` | builds the layout and views, runs the whole sign-off and the own checks |
| `make release-1.0`, `make release-1.1` | rebuild and sign off an earlier release in a worktree of its commit |
| `make views` | writes the hand-off views into `build/views` |
| `make release-views` | copies the views that the repository keeps into `views/` |
| `make picture` | draws the layout picture above |

| folder | content |
|---|---|
| `doc/` | specification, interface, arithmetic, floorplan, integration notes, release notes, own checks, design review |
| `views/` | hand-off views, made by `make views` |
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
