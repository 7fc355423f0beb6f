# Markaryd-XTR cross-track deskew and dropout resynchronizer

This block takes the channel bits of the 16 read detectors of a linear tape drive, recovers each track's bit timing and frame position, stores each track in its own two-port SRAM, and sends the formatter one aligned 256-bit column at a time. It is built in IHP SG13G2 as the top level `deskew_top`, which holds four hardened copies of the partition `track_quad` (four tracks and four `RM_IHPSG13_2P_256x16_c2_bm_bist` SRAMs each). It runs on a 133.33 MHz native or 100 MHz legacy sample clock, a 100 MHz formatter clock and a 25 MHz register ring, in three modes (native, legacy, scan shift) on one layout and one clock tree.

![deskew_top layout](doc/images/deskew_top_layout.png)

The picture shows the routed `deskew_top` of the release rebuild (commit dadf9df) from its GDS on Metal3 to Metal5: the four partitions in a row above the south edge, each with its SRAM column in the north-west corner and its routes in the east column and the channels, the detector port buffers in the two rows below them, and the top's logic in the north strip and the east region.

**Status: release 1.0 is commit dadf9df. Both levels pass the sign-off command, and the block is not signed off.** `make signoff SIGNOFF_FLAGS=--record` rebuilt both levels from a clean checkout of dadf9df in 72 minutes (runs/signoff_rebuild.rst). The command gives `SIGNOFF PASS track_quad: 29 passed` and `SIGNOFF PASS deskew_top: 30 passed`, in all three modes at the slow, typical and fast corners, with DRC (the kit's main rules at the top) and LVS clean. Seven of the project's eight own checks pass. `check-clock-mux-timed` fails: with the sign-off delays the narrowest clk_trk pulse is 3.710 ns high at the clock mux output, 3.745 ns low at the scan clock mux and 3.611 ns low at the tree's worst sink, against 3.75 ns, which is exactly half the native period. Three attempts at it have been made (runs/clock_mux_duty.rst), and it stands in `signoff/pending`. The RTL of both levels was frozen at commit bc8158f and has changed twice since, each for the reason in its commit message: 18129ae (a reset path to three clock gate enables that missed setup) and c0f587a (the clock mux's enable races in the failing zero-delay `check-clock-mux`, with a NAND merge that delays both edges alike). The outline and pin order are in doc/integration.rst. Commits after dadf9df change only documents, run records and the reason given in `signoff/pending`. The chip stand-in run (`make standin-deskew_top`) was added later. It reads the release's views and changes no flow stage.

## Targets and results

Every figure below comes from the release rebuild of commit dadf9df by `make signoff SIGNOFF_FLAGS=--record`: the sign-off command's runs of both levels (runs/signoff.csv holds their recorded figures) and the project's own checks that `make signoff` ran after them on the sign-off netlists and parasitics (doc/checks.rst). Bench figures come from the top's run.

