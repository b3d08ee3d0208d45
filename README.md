# TQR slice

The TQR slice is the transform, quantization and reconstruction stage of one
rate-distortion stream of an AVS3 video encoder, hardened as one block in
ASAP7 for a core clock of 943 ps.

## Targets and results

| target | required | measured |
|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 943 ps | |
| hold at FF | met | |
| 16x16 forward throughput | 1,024 cycles | |
| 4x4 closed-loop latency | 120 cycles | |
| SLVT share of cells | 32% at most | |
| static IR drop per rail | 3% at most | |

## Building

The test command is `make ci`. It runs the model tests, lint, the bench and
its mutants on the RTL, synthesis, the four-state reset check on the RTL and
the synthesized netlist, the own checks on their bad inputs, the flow through
global placement, the equivalence check of the placed netlist, the early
sign-off run and the floorplan checks.

| target | what it does |
|---|---|
| `make synth` | synthesizes the RTL into `build/synth/tqr.v` |
| `make place` | runs the floorplan and global placement |
| `make gds` | runs the flow to the final GDS |
| `make signoff` | builds the GDS, runs the whole sign-off and the own checks |
| `make views` | writes the hand-off views into `build/views` |

The tools of each step, and their versions, are listed in tools/README.rst.
