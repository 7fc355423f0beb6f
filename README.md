# Markaryd-XTR cross-track deskew and dropout resynchronizer

This block takes the channel bits of the 16 read detectors of a linear tape drive, recovers each track's bit timing and frame position, stores each track in its own two-port SRAM, and sends the formatter one aligned 256-bit column at a time. It is built in IHP SG13G2 as the top level `deskew_top`, which holds four hardened copies of the partition `track_quad` (four tracks and four `RM_IHPSG13_2P_256x16_c2_bm_bist` SRAMs each). It runs on a 133.33 MHz native or 100 MHz legacy sample clock, a 100 MHz formatter clock and a 25 MHz register ring, in three modes (native, legacy, scan shift) on one layout and one clock tree.

![deskew_top layout](doc/images/deskew_top_layout.png)

The picture shows the routed `deskew_top` from its GDS on Metal3 to Metal5: the four partitions in a row on the south edge, each with its SRAM column in the north-west corner and its routes in the east column and the channels, and the top's logic in the north strip and the east region.

**Status: not signed off.** Both levels are routed, with GDS, and each has had a whole `signoff run` in all three modes at the slow, typical and fast corners; the top's run had finished every check but its DRC deck when the session's runs were stopped. The partition passes 27 checks and fails only `electrical` (four SRAM output pins over their capacitance limit and four scan ports without a port buffer). The top passes 23 checks and fails `electrical`, `slack` (one setup path by 0.125 ns, one output hold by 0.011 ns), `gatesim` (one random start of the final netlist), `clocks` (shift-mode port skew), and `levels` cannot pass while the partition is not signed off. The top's DRC result is not on record: its front-end, well and back-end decks had found nothing, and its other decks were still running. Each failure stands in `signoff/pending` with its figure and cause. The flow has since been changed for both of the partition's causes, and that partition reaches global route with no overflow but is not yet signed off. The RTL of both levels is frozen at commit bc8158f. The outline and pin order are in doc/integration.rst.

## Targets and results

The sign-off figures of the partition come from its whole run on the build of commit 12beca5 (RTL of commit bc8158f), recorded in runs/track_quad_route.rst and runs/signoff.csv. The top's figures come from its whole run on the build of commit cc6bd70 (with the routing hooks of commit d6beb24), recorded in runs/deskew_top_final.rst, and the project's own checks from `make checks` on both levels' sign-off netlists and parasitics. Bench figures come from the partition's sign-off run. The clock mux and loop latency figures come from the runs of those checks recorded in doc/checks.rst, on the databases before routing.

