# Markaryd-XTR cross-track deskew and dropout resynchronizer

This block takes the channel bits of the 16 read detectors of a linear tape drive, recovers each track's bit timing and frame position, stores each track in its own two-port SRAM, and sends the formatter one aligned 256-bit column at a time. It is built in IHP SG13G2 as the top level `deskew_top`, which holds four hardened copies of the partition `track_quad` (four tracks and four `RM_IHPSG13_2P_256x16_c2_bm_bist` SRAMs each). It runs on a 133.33 MHz native or 100 MHz legacy sample clock, a 100 MHz formatter clock and a 25 MHz register ring, in three modes (native, legacy, scan shift) on one layout and one clock tree.

![deskew_top placed](doc/images/deskew_top_placed.png)

The picture shows `deskew_top` after placement: the four partitions in a row on the south edge, the top's logic in the north strip and the east region.

**Status: not signed off.** The design is placed at full size on both levels. Clock tree, routing, GDS and the whole sign-off run are open.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Columns to the formatter | at most 4.0 clk_fmt cycles a column | 4.0 | bench run `workload`, commit f95c1f1 |
| Unerased bits per track | at least 2.0 bits per clk_trk cycle | 2.0 | bench run `workload`, commit f95c1f1 |
| Relock after a dropout | at most 2,048 bits | 1,289 bits, worst phase | bench run `dropout_phases`, commit f95c1f1 |
| Loop latency, error to phase word | at most 5 clk_trk cycles | 3 cycles by design | specification; netlist check open |
| Placed setup slack, native clk_trk, slow corner | within 5% of the period (-0.375 ns) | +0.963 ns partition, +0.889 ns top | placement runs at commit cc334ef (runs/runs.rst) |
| Partition utilization | 52% | 52.9% | placement run at commit 7dcfa76 |
| Outline | about 2:1 | 2,880 x 1,440 um | doc/floorplan.rst |
| Channels between partitions | at most 25 um | 19.68 um | doc/floorplan.rst |
| Clock insertion and skew, clk_trk and clk_fmt | 5.1 ns and 0.7 ns | open | no clock tree yet |
| Clock mux pulses and switch time | no pulse under 3.75 ns, switch within 8 slow cycles | open | |
| Setup and hold, all modes, slow and fast corners | no negative slack | open | no routed database yet |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | open | |
| DRC and LVS | no marker | open | |

The placed timing figures use ideal clocks and placement parasitics, and the top's figures rest on the partition's Liberty view written from its placed database, so they are estimates.

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst), the RTL of both levels, the reference model and the self-checking testbench (all eleven runs pass under `signoff run --only design,bench`), the constraints of the three modes for both levels, and the flow through placement of both levels at full size.

Open, with their figures in `signoff/pending` and `tb/pending` where the sign-off command reports them:

- clock tree synthesis, routing, GDS and the abstracts of both levels;
- the whole `signoff run` of each level at both corners in every mode;
- the project's own checks of doc/checks.rst on the final netlists;
- coverage of lines and branches, which joins CI at RTL freeze.

## Building

The tools the project needs are on the machine: `signoff` (the project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 platform, Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench and mutants of both levels, the partition through placement with its constraint, supply and macro checks, the early sign-off checks of both levels, and the floorplan check and its bad case |
| `make place-track_quad` | Synthesis, floorplan and placement of the partition |
| `make abstract-track_quad` | The partition's LEF and one Liberty view per corner, each in its own session |
| `make place-deskew_top` | Synthesis, floorplan and placement of the top |
| `make check-floorplan-track_quad` | The floorplan and scan targets on the placed partition |

## Documents

- doc/plan.rst: the specification, with the behaviour of every unit, the resets, the modes and the sizes.
- doc/interface.rst: ports, protocols and registers.
- doc/floorplan.rst: the floorplan and clocking, derived from the measured cell area.
- doc/verification.rst: the reference model, the testbench and its runs.
- doc/design_review.rst: the review findings and the runs that cover them.
- runs/: the table of runs and a record of each run that decided something.
