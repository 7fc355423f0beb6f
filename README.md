# Markaryd-XTR cross-track deskew and dropout resynchronizer

This block takes the channel bits of the 16 read detectors of a linear tape drive, recovers each track's bit timing and frame position, stores each track in its own two-port SRAM, and sends the formatter one aligned 256-bit column at a time. It is built in IHP SG13G2 as the top level `deskew_top`, which holds four hardened copies of the partition `track_quad` (four tracks and four `RM_IHPSG13_2P_256x16_c2_bm_bist` SRAMs each). It runs on a 133.33 MHz native or 100 MHz legacy sample clock, a 100 MHz formatter clock and a 25 MHz register ring, in three modes (native, legacy, scan shift) on one layout and one clock tree.

![deskew_top layout](doc/images/deskew_top_layout.png)

The picture shows the routed `deskew_top` from its GDS on Metal3 to Metal5: the four partitions in a row above the south edge, each with its SRAM column in the north-west corner and its routes in the east column and the channels, the detector port buffers in the two rows below them, and the top's logic in the north strip and the east region.

**Status: not signed off.** Both levels are routed, with GDS, and each has been judged by a whole `signoff run` in all three modes at the slow, typical and fast corners. The partition's fourth build passes 25 checks and fails `slack` (the reset's path to one clock gate's enable by 0.145 ns), `clocks` (296 ps clock edges at five read address registers) and `electrical` (one SRAM output at 72.63 fF against 64). The top's fourth build, on that partition, passes 25 checks, with DRC and LVS clean, and fails `electrical` (the buf_1 port buffer of `scan_in[17]` at 323.3 fF against 300), `slack` (output hold of `ring_out_data[0]` by 0.042 ns, under a -3.0 ns hold budget that the constraints have since returned to the specification's 0 ns; with the present constraints the slack check passes on the same database) and `clocks` (190 ps edges at three clock pins against 150 ps). Its `gatesim` check and the other checks' remaining items failed only on pending rows of the third build that this run found mended, and those rows are gone from the list. Each failure stands in `signoff/pending` with its figure and cause, and `levels` cannot pass while the partition is not signed off. The RTL of both levels is frozen at commit bc8158f, and the outline and pin order are in doc/integration.rst. `make signoff` has not yet been run from a clean checkout; the figures below come from builds made stage by stage with the commits named.

## Targets and results

The partition's sign-off figures come from its whole run on its fourth build (flow of commit 69fc923, RTL of commit bc8158f, runs/track_quad_route.rst and runs/signoff.csv). The top's come from its whole run on its fourth build (flow of commit a3225d4 with the partition's fourth build as views and GDS, runs/deskew_top_route4.rst). The project's own checks come from one `make checks` at commit b8226fa on the netlists and parasitics of those two runs, with the floorplan targets judged again on the top's report (doc/checks.rst). Bench figures come from the partition's run.

| Target | Limit | Result | Source |
|---|---|---|---|
| Columns to the formatter | at most 4.0 clk_fmt cycles a column | 4.0 | bench run `workload` |
| Unerased bits per track | at least 2.0 bits per clk_trk cycle | 2.0 | bench run `workload` |
| Relock after a dropout | at most 2,048 bits | 1,289 bits, worst phase | bench run `dropout_phases` |
| Loop latency, error to phase word | at most 5 clk_trk cycles | 3 cycles | `make check-loop-latency` on the final netlists |
| Clock mux | no pulse under 3.75 ns, switch within 8 clk_leg cycles | 3.750 ns, 5.78 cycles | `make check-clock-mux`, 400 switches on the final top netlist |
| Setup slack, every mode, slow corner | not negative | partition -0.145 ns (one reset path, pending); top +0.523 ns; flat +0.187 ns | sign-off runs; `make check-flat-timing` |
| Hold slack, every mode, fast corner | not negative | partition +0.043 ns; top +0.065 ns at the registers; output hold -0.042 ns on `ring_out_data[0]` with the old budget, +0.197 ns with the present constraints; flat -0.001 ns (one path, pending) | sign-off runs; `make check-flat-timing` |
| Clock insertion and skew across partitions | 5.1 ns and 0.7 ns | clk_trk 4.906 ns and 0.502 ns; clk_fmt 3.288 ns and 0.594 ns | `make check-clock-tree` |
| Partition utilization | 52% | 60.5% routed (pending) | `make check-floorplan-targets` |
| Outline | about 2:1 | 2,880 x 1,440 um | `make check-floorplan-targets` |
| Channels between partitions | at most 25 um | 19.68 um | `make check-floorplan-targets` |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | 0.176% on VDD and 0.195% on VSS across the levels (partition 0.107% and 0.108%, top 0.069% and 0.087%) | sign-off runs, `make check-floorplan-targets` |
| DRC, LVS, antennas | no marker | both levels clean (the top's DRC takes the partitions as checked by their own run) | sign-off runs |
| Coverage | 90% of lines and branches | 99.2% lines, 98.1% branches (partition run) | `signoff run --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | partition 28 of 30, 18 of 20; top 28 of 30, 15 of 20 | `signoff run --only mutants`, default draws |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst, findings R1 to R8, S1 to S6, T1 to T4 and U1 to U6), the RTL of both levels with `INTERVALS` = 8 and its freeze, the reference model and the self-checking testbench (twelve runs), coverage and mutants in CI, the constraints of the three modes for both levels, scan insertion (three clk_trk chains and one clk_fmt chain a partition, three chains at the top), placement, clock trees, routing and GDS of both levels, a buffer on every port of both levels, the partition's views from its routed database (one corner a session), the integration notes with generated pin tables, and the project's own checks of the four-state simulation, the clock mux, the loop latency, the scan shift and the clock trees across the levels.

Open (each in `signoff/pending` with its figure and cause):

- `track_quad`: SRAM 2's `B_DOUT[2]` loads 72.63 fF against 64 fF, the reset's path to u_track3's word clock gate misses setup by 0.145 ns, and five read address registers hang on level-3 clock buffers up to 430 um away (296 ps edges at typical against 150 ps). A trial that buffered the far SRAM outputs and long clock wires stopped at global route, where the antenna repair congested (runs/track_quad_route.rst).
- `deskew_top`: the port buffer of `scan_in[17]` (323.3 fF against 300 fF), three clock pins of the column merge hung on a level-5 clk_fmt buffer 950 um away (190 ps edges at typical), and the levels check. The output hold miss of the recorded run is gone with the present constraints (a slack-only run on the same database). The flow now gives the scan inputs buf_4 buffers and holds the clock roots at the strip's centre; that flow is judged at the tree step only (runs/deskew_top_route4.rst).
- The project's own checks: the routed partition's utilization (60.5% against 52%) and flat hold, which misses by 1 ps on one scan path inside u_quad3 at the fast corner. The other five checks pass.
- The top's recorded build predates four fixes that it has not been rebuilt with: each strap over a partition now reaches the stub below it (review U1), the ring outputs' hold budget is the specification's (U2), the clock roots are held at the strip's centre (U3) and the scan inputs have buf_4 port buffers (U5).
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
