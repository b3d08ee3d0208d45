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

## Release 1.2

Release 1.2 is built from commit `af82304`. It is a new implementation
of register file revision 2 (doc/interface.rst), which release 1.1 brought
in as an ECO, at the same clock, outline, pins and pin order, with its power
at the workload cut from 74.44 to 48.34 mW. The power was measured first
and split by unit, clock gate, memory and clock tree (runs/power_01), and
each lever was estimated before its run (doc/power.rst):

| lever | estimate | measured | run |
|---|---|---|---|
| a clock gate for each memory macro, enabled by `ce` | 23.9 mW | 23.9 mW of macro power, 0.41 mW of logic power | power_02 |
| gates on registers that hold their value, zero skip in the inverse lanes | 1.58 mW | 1.41 mW | power_03 |
| Vt recovery on the routed layout | 0.03 mW of leakage | 0.05 mW of leakage, 0.29 mW of logic power | power_04 |
| clock tree at a tighter slew aim | 0.3 to 0.5 mW | 0.34 mW, not kept: global route overflow about eightfold | power_05 |

The release also holds 420 spare cells for a later metal-only change,
repairs hold in the flow again (+8.8 ps at FF), and packs the pass-through's
buffer chains between pin and register, which cut the global route's
overflow from 123 tracks to 22 (runs/grt_02_packed_entries.rst).

From a clean checkout, `make signoff` builds the layout and views, runs the
whole sign-off and the own checks, and gave `SIGNOFF PASS` with every own
check passing, in 33 minutes (run `signoff_10`); `signoff run signoff/tqr.toml --release` gave `SIGNOFF PASS`
with nothing open (run `release_03`). The views are in views/, and their
outline, pins and pin order equal release 1.1's (`make views-match`). The
release notes are in doc/release_notes.rst and the integration notes in
doc/integration.rst. Figures that rest on the memories are estimates,
because the kit gives them a typical view only.

## Earlier releases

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

## Targets and results

Release 1.2's figures come from run `signoff_09`
(runs/signoff_09_release_1_2.rst), whose layout the clean-checkout run
rebuilt from the same commit, and release 1.1's from runs `signoff_07` and
`power_01`. The release targets beyond the locked limits are goals in
signoff/tqr.toml, each with its reason.

