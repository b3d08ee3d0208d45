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

## Release 2.3

Release 2.3 is built from commit `5408028` (later commits are records and
documents only). It mends the sequencer and lays out both parts again:

- **Rejected new units.** A rejected new unit still has its sample beats
  taken and discarded, but its ring place was freed when its `rec_` error
  beat left, often hundreds of cycles before the last of them. With eight
  more descriptors accepted meanwhile, the ring index aliased, and a later
  unit's beats were mixed with the rejected unit's, `smp_ready` could rise
  with no beat owed, or the slice stopped taking beats. Reconstruction now
  takes a rejected new unit only after its last beat has been drained, so its
  `rec_` error beat leaves after that beat and no entry leaves the ring
  before the sample queue has passed it. Legal traffic is unchanged in every
  cycle. The illegal case gains three groups that fail on the previous RTL
  and pass now, and two assertions hold the sample pointer within the ring
  (run `seq_01`).
- **Rules of the interface.** The interface description and the
  specification now state what a reader had to guess: when a rejection is
  counted, the exact rule of `desc_ready`, the longest wait for `desc_ready`
  after a core reset, a request held through a register reset, the counts
  kept by a register reset, withdrawn offers, and the queued latencies as
  bounds at every lane count (run `latency_01`).
- **New layouts.** Both parts were synthesized and laid out again by the
  same scripts and settings, and timing closed in the flow at the first
  attempt. Their abstracts and pin orders equal release 2.2's byte for
  byte. The integration notes give the new clock, port and row figures, and
  the skew budgets between neighbouring slices fell (runs `integration_03`,
  `row_02`, `ir_03`).
- `make release-2.2` rebuilds release 2.2 from commit `849e79d`.

From a clean checkout of `5408028`, `make signoff` built both layouts and
their views, equal byte for byte to those that runs `signoff_19` to
`signoff_21` signed off with `--record`, and gave `SIGNOFF PASS` for
`signoff/tqr.toml`, `signoff/tqr_1200.toml` and `signoff/tqr_compact.toml`
with every own check passing, the row checks included (run `signoff_22`).
`signoff run ... --release` on each of the three configurations in that
checkout gave `SIGNOFF PASS` with nothing open (run `release_07`).

Some lines of `make signoff` in run `signoff_22`:

```
SIGNOFF PASS tqr: 30 passed; not applicable: frozen, antenna, levels, faults
SIGNOFF PASS tqr_1200: 30 passed; not applicable: frozen, antenna, levels, faults
SIGNOFF PASS tqr_compact: 30 passed; not applicable: frozen, antenna, levels, faults
liberty figures: every figure of the notes agrees with the Liberty views
row timing mission_833_SS_func: pass
row timing compact_943_FF_func: pass
make signoff: the three sign-off runs and the own checks passed
```

### A row of four slices

| question | mission's part | compact part | run |
|---|---|---|---|
| skew budget between neighbouring clock pins | east lags by 45 ps at most, leads by 400 ps at most | lags by 50 ps, leads by 520 ps | `row_02` |
| setup between slices at SS, zero skew | +532.7 ps at 943 ps, +422.7 ps at 833 ps | +543.8 ps | `row_02` |
| hold between slices at FF and TT, zero skew | +69.3 ps, +97.5 ps | +72.9 ps, +101.9 ps | `row_02` |
| worst static drop over the four bump phases | 1.04% (833 ps) | 1.09% (slice 2, VDD) | `ir_03` |
| placement grid, on the tracks and the site grid | 1.728 um in x, 8.64 um in y; row pitch 146.88 um (145.728 um on the tracks alone) | 1.728 um, 8.64 um; abutted at 138.24 um | `make pin-tracks` |
| `core_clk` latency after the pin, SS and FF | 181.2 ps, 114.4 ps | 180.9 ps, 113.6 ps | `make liberty-figures` |
| largest input hold at the pin, FF | 90.1 ps (`smp_pred[79]`) | 86.0 ps (`desc_height[0]`) | `make liberty-figures` |

The budget is the largest skew at which setup and hold between slices
still pass, less 20 ps. Release 2.2's layouts allowed a lag of 50 ps and
leads of 430 and 540 ps. Abutment has not been checked for DRC, since the
sign-off reads one block's GDS. The integration notes (doc/integration.rst,
Slices in a row) give the figures in full.

### The mission's part