| Target | Limit | Result | Source |
|---|---|---|---|
| Columns to the formatter | at most 4.0 clk_fmt cycles a column | 4.0 | bench run `workload` |
| Unerased bits per track | at least 2.0 bits per clk_trk cycle | 2.0 | bench run `workload` |
| Relock after a dropout | at most 2,048 bits | 1,289 bits, worst phase | bench run `dropout_phases` |
| Loop latency, error to phase word | at most 5 clk_trk cycles | 3 cycles | `check-loop-latency` on the final partition netlist |
| Clock mux, zero delay | no pulse under 3.75 ns, switch within 8 clk_leg cycles | narrowest pulse 3.750 ns, slowest switch 4.84 cycles (5.58 into legacy) | `check-clock-mux`, 400 switches on the final top netlist |
| Clock mux, with the sign-off SDF | no pulse under 3.75 ns | 3.710 ns high at the mux output, 3.745 ns low at the scan clock mux, 3.611 ns low at the worst sink, slow corner (3.733, 3.747 and 3.690 ns fast) (pending) | `check-clock-mux-timed` |
| Setup slack, every mode, slow corner | not negative | partition +0.514 ns; top +0.526 ns; flat +0.389 ns | sign-off runs; `check-flat-timing` |
| Hold slack, every mode, fast corner | not negative | partition +0.037 ns; top +0.048 ns (shift); flat +0.003 ns (shift) | sign-off runs; `check-flat-timing` |
| clk_trk insertion and skew across partitions | 5.1 ns and 0.7 ns | 3.491 ns and 0.403 ns, native and legacy | `check-clock-tree` |
| clk_fmt insertion and skew across partitions | 5.1 ns and 0.7 ns | 3.072 ns and 0.468 ns, native and legacy | `check-clock-tree` |
| Clock pin slew, typical corner | 150 ps | partition 56.2 ps; top 66.4 ps | sign-off runs |
| Partition utilization | 52%, as placed | 52.5% placed; 59.5% routed, with the tree and repairs | `check-floorplan-targets` |
| Outline | about 2:1; 4,148,000 and 665,700 um2 at most | 2,880 x 1,440.18 um (4,147,718 um2); partition 640.32 x 1,039.50 um (665,613 um2) | `check-floorplan-targets`; sign-off goals |
| Channels between partitions | at most 25 um | 19.68 um | `check-floorplan-targets` |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | 0.191% on VDD and 0.185% on VSS across the levels (partition 0.119% and 0.102%, top 0.072% and 0.083%) | sign-off runs, `check-floorplan-targets` |
| DRC, LVS, antennas | no marker | both levels clean; the top's DRC ran the kit's main rules | sign-off runs |
| Power, workload | none | partition 21.6 mW, top 110.6 mW | sign-off runs |
| Coverage | 90% of lines and branches | 99.4% lines, 98.7% branches (top run) | sign-off runs |
| Mutants | 85% of 30, 70% of 20 in control | partition 28 of 30, 18 of 20; top 29 of 30, 15 of 20 | sign-off runs, default draws |

## Release

Release 1.0 is commit dadf9df. It is released without sign-off, because the timed clock mux simulation fails
after three attempts, and the commits after it change only documents, run records and the reason in `signoff/pending`. Its figures are those of
the table above, from a clean `make signoff SIGNOFF_FLAGS=--record` of dadf9df (runs/signoff_rebuild.rst). The
command's release bars were run on the same sign-off databases, each level in a folder of its own:
`SIGNOFF PASS track_quad: 30 passed` and `SIGNOFF PASS deskew_top: 31 passed`, with `record` within 2% of runs/signoff.csv at both levels. The hand-off views of both levels were built from the same databases by `make
views`, and every view passed its check (runs/views.rst). The open items below go with the release, each
with its figure and cause.

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst, findings R1 to R8, S1 to S6, T1 to T4, U1 to U6, V1 to V7, W1 to W4 and X1 to X3), the RTL of both levels with `INTERVALS` = 8 and its freeze, the reference model and the self-checking testbench (twelve runs), coverage and mutants in CI, the constraints of the three modes for both levels, scan insertion (three clk_trk chains and one clk_fmt chain a partition, three chains at the top), placement, clock trees with the top's balance across the levels, routing, the ECO stage on the routed database of both levels, GDS, a buffer on every port of both levels, the partition's views from its routed database (one corner a session), the integration notes with generated pin tables, the hand-off views by `make views`, stage reuse by content stamps, `make signoff` from a clean checkout, the sign-off of both levels by the command, and the project's checks of the four-state simulation, the zero-delay clock mux, the loop latency, the scan shift, the clock tree, the floorplan targets and flat timing.

Open:

