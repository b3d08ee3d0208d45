# TQR slice

The TQR slice is the transform, quantization and reconstruction stage of one
rate-distortion stream of an AVS3 video encoder. It takes a coding unit of 4
to 32 samples a side, forms and holds its residuals, and runs the closed loop
of forward transform (DCT-II, DST-VII or DCT-VIII, with sub-block splits and
implicit selection), quantization with a programmable dead zone and parity
adjustment, dequantization, inverse transform and reconstruction. Levels
leave for entropy coding and reconstructed samples for the intra neighbor
buffer. The slice is hardened as one block, `tqr`, in ASAP7 with 10 SRAM macros,
and signed off at 833 ps (1.2 GHz) and at 943 ps (1.06 GHz).

![Layout of the tqr block: residual memory north-west, forward banks west and inverse banks east of the central channel, prediction memory south-east, pass-through band along the north edge](doc/images/tqr_layout.png)

## Release 2.0

Release 2.0 is built from commit `347a9c3` (later commits are records and
documents only). It is the 1.2 GHz speed grade: the same slice, cycle for
cycle as release 1.2 at every port, closed at 833 ps in the outline, pins
and pin order of release 1.2, and signed off on the one layout at 833 ps
(`signoff/tqr_1200.toml`) and at the mission's 943 ps (`signoff/tqr.toml`).
Release 1.2's layout missed 833 ps by 81 ps in the lanes, the quantizer,
the dequantizer and the issue units (runs/timing_01); the flow repaired it
to +19.0 ps with the RTL unchanged (runs/timing_02). Three RTL changes then
took work out of the stages that needed the most SLVT cells, without
adding a stage (runs/timing_03):