| target | required | release 1.2 (signoff_09) | release 1.1 |
|---|---|---|---|
| power at the workload, TT | 56.0 mW at most | 48.34 mW: internal 13.04, switching 5.90, leakage 1.40; clock 2.83, sequential 5.23, combinational 6.30, macro 33.98 | 74.44 mW |
| logic power (power less macro power) | 14.91 mW at most (90% of 1.1's) | 14.36 mW | 16.57 mW |
| leakage | 1.4456 mW at most | 1.404 mW | 1.446 mW |
| SLVT share of cells | 13.40% at most (budget 32%) | 5.36% | 13.40% |
| core clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps | 943 ps, +10 ps in hand | setup slack +28.9 ps | +29.4 ps |
| hold at FF (and SS, TT), 8 ps | met | +8.8 ps at FF | +3.5 ps |
| scan shift mode, 10 ns, scan enable free | met | setup +857 ps, hold +8.8 ps | +896 ps, +3.5 ps |
| config clock, asynchronous | 4 ns | crossings bounded at 943 ps, met | met |
| 16x16 forward side | 1,024 cycles, and 928 at most | 928 cycles | 928 cycles |
| 4x4 closed-loop latency | 120 cycles, and 83 at most | 83 cycles | 83 cycles |
| pass-through | 2 cycles, no logic | 2 cycles | 2 cycles |
| static IR drop per rail | 3% at most | VDD 0.87%, VSS 1.00% | 1.34%, 1.56% |
| port registers' clock arrival | 47 ps of the mean | 22.0 ps at SS | 9.9 ps |
| memory clock pins | 30 ps of the flops' mean | -6.1 to +25.9 ps at SS | within 30 ps (leaf buffers) |
| clock-pin slew at TT | 60 ps | 30.6 ps | 32.4 ps |
| outline, pins, pin order | equal to release 1.1's | equal (145.726 um die, 1,000 pins) | |
| global route overflow | none | 22 tracks, detailed route clean (open, see below) | 206 (release 1.0) |
| placed cells | about 50,000 | 56,633 (46,530 synthesized), 420 of them spares | 55,751 |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's, 0 router violations | the same |
| coverage, mutants | 90%, 85% and 70% | 99.85% lines, 99.61% branches; 30 of 30 and 17 of 20 | 99.8%, 99.6%; 30 of 30, 18 of 20 |

Some lines of the sign-off report of release 1.2:

```
PASS  equiv        6 of 6 items passed, 142 s
PASS  crossings    11 of 11 items passed, 379 s
PASS  bench        16 of 16 items passed, 585 s
PASS  slack        36 of 36 items passed, 673 s
PASS  power        4 of 4 items passed, 777 s
PASS  clocks       16 of 16 items passed, 1272 s
PASS  drc          3 of 3 items passed, 1434 s
PASS  mutants      2 of 2 items passed, 1655 s
PASS  goals        11 of 11 items passed, 0 s
SIGNOFF PASS tqr: 29 passed; not applicable: frozen, antenna, levels, faults, record
```

One target of the release is not met: the global route ends with 22 tracks
of overflow, one on each of 22 gcell edges in the middle of the
pass-through band, where the north inputs' logic needs the tracks that the
pass-through wires leave. Three attempts addressed the cause that run
`grt_01` found, hold and port buffers placed behind the port registers:
delay cells for hold (827 tracks), the first stage clocked early (301), and
packed buffer chains with early first stages (22, kept). Detailed routing
clears the rest with no violation. What else was noticed and left is
listed in the release notes.

## RTL freeze

Release 1.0's RTL was frozen at commit `6ace047`, which sets `LANES` to 9;
release 1.2 adds register file revision 2 and the clock gates to it. The lane
count was made a working parameter from 6 to 10 and then set from measured
counts: of the counts that meet the 1,024-cycle forward side, 9 lanes place
nearest the planned 50,000 cells (runs/synth_02_lane_study.rst). The
outline was fixed at the first RTL freeze (commit `00a836b`) and stays: die
(0, 0) to (145.726, 145.726) um, core (2.16, 2.16) to (143.532, 143.37) um,
21,236 um2 and 19,963 um2, so the larger design raises the utilization
from 55.9% synthesized to 65.0% placed in release 1.2.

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
| `make gds` | runs the flow to routing, the Vt recovery and timing ECO stages, and the final GDS |
| `make signoff` | builds the layout and views, runs the whole sign-off and the own checks |
| `make release-1.0`, `make release-1.1` | rebuild and sign off an earlier release in a worktree of its commit |
| `make views` | writes the hand-off views into `build/views` |
| `make views-match` | holds the built abstract's outline, pins and pin order to release 1.1's |
| `make release-views` | copies the views that the repository keeps into `views/` |
| `make picture` | draws the layout picture above |

| folder | content |
|---|---|
| `doc/` | specification, interface, arithmetic, floorplan, power, integration notes, release notes, own checks, design review |
| `views/` | hand-off views, made by `make views` |
| `model/` | bit-exact reference model and its tests |
| `rtl/` | SystemVerilog of the slice |
| `tb/` | top-level testbench, engine testbench and the memory models |
| `tests/` | bench cases from the model, the own checks' benches and bad inputs |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | flow settings and the floorplan, grid, scan, spare-cell, clock, route, recovery, ECO, view and power-breakdown scripts |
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
  the specification plus the kit's model.
- Release 1.2's bench is release 1.1's, locked; hold assertions in the RTL
  check the new register gates in every bench run.