| Target | Limit | Result | Source |
|---|---|---|---|
| Columns to the formatter | at most 4.0 clk_fmt cycles a column | 4.0 | bench run `workload` |
| Unerased bits per track | at least 2.0 bits per clk_trk cycle | 2.0 | bench run `workload` |
| Relock after a dropout | at most 2,048 bits | 1,289 bits, worst phase | bench run `dropout_phases` |
| Loop latency, error to phase word | at most 5 clk_trk cycles | 3 cycles | `make check-loop-latency` |
| Clock mux | no pulse under 3.75 ns, switch within 8 clk_leg cycles | 3.750 ns, 7.08 cycles | `make check-clock-mux`, 400 switches on the placed top |
| Setup slack, every mode, slow corner | not negative | partition +0.505 ns; top -0.125 ns (one path, pending); flat +0.084 ns | sign-off runs; `make check-flat-timing` |
| Hold slack, every mode, fast corner | not negative | partition +0.006 ns; top -0.011 ns (one output, pending); flat -0.152 ns (pending) | sign-off runs; `make check-flat-timing` |
| Clock insertion and skew across partitions | 5.1 ns and 0.7 ns | clk_trk 4.093 ns and 0.601 ns; clk_fmt 3.173 ns and 0.743 ns (pending) | `make check-clock-tree` |
| Partition utilization | 52% | 53.0% placed (about 56% over the rows open to logic), 60.2% routed (pending) | `make check-floorplan-track_quad`, `make check-floorplan-targets` |
| Outline | about 2:1 | 2,880 x 1,440 um | `make check-floorplan-targets` |
| Channels between partitions | at most 25 um | 19.68 um | `make check-floorplan-targets` |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | partition 0.18%; top 0.13% on VDD and 0.07% on VSS, each level with ideal supplies at its own pins | sign-off runs (`ir` logs) |
| DRC, LVS, antennas | no marker | partition clean; top LVS and antennas clean, top DRC not finished | sign-off runs |
| Coverage | 90% of lines and branches | 99.2% lines, 98.1% branches (partition run) | `signoff run --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | partition 28 of 30, 18 of 20; top 27 of 30, 15 of 20 | `signoff run --only mutants`, default draws |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst, findings R1 to R8, S1 to S6 and T1 to T4), the RTL of both levels with `INTERVALS` = 8 and its freeze, the reference model and the self-checking testbench (twelve runs, 23.1 s of simulation), coverage and mutants in CI, the constraints of the three modes for both levels, scan insertion (three clk_trk chains and one clk_fmt chain a partition, three chains at the top), placement, clock trees, routing and GDS of both levels, the partition's views from its routed database (one corner a session), the integration notes with generated pin tables, `make signoff`, and the project's own checks of the four-state simulation, the clock mux, the loop latency and the scan shift (doc/checks.rst).

Open (each in `signoff/pending` with its figure and cause):

- `track_quad:electrical`: `B_DOUT[14]` and `B_DOUT[12]` of SRAM 0 load 71.66 and 67.87 fF against 64 fF at the slow corner, and four scan ports have no port buffer. The flow now places SRAM 0's interface registers beside its pins and gives each scan port a buffer after stitching; that build reaches global route with no overflow and is not yet routed. An ECO that buffered the SRAM outputs on the routed database was tried and dropped (runs/track_quad_route.rst).
- `deskew_top`: slew on one partition-driven net, no top buffer on the 384 detector ports, one setup path of the estimator (-0.125 ns), one ring output's fast hold (-0.011 ns), the final netlist's gate simulation from one random start, shift-mode port skew at the ring, and the levels check.
- The project's own checks: clk_fmt skew across the levels (0.743 ns), the routed partition's utilization (60.2%), and flat hold across the hierarchy (-0.214 ns slow, -0.152 ns fast). The four-state, clock mux, loop latency and scan shift checks pass.
- The stricter antenna deck of the kit on the top's GDS was not run.
- The top's mutant draw with seed 2 catches 25 of 30, under the bar; the default draw and seed 3 pass (doc/verification.rst lists each survivor).
- The bench never toggles `clk_scan` (design.json gives it no period), so scan shift is covered only by `make check-scan-shift` on the netlists.
- The flow's stages rebuild by file date, not content; a stage whose hook script is newer than its result is run again.

## Building

The tools the project needs are on the machine: `signoff` (the project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 platform, Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants of both levels, the partition through placement with its constraint, supply and macro checks, the early sign-off checks of both levels, and the floorplan and pin order checks with their bad cases |
| `make signoff` | Every level from a clean checkout to GDS, the sign-off command on each level (partition first), then the project's own checks |
| `make final-track_quad`, `make final-deskew_top` | One level to its final database and GDS, copied where its sign-off configuration reads them |
| `make abstract-track_quad` | The partition's LEF and one Liberty view per corner from its routed database, each corner in its own session |
| `make check-floorplan-track_quad` | The floorplan and scan targets on the placed partition |
| `make checks` | The project's own checks (doc/checks.rst) |
| `make integration-tables` | The pin tables of doc/integration.rst, generated from the placed databases |

## Documents

- doc/plan.rst: the specification, with the behaviour of every unit, the resets, the modes, the sizes and the RTL freeze.
- doc/interface.rst: ports, protocols and registers.
- doc/floorplan.rst: the floorplan and clocking, derived from the measured cell area.
- doc/integration.rst: the outline and pin order of both levels for the chip.
- doc/verification.rst: the reference model, the testbench, its runs and the mutant draws.
- doc/checks.rst: the project's own checks beside the sign-off command.
- doc/design_review.rst: the review findings and the runs that cover them.
- runs/: the table of runs and a record of each run that decided something.