| change | stage it shortens | SLVT share after recovery |
|---|---|---|
| none (release 1.2's RTL at 833 ps) | | 7.63% |
| the quantizer's capture stage holds a queue, so that no step selection lies before the multipliers | quantizer multiply half | 6.73%, with the next change |
| the dequantizer's scale and shift are looked up in front of the network's inverse operand register (7 flops) | dequantizer first stage | |
| the inverse lanes read DST-VII from a table, as the forward lanes do | inverse kernel lookup | 5.03% |

Every cycle count is release 1.2's, and the locked benches check 928 and
83 cycles exactly in both configurations. The layout scripts and settings
are those of release 1.2 at the new period. The crossing and reset bounds
are a fixed 833 ps in every mode, the port budgets stay the mission's in
ps, and the hand-off has an SDC for each bin (`views/tqr.sdc` at 943 ps and
`views/tqr_1200.sdc` at 833 ps).

`signoff run` gave `SIGNOFF PASS` for both configurations (runs
`signoff_11` and `signoff_12`, runs/signoff_11_release_2_0.rst). From a
clean checkout of `347a9c3`, `make signoff` builds the layout and views
once, signs off both configurations and runs the own checks; it gave
`SIGNOFF PASS` for both with every own check passing, in 59 minutes, and a
layout byte for byte that of `signoff_11` (run `signoff_13`). `signoff run
signoff/tqr_1200.toml --release` and `signoff run signoff/tqr.toml
--release` each gave `SIGNOFF PASS` with nothing open (run `release_04`).
The views
are in views/, and their LEF pins, outline and pin order equal release
1.2's (`make views-match`). The release notes are in doc/release_notes.rst
and the integration notes, with the insertion delay and port timing at both
clocks, in doc/integration.rst. Figures that rest on the memories are
estimates, because the kit gives them a typical view only.

## Earlier releases

| release | commit | what it is | rebuilt by |
|---|---|---|---|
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

## Targets and results

Release 2.0's figures come from runs `signoff_11` (833 ps) and `signoff_12`
(943 ps) on the one layout, release 1.2's from run `signoff_09`. The targets
beyond the locked limits are goals in both configurations, each with its
reason.

| target | required | 2.0 at 833 ps | 2.0 at 943 ps | 1.2 at 943 ps |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps | setup slack at least 0 | +19.7 ps | +129.7 ps | +28.9 ps |
| hold at FF (and SS, TT), 8 ps | at least 0 | +9.0 ps | +9.0 ps | +8.8 ps |
| scan shift mode, 10 ns, scan enable free | met | +788 ps, +9.0 ps | the same | +857 ps, +8.8 ps |
| crossing and reset bounds | 833 ps in every mode | 833 ps | 833 ps | 943 ps |
| power at the workload, TT | 56.0 mW at most | 51.12 mW | 48.63 mW | 48.34 mW |
| power split: internal, switching, leakage | | 14.86, 6.85, 1.40 mW | 13.16, 6.06, 1.40 mW | 13.04, 5.90, 1.40 mW |
| power split: clock, sequential, combinational, macro | | 3.21, 5.92, 7.40, 34.59 mW | 2.84, 5.25, 6.56, 33.98 mW | 2.83, 5.23, 6.30, 33.98 mW |
| SLVT share of cells | 32% at most | 5.03% | the same layout | 5.36% |
| 16x16 forward side | 1,024 cycles, and exactly 928 | 928 cycles | 928 cycles | 928 cycles |
| 4x4 closed-loop latency | 120 cycles, and exactly 83 | 83 cycles | 83 cycles | 83 cycles |
| pass-through | 2 cycles, no logic | 2 cycles | 2 cycles | 2 cycles |
| static IR drop, worst rail | 3% at most | 1.01% | 0.99% | 1.00% |
| port registers' clock arrival | 47 ps of the mean | 27.8 ps at SS | the same | 22.0 ps |
| memory clock pins | 30 ps of the flops' mean | within 6 ps at SS (runs/clock_01) | the same | -6.1 to +25.9 ps |
| clock-pin slew at TT | 60 ps | 30.3 ps | the same | 30.6 ps |
| scan chains | 24, 500 flops a chain at most | 24, 10,093 flops | the same | 10,086 flops |
| outline, pins, pin order | equal to release 1.2's | equal (145.726 um die, 1,000 pins) | the same | |
| utilization | 70% at most (floorplan check) | 66.0% | the same | 65.0% |
| global route overflow | none | 30 tracks, detailed route clean (open) | the same | 22 tracks |
| placed cells | about 50,000 | 59,572 (48,586 synthesized), 420 of them spares | the same | 56,633 |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's, 0 router violations | the same | the same |
| coverage, mutants | 90%, 85% and 70% | 99.85% lines, 99.60% branches; 29 of 30 and 17 of 20 | the same | 30 of 30, 17 of 20 |

Release 1.2 stays the part for a chip that runs the slices at 1.06 GHz and
counts leakage: its goals against release 1.1 (logic power 14.91 mW and
leakage 1.4456 mW) are not release 2.0's. At 943 ps, 2.0 draws 0.29 mW more
than 1.2, with the same leakage and a lower SLVT share.

Some lines of the sign-off report at 833 ps:

```
PASS  equiv        6 of 6 items passed, 509 s
PASS  slack        36 of 36 items passed, 360 s
PASS  power        4 of 4 items passed, 1177 s
PASS  bench        16 of 16 items passed, 1017 s
PASS  drc          3 of 3 items passed, 1390 s
PASS  mutants      2 of 2 items passed, 1548 s
PASS  goals        11 of 11 items passed, 0 s
SIGNOFF PASS tqr_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
```

One target is not met: the global route ends with 30 tracks of overflow,
one or two tracks on each of 29 gcell edges in the north logic between the
banks and the pass-through band, and detailed routing clears it with no
violation. Release 1.2 made three attempts at the cause in the
pass-through band (22 tracks at best, runs `grt_01` to `grt_03`); each new
placement of release 2.0 moved the overflow (22, 11 and 30 tracks in run
`timing_03`), and no further attempt was made. What else was noticed and
left is listed in the release notes.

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
2.0.

## Using the repository

You need the sign-off command `signoff`, the synthesis, place-and-route,
simulation and equivalence tools of tools/README.rst, OpenROAD-flow-scripts
with its ASAP7 platform, OpenROAD, Verilator and Python 3 with pytest.

The test command is `make ci`. It runs the model tests, lint, the bench with
coverage and mutants, the engine bench at 6 to 10 lanes, synthesis, the
four-state reset check, the own checks on their bad inputs, the flow
through detailed placement, the equivalence check of the placed netlist,
the early sign-off runs of both configurations and the floorplan checks.

| target | what it does |
|---|---|
| `make synth` | synthesizes the RTL into `build/synth/tqr.v` |
| `make place` | runs the floorplan and placement |
| `make gds` | runs the flow to routing, the Vt recovery and timing ECO stages, and the final GDS |
| `make signoff` | builds the layout and views once, runs the whole sign-off at 943 and at 833 ps, and the own checks |
| `make release-1.0`, `make release-1.1`, `make release-1.2` | rebuild and sign off an earlier release in a worktree of its commit |
| `make views` | writes the hand-off views into `build/views` |
| `make views-match` | holds the built abstract's outline, pins and pin order to release 1.2's |
| `make stage-timing`, `make port-timing` | setup slack by stage group, and insertion delay and port timing at both clocks |
| `make memory-access` | counts the memories' accesses at the power workload |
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
| `constraints/` | SDC of the functional and scan shift modes; the functional core period comes from `TQR_CORE_PERIOD` |
| `flow/` | flow settings and the floorplan, grid, scan, spare-cell, clock, route, recovery, ECO, view, power-breakdown and timing-table scripts |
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
- Release 2.0's benches are release 1.2's, locked; hold assertions in the RTL
  check the new register gates in every bench run.
