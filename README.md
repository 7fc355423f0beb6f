# Markaryd-XTR cross-track deskew and dropout resynchronizer

This block takes the channel bits of the 16 read detectors of a linear tape drive, recovers each track's bit timing and frame position, stores each track in its own two-port SRAM, and sends the formatter one aligned 256-bit column at a time. It is built in IHP SG13G2 as the top level `deskew_top`, which holds four hardened copies of the partition `track_quad` (four tracks and four `RM_IHPSG13_2P_256x16_c2_bm_bist` SRAMs each). It runs on a 133.33 MHz native or 100 MHz legacy sample clock, a 100 MHz formatter clock and a 25 MHz register ring, in three modes (native, legacy, scan shift) on one layout and one clock tree.

![deskew_top placed](doc/images/deskew_top_placed.png)

The picture shows `deskew_top` after placement: the four partitions in a row on the south edge, the top's logic in the north strip and the east region.

**Status: not signed off.** Both levels are placed at full size and have clock trees. Routing, GDS and the whole sign-off run are open: the partition's first global route overflows inside its SRAM column (runs/track_quad_global_route.rst).

## Targets and results

Figures from the bench and the sign-off command come from commit 5abd9d2. The layout figures are the flow's own (OpenROAD after clock tree synthesis, slow and fast corners with placement parasitics, 5% derates), not the sign-off command's, and the top's rest on the partition's Liberty views written after its clock tree, so they are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Columns to the formatter | at most 4.0 clk_fmt cycles a column | 4.0 | bench run `workload` |
| Unerased bits per track | at least 2.0 bits per clk_trk cycle | 2.0 | bench run `workload` |
| Relock after a dropout | at most 2,048 bits | 1,289 bits, worst phase | bench run `dropout_phases` |
| Loop latency, error to phase word | at most 5 clk_trk cycles | 3 cycles | `make check-loop-latency` on the partition netlist after its tree |
| Clock mux | no pulse under 3.75 ns, switch within 8 clk_leg cycles | 3.750 ns, 7.08 cycles | `make check-clock-mux`, 400 switches on the placed top |
| Setup slack, native clk_trk | not negative | +0.118 ns partition, +0.665 ns top (slow) | flow after clock tree, runs/runs.rst |
| Hold slack, all modes | not negative | +0.031 ns partition, +0.030 ns top (fast) | flow after clock tree, runs/runs.rst |
| Partition utilization | 52% | 52.4% placed, 59.0% after the tree and hold repair | `make check-floorplan-track_quad`, `make check-floorplan-targets` |
| Outline | about 2:1 | 2,880 x 1,440 um | doc/floorplan.rst |
| Channels between partitions | at most 25 um | 19.68 um | doc/floorplan.rst |
| Coverage | 90% of lines and branches | 99.3% lines, 98.7% branches | `signoff run --only coverage` |
| Mutants, top | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | `signoff run --only mutants`, default draw |
| Mutants, partition | 26 of 30, 14 of 20 | 24 of 30 (pending) | `signoff run --only mutants`, default draw |
| Clock insertion and skew, clk_trk and clk_fmt | 5.1 ns and 0.7 ns | open | needs the routed levels |
| Setup and hold at sign-off, all modes, both corners | no negative slack | open | needs the routed levels |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | open | needs a whole sign-off run |
| DRC and LVS | no marker | open | needs GDS |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst), the RTL of both levels with `INTERVALS` = 8, the reference model and the self-checking testbench (twelve runs, 21 s of simulation), coverage, the constraints of the three modes for both levels, scan insertion (three clk_trk chains and one clk_fmt chain a partition, three chains at the top), placement and clock trees of both levels, and the project's own checks of the four-state simulation, the clock mux, the loop latency and the scan shift (doc/checks.rst).

Open:

- routing, GDS and the abstracts of both levels from routed databases; the partition's global route overflows by 1,482 in its SRAM column, where no vertical layer is free, and three floorplan probes did not remove the crossings (runs/track_quad_route_probes.rst);
- the whole `signoff run` of each level at both corners in every mode, so none of the sign-off command's layout, timing and deck checks has run yet;
- the project's checks of clock insertion and skew, flat timing and the floorplan targets with IR drop, which need the routed levels and fail until then;
- the partition's own mutant draw (24 of 30 caught), listed in `signoff/pending`;
- RTL freeze, with the outline and pin order in an integration document.

## Building

The tools the project needs are on the machine: `signoff` (the project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 platform, Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants of both levels, the partition through placement with its constraint, supply and macro checks, the early sign-off checks of both levels, and the floorplan check and its bad case |
| `make place-track_quad` | Synthesis, floorplan and placement of the partition |
| `make abstract-track_quad` | The partition's LEF and one Liberty view per corner, each in its own session |
| `make place-deskew_top` | Synthesis, floorplan and placement of the top |
| `make check-floorplan-track_quad` | The floorplan and scan targets on the placed partition |
| `make checks` | The project's own checks (doc/checks.rst) |

## Documents

- doc/plan.rst: the specification, with the behaviour of every unit, the resets, the modes and the sizes.
- doc/interface.rst: ports, protocols and registers.
- doc/floorplan.rst: the floorplan and clocking, derived from the measured cell area.
- doc/verification.rst: the reference model, the testbench and its runs.
- doc/checks.rst: the project's own checks beside the sign-off command.
- doc/design_review.rst: the review findings and the runs that cover them.
- runs/: the table of runs and a record of each run that decided something.