| target | required | 2.3 at 833 ps | 2.3 at 943 ps | 2.2 at 833 ps |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps | setup slack at least 0 | +21.0 ps | +131.0 ps | +22.0 ps |
| hold at FF (and SS, TT), 8 ps | at least 0 | +8.6 ps | +8.6 ps | +8.8 ps |
| scan shift mode, 10 ns, scan enable free | met | +786 ps, +8.6 ps | the same | +787 ps, +8.8 ps |
| power at the workload, TT | 56.0 mW at most | 51.23 mW | 48.73 mW | 51.18 mW |
| power split: internal, switching, leakage | | 15.02, 6.80, 1.40 mW | 13.30, 6.02, 1.40 mW | 14.88, 6.91, 1.40 mW |
| power split: clock, sequential, combinational, macro | | 3.41, 5.86, 7.37, 34.60 mW | 3.02, 5.19, 6.53, 33.99 mW | 3.24, 5.92, 7.43, 34.59 mW |
| SLVT share of cells | 32% at most | 4.71% | the same layout | 4.17% |
| 16x16 forward side, 4x4 closed-loop latency | 1,024 and 120 cycles, and exactly 928 and 83 | 928, 83 | 928, 83 | 928, 83 |
| static IR drop, worst rail | 3% at most | 1.04% | 1.01% | 1.01% |
| port registers' clock arrival | 47 ps of the mean | 27.7 ps at SS | the same | 27.4 ps |
| memory clock pins | 30 ps of the flops' mean | -19.0 to -6.9 ps at SS (`integration_03`) | the same | -24.2 to -2.5 ps |
| scan chains, spares | 24, 500 flops a chain at most; 35 groups | 24, 10,093 flops; 35 groups, 420 cells | the same | the same |
| outline, pins, pin order | equal to release 1.2's | equal (145.726 um die, 998 signal pins) | the same | equal |
| utilization | 70% at most (floorplan check) | 65.5% (sign-off: 66.0%), density 63.3% outside macros and halos | the same | 65.6% (sign-off: 66.1%) |
| global route overflow | none | 37 tracks, detailed route clean (open) | the same | 25 tracks |
| placed cells | about 50,000 | 59,175 (47,842 synthesized) | the same | 59,527 (48,586) |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's, 0 router violations | the same | the same |
| coverage, mutants | 90%, 85% and 70% | 100.00% lines, 99.80% branches; 29 of 30 and 17 of 20 | the same | the same |

The figures are those of runs `signoff_20` (833 ps) and `signoff_21`
(943 ps), and the SLVT share that of the own check on the final layout.

### The compact part

| target | required | compact part at 943 ps (`signoff_19`) | release 2.2 |
|---|---|---|---|
| die area | at most 19,112 um2 | 19,110.3 um2 (138.24 um square); 90.0% of release 2.0's 21,236 um2 | the same |
| core | | 133.92 um square, 17,934.6 um2; 2.16 um pin margin on every edge | the same |
| utilization, density outside macros and halos | 76% at most (floorplan check, doc/floorplan.rst) | 71.8% (sign-off: 72.3%), 72.3% | 71.7% (sign-off: 72.2%), 72.2% |
| core clock at SS, setup | at least 0 | +25.6 ps | +26.5 ps |
| hold at FF (and SS, TT) | at least 0 | +9.1 ps | +8.7 ps |
| scan shift mode | met | +788 ps, +9.1 ps | +787 ps, +8.7 ps |
| power at the workload, TT | 56.0 mW at most | 48.36 mW (internal 13.06, switching 5.91, leakage 1.39; clock 2.85, sequential 5.27, combinational 6.25, macro 33.99) | 48.24 mW |
| SLVT share of cells | 32% at most | 4.16% | 4.12% |
| static IR drop | 3% at most | 1.01% on VSS, 0.89% on VDD, from the part's own feed points | 1.02%, 0.89% |
| 16x16 forward side, 4x4 latency | exactly 928 and 83 cycles | 928, 83 | 928, 83 |
| memory clock pins | 30 ps of the flops' mean | -14.8 to -5.1 ps at SS (`integration_03`) | -27.4 to -6.9 ps |
| global route overflow | none | 42 tracks (open), detailed route clean | 11 tracks |
| cells | | 57,491 placed, 47,266 synthesized | 57,257, 47,040 |
| chains, spares | 24 chains, 500 flops at most; 35 groups | 24 chains, 10,093 flops; 35 groups, 420 cells | the same |
| coverage, mutants | 90%, 85% and 70% | 100.00%, 99.80%; 29 of 30 and 17 of 20 | the same |