- The clock mux with the sign-off SDF (`signoff/pending`). The specification's 3.75 ns is exactly half the native period, so any difference between the rise and fall delays from the pad puts one phase of clk_trk under it. Three attempts were made. A NAND merge of inverted gated clocks and pad clocks that reach the gates through inverter pairs are in the design. They bring the scan clock mux's output to within 5 ps of the limit, but the merge passes a falling edge 40 ps early (3.710 ns high at its output), and the tree's buffers add 0.139 ns of fall lag on the way to the worst sink (3.611 ns low). The third attempt, clk_trk's tree built from inverter pairs sized for equal edges, brought the worst sink to 3.726 ns but left the merge at 3.714 ns, and under the kit's Liberty revision 0.1.4 it failed flat hold by 0.129 ns, so it was taken out again. Whether the limit allows a duty-cycle tolerance is a question for the customer.
- Flat shift-mode hold at the fast corner is +0.003 ns, the least margin of any figure. The top's own run gives +0.048 ns. Most of the gap is the Liberty revision (next item): the same flat session gives +0.037 ns with the revision that the sign-off command reads.
- A clk_ring reset or a write of `CLOCK_SELECT` within eight clk_leg cycles of the last can open both clock gates (review finding W1). The interface forbids it; no bench run drives it.
- The bench runs scan mode only with `scan_en` low, so scan shift and the clock gates' test enables are covered by `check-scan-shift` on the netlists.
- Hand-off views (runs/views.rst): the top's GDS holds the shapes of 217 cells twice, because its merge reads them from the cell libraries and from the partition's GDS, and no run has yet read the top's models.
- The top's abstract gives no supply pins on the straps over the partitions, apart from the west region, the channels and the east region, so a chip strap over the partitions reaches only 9 VDD and 4 VSS straps of the block. The chip stand-in run found it on the views of release 1.0 (runs/deskew_top_standin.rst), where it routed all 544 ports with no access error or violation.
- `make check-models-deskew_top` read the top's models against flat timing (runs/deskew_top_models.rst): their setup and hold arcs hold no derates, so under the 5% derates they are optimistic by up to 0.27 ns at the slow corner, and it stands in `signoff/pending`.
- The top's DRC in `make signoff` runs the kit's main rules only; the extra rules take over two hours at the top.
- The flow and the sign-off command read the kit's Liberty files as copied into the flow's platform (revision 0.1.3), and the project's own checks read those of the PDK (revision 0.1.4, with a range of capacitance on each input pin). Flat hold at the fast corner is +0.037 ns with 0.1.3 and +0.025 ns (native) or +0.003 ns (shift) with 0.1.4, measured on the rebuild of 9dabb29 (doc/checks.rst). Sign-off with revision 0.1.4 has not been run.

## Building

The tools the project needs are on the machine: `signoff` (the project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 platform, Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout. `build/` holds every result and is never committed.

A flow stage keeps its results while the content of everything it reads is unchanged, whatever the file dates. Its stamp in `build/LEVEL/stamps` holds the hashes of its inputs and of the earlier stages' inputs (mk/stamps.mk), so a new checkout over a kept `build/` redoes nothing and a changed input redoes its stage and every later one (runs/content_stamps.rst). `make adopt-LEVEL` writes the stamps of a build made before them.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants of both levels, the partition through placement with its constraint, supply and macro checks, the early sign-off checks of both levels, and the floorplan and pin order checks with their bad cases |
| `make signoff` | Every level from a clean checkout to GDS, the sign-off command on each level (the partition's run beside the top's build), then the project's own checks; about 80 minutes on 15 cores with the pinned job counts. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv. The top's DRC runs the kit's main rules only (`extra_rules = false` in signoff/deskew_top.toml), since the extra rules take over two hours on the top |
| `make final-track_quad`, `make final-deskew_top` | One level to its final database and GDS, through the ECO stage (`make eco-LEVEL`: load and hold repair on extracted wires, and the top's leaf splits), copied where its sign-off configuration reads them |
| `make abstract-track_quad` | The partition's LEF and one Liberty view per corner from its routed database, each corner in its own session |
| `make check-floorplan-track_quad` | The floorplan and scan targets on the placed partition |
| `make checks` | The project's own checks (doc/checks.rst) |
| `make integration-tables` | The pin tables of doc/integration.rst, generated from the placed databases |
| `make views` | The hand-off views of both levels in build/views/, from their final databases, and the check of every view (`make views-track_quad` and `make views-deskew_top` for one level); about 18 minutes on two threads |
| `make standin-deskew_top` | The top's abstract in a chip stand-in: placed in a larger die, given a TopMetal2 grid and routed to from pins at the die edge, failing on any access error, strap without a via, unrouted port or router marker; `make check-standin-fault` shows it failing on its two bad cases. Under ten seconds on four threads |

## Documents

- doc/plan.rst: the specification, with the behaviour of every unit, the resets, the modes, the sizes and the RTL freeze.
- doc/interface.rst: ports, protocols and registers.
- doc/floorplan.rst: the floorplan and clocking, derived from the measured cell area.
- doc/integration.rst: what the chip needs: outline, pins, supplies and IR drop, clock insertion, port budgets, resets, scan chains, and the hand-off views with the runs that have read them.
- doc/verification.rst: the reference model, the testbench, its runs and the mutant draws.
- doc/checks.rst: the project's own checks beside the sign-off command.
- doc/design_review.rst: the review findings and the runs that cover them.
- runs/: the table of runs and a record of each run that decided something.