![Layout of the compact part: the same plan in a 138.24 um square](doc/images/tqr_compact_layout.png)

Some lines of the compact part's sign-off report (run `signoff_19`):

```
PASS  slack        36 of 36 items passed, 450 s
PASS  ir           2 of 2 items passed, 1578 s
PASS  gatesim      24 of 24 items passed, 1651 s
PASS  mutants      2 of 2 items passed, 1765 s
PASS  goals        10 of 10 items passed, 0 s
SIGNOFF PASS tqr_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
```

One target stays open in both parts: global route overflow, with 37 tracks
in the mission's part and 42 in the compact part, each gcell one or two
tracks over, and detailed routing clean. Every overflowed gcell lies in the
strip under the north edge (y above 128 um in the mission's part and above
120 um in the compact part), where the pass-through bus and the quantizer's
logic meet (run `area_01`). Release 2.2's layouts of the same plan had 25
and 11 tracks, so the figure moves with each placement of the same scripts.
Three attempts on the compact part (a lower placement density, the band
held to 50% density, the bank columns one step south) each raised it, to
26, 40 and 52 tracks (run `compact_01`). Smaller outlines (136.08 and
133.92 um) detail-route clean and close in the flow, but with 127 and 110
tracks of global overflow. What else was noticed and left is in the release
notes.

## Earlier releases

| release | commit | what it is | rebuilt by |
|---|---|---|---|
| 2.2 | `849e79d` | release 2.1's parts unchanged, with the row checks (timing across an abutment, latency and hold at the pin, bump phases, pin tracks) and the bench's decision-point units (runs `row_01`, `ir_02`, `qp_02`, `signoff_18`, `release_06`) | `make release-2.2` |
| 2.1 | `ed8da4c` | the compact part (138.24 um square, 943 ps) beside the mission's part, each memory clock gate with a tree buffer of its own, a bench unit at every QP, 35 spare groups in both parts (runs `signoff_14` to `signoff_17`, `release_05`) | `make release-2.1` |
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
(doc/release_notes.rst), and the tables above give release 2.2's, which are
release 2.1's, beside release 2.3's. At commit `347a9c3`, a clean checkout's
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
with its ASAP7 platform, OpenROAD, OpenSTA, Verilator and Python 3 with pytest.

The test command is `make ci`. It runs the model tests, lint, the bench with
coverage and mutants, the engine bench at 6 to 10 lanes, synthesis, the
four-state reset check, the own checks on their bad inputs, the Liberty and
pin-track checks of the committed views, the flow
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
| `make signoff` | builds both parts' layouts and views, runs the whole sign-off of the mission's part at 943 and at 833 ps and of the compact part at 943 ps, the own checks of both layouts, and the row checks |
| `make row-timing`, `make row-sweep` | time four abutted slices of each part at the skew budget, or search the largest skew each way |
| `make liberty-figures`, `make pin-tracks` | hold the integration notes' latency and hold figures to the Liberty views, and place each part's pins on the tracks in a row |
| `make ir-phases` | runs the sign-off's drop analysis at the four bump phases of a row of each part |
| `make synth-compact`, `make place-compact`, `make gds-compact`, `make views-compact` | the compact part's synthesis at 943 ps, placement, layout and views |
| `make compact-trial` | lays out the compact part's netlist in another outline or with another setting, up to the timing ECO |
| `make release-1.0` to `make release-2.2` | rebuild and sign off an earlier release in a worktree of its commit |
| `make views` | writes the mission's part's hand-off views into `build/views` |
| `make views-match` | holds the built abstract's outline, pins and pin order to release 1.2's |
| `make stage-timing`, `make port-timing` | setup slack by stage group, and insertion delay and port timing at both clocks |
| `make memory-access` | counts the memories' accesses at the power workload |
| `make release-views` | copies the views that the repository keeps into `views/` |
| `make qp-scale-bad`, `make qp-scale-sweep` | plant scale-table errors that the bench must catch: eight in CI, every entry changed by one in the sweep |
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
| `signoff/` | sign-off configurations (`tqr`, `tqr_1200`, `tqr_compact`), locked limits, feed points of each part, own check scripts, and the row checks with their constraints |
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
- Release 2.3's benches are release 1.2's, locked; hold assertions in the RTL
  check the register gates and the sequencer's ring in every bench run. The
  generated cases changed (the QP sweep of release 2.1, the decision-point
  units of release 2.2 and the drained rejected units of release 2.3), not
  the bench code.
