# Markaryd-XTR cross-track deskew and dropout resynchronizer

This block takes the channel bits of the 16 read detectors of a linear tape drive, recovers each track's bit timing and frame position, stores each track in its own two-port SRAM, and sends the formatter one aligned 256-bit column at a time. It is built in IHP SG13G2 as the top level `deskew_top`, which holds four hardened copies of the partition `track_quad` (four tracks and four `RM_IHPSG13_2P_256x16_c2_bm_bist` SRAMs each). It runs on a 133.33 MHz native or 100 MHz legacy sample clock, a 100 MHz formatter clock and a 25 MHz register ring, in three modes (native, legacy, scan shift) on one layout and one clock tree.

![deskew_top layout](doc/images/deskew_top_layout.png)

The picture shows the routed `deskew_top` of release 1.5 from its GDS on Metal3 to Metal5: the four partitions in a row above the south edge, each with its SRAM column in the north-west corner and its routes in the east column and the channels, the detector port buffers in the two rows below them, and the top's logic in the north strip and the east region. doc/images/deskew_top_spares.png shows the spare group below the clock mux (spares red, the mux's cells blue).

**Status: release 1.5 is the base of commit 665aee2 changed by the metal-only ECO of commit 977a123. Both levels, the base and the ECO pass the sign-off command with their workload power goals, the ECO passes `frozen` with the base layers kept, and the block timed flat passes setup and hold in all three modes at both corners. The block is not signed off**: `check-clock-mux-timed` still fails (3.594 ns at the tree's worst sink against 3.75 ns, exactly half the native period), and the timing models differ from flat timing by more than the project's 0.020 ns (`signoff/pending`). Release 1.5 puts spare cells into both levels (doc/spares.rst) and lets either pad clock start after the release of `rst_trk_n`, in either order, which release 1.4 forbade (runs/clock_start.rst, runs/release_1_5.rst). Releases 1.0 (dadf9df), 1.1 (28600b8), 1.2 (84a770f), 1.3 (cd3c728) and 1.4 (e3e88cb) stay buildable from their own commits.

## Targets and results

Every figure below comes from the release run (runs/release_1_5.rst): `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit 665aee2 with an empty build folder, whose ECO stages ran at commit b207b4a, followed by the ECO's sign-off run again at commit 977a123 with the testbench's last cases (every stage of both levels was current). runs/signoff.csv holds the partition's and the ECO's figures of that run. Bench figures come from the ECO's run.

| Target | Limit | Result | Source |
|---|---|---|---|
| Columns to the formatter | at most 4.0 clk_fmt cycles a column | 4.0 | bench run `workload` |
| Unerased bits per track | at least 2.0 bits per clk_trk cycle | 2.0 | bench run `workload` |
| Relock after a dropout | at most 2,048 bits | 1,359 bits, worst phase, with a second dropout in RELOCK (1,289 without it) | bench run `dropout_phases` |
| Loop latency, error to phase word | at most 5 clk_trk cycles | 3 cycles | `check-loop-latency` on the final partition netlist |
| Workload power, partition | at most 19.96 mW (10% under release 1.2) | 18.32 mW | sign-off goal |
| Workload power, top with partitions | at most 103.2 mW (10% under release 1.2) | 98.84 mW (base 98.84 mW) | sign-off goal |
| Clock mux, zero delay | no pulse under 3.75 ns, switch within 8 clk_leg cycles | narrowest pulse 3.750 ns, slowest switch 4.84 cycles (5.58 into legacy) | `check-clock-mux`, 400 switches on the final top netlist |
| Clock mux, select returning during a switch | no pulse under 3.75 ns, never both gates open | every case passes, narrowest pulse 3.750 ns | `check-clock-mux-return`; bench run `legacy` |
| Clock mux, a pad clock starting late | no pulse under 3.75 ns, never both gates open | 2,068 cases of either pad clock late, in either order or both, pass at zero delay and with the sign-off SDF of both corners (the base's sign-off netlist fails 90 at zero delay and 87 and 90 at the corners, the candidate's failed 359); the bench's late starts, sweeps and absences pass | `check-clock-start`, `check-clock-start-timed`; bench runs `reset_trk`, `legacy`, `ring` |
| Clock mux, with the sign-off SDF | no pulse under 3.75 ns | 3.708 ns high at the mux output, 3.745 ns low at the scan clock mux, 3.594 ns low at the worst sink, slow corner (3.733, 3.747 and 3.683 ns fast, 3.739 ns at a partition pin) (pending); with a returning select or a late start, gates never open together at either corner | `check-clock-mux-timed`, `check-clock-mux-return-timed`, `check-clock-start-timed` |
| Setup slack, every mode, slow corner | not negative | partition +0.273 ns; top +0.185 ns; flat +0.185 ns | sign-off runs; `check-flat-timing` |
| Hold slack, every mode, fast corner | not negative | partition +0.050 ns; top +0.028 ns; flat +0.028 ns (shift, slow) | sign-off runs; `check-flat-timing` |
| clk_trk insertion and skew across partitions | 5.1 ns and 0.7 ns | 3.766 ns and 0.464 ns, native; 3.775 and 0.464 ns, legacy | `check-clock-tree` |
| clk_fmt insertion and skew across partitions | 5.1 ns and 0.7 ns | 3.225 ns and 0.521 ns, native and legacy | `check-clock-tree` |
| Clock pin slew | 150 ps | partition 69.4 ps; top 82.7 ps | sign-off runs |
| Partition utilization | 52%, as placed | 52.8% placed with the spares; 58.3% routed, with the tree and repairs | `check-floorplan-targets` |
| Outline | about 2:1; 4,148,000 and 665,700 um2 at most | 2,880 x 1,440.18 um (4,147,718 um2); partition 640.32 x 1,039.50 um (665,613 um2) | `check-floorplan-targets`; sign-off goals |
| Channels between partitions | at most 25 um | 19.68 um | `check-floorplan-targets` |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | partition 0.095%, top 0.094%, worst rail of each | sign-off runs |
| DRC, LVS, antennas | no marker | both levels clean (the top with the kit's main rules); the kit's full deck on the ECO's GDS passes, with the partitions as black boxes (5,488 s on four jobs) | sign-off runs; `signoff run ... -D decks=full --only drc` |
| Hand-off views | every view written and checked; the chip stand-in routes every port | `make views` passes; stand-in 544 of 544 ports routed, no marker | `make views`, `make standin-deskew_top` on the release run |
| Coverage | 90% of lines and branches | top 99.4% of lines and 98.7% of branches; partition 99.2% and 98.1% | sign-off function checks |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 15 of 20; partition 28 of 30 and 18 of 20, default draws | sign-off function checks |
| Metal-only ECO | no cell added, removed, resized or moved; base layers, pins and outline kept | 0, 0, 0, 0; `frozen` passes; 9 nets reconnected, 94 rerouted, no spare used | `frozen` in the ECO's sign-off run |

## Release

Release 1.5 is the base of commit 665aee2, laid out with spare cells from the design files of release 1.4, changed by the metal-only ECO of mk/eco.mk (`make eco-final`) at commit 977a123. An earlier candidate (base of 7028798 with an ECO of the clock mux alone) passed the sign-off command but was not released, because its review found a late clk_nat start that still gave a 1.25 ns low phase (review finding AB1), a return to clk_nat with both clocks late that opened both gates (AB2) and a spare grid that left the east region without spares (AB4). Since release 1.4 (e3e88cb) release 1.5 changes the following:

- Spare cells in both levels (doc/spares.rst). Each group has an inverter, a NAND and a NOR gate, a multiplexer, an `sg13g2_buf_8` and a delay cell on one tie cell, and every other group has a reset flop. The core of each level is cut into equal squares of at most its pitch (160 um at the top, 215 um in the partition, set by its utilization budget), and each square's group stands at the free place nearest its centre. The top has one more group below the clock mux and the select hold, with a `sg13g2_buf_16`. The farthest logic cell lies 126.6 um from a group at the top and 153.5 um in the partition.

  | Cell | Each partition | Top |
  |---|---|---|
  | `sg13g2_inv_1` | 13 | 79 |
  | `sg13g2_nand2_1`, `sg13g2_nor2_1`, `sg13g2_mux2_1`, `sg13g2_buf_8` | 13 each | 78 each |
  | `sg13g2_dlygate4sd3_1` | 13 | 79 |
  | `sg13g2_buf_16` | 0 | 1 |
  | `sg13g2_dfrbp_1` | 6 | 40 |
  | `sg13g2_tielo` | 19 | 117 |
  | Total | 103 cells, 1,468 um2 | 628 cells, 9,107 um2 |

- The clock mux's native busy synchronizer leaves reset at 1, the select hold's legacy busy synchronizer leaves reset at 0, and the hold's reset synchronizer is no longer bypassed in shift mode (eco/clock_start.patch). Either pad clock may start after the release of `rst_trk_n`. clk_trk starts on clk_nat at its fifth rising edge after every release, and with `CLOCK_SELECT` [0] at 1 it moves to clk_leg once both pad clocks have run, so a chip that uses clk_leg alone must still run clk_nat after each release until `CLOCK_SELECT` [1] reads 1 (doc/interface.rst). The testbench's patch (eco/clock_start_bench.patch) adds late starts, sweeps, absences, returns around the hold's first switch and restarts in shift mode to the `reset_trk`, `legacy` and `ring` runs, and a second dropout in RELOCK to `dropout_phases`.
- The ECO: cells added 0, spares used 0, nets reconnected 9 (`native_busy`, `legacy_active` and the new net on `u_leg_enable`'s Q_N at the mux, and `legacy_busy`, the legacy busy synchronizer's output and input nets, and the hold's reset nets at the hold), nets rerouted 94 by the command's count, since the router rewired neighbours, and every routing layer from Metal1 to Metal5 may change; TopMetal1 and its vias are unchanged. `eco_metal.py` compares the select hold, which synthesis mapped, by function, and stops unless the edited unit matches the new synthesis at every register input and output.

| Figure | Release 1.4 (e3e88cb) | Release 1.5 |
|---|---|---|
| Setup, slow corner: partition, top, flat | +0.251, +0.197, +0.185 ns | +0.273, +0.185, +0.185 ns |
| Hold, fast corner: partition, top, flat | +0.046, +0.024, +0.033 ns | +0.050, +0.028, +0.028 ns |
| clk_trk insertion and skew across the levels | 3.585 and 0.428 ns | 3.766 and 0.464 ns |
| clk_fmt insertion and skew across the levels | 3.295 and 0.554 ns | 3.225 and 0.521 ns |
| Clock mux pulse, slow corner: mux output, scan mux, worst sink | 3.712, 3.745, 3.608 ns | 3.708, 3.745, 3.594 ns |
| Late pad clock starts that fail, zero delay, of 2,068 | 90 | 0 |
| Static IR drop, worst rail: partition, top | 0.094%, 0.101% | 0.095%, 0.094% |
| Power: partition, top | 18.32, 99.12 mW | 18.32, 98.84 mW |
| Partition utilization, placed and routed | 52.4%, 58.0% | 52.8%, 58.3% |
| Partition: placed cells, cell area | 14,145, 231,644 um2 | 14,238, 232,969 um2 |
| Top: placed cells, cell area | 27,498, 558,356 um2 | 28,020, 564,371 um2 |

Open items of release 1.5, with their figures and causes:

- The timed clock mux (`signoff/pending`), as in every release: 3.594 ns at the worst sink.
- The timing models (`signoff/pending`). The top's differ from flat timing by up to 0.039 ns in input hold and 0.033 ns in input setup at `scan_in[14]`, whose net carries a long wire that the model session reads as lumped load. The partition's differ by up to 0.054 ns, because the insertion from its clk_trk pin reads up to 0.039 ns less in the model than flat at the fast corner, where release 1.4 agreed within 0.030 ns. The cause was not looked into.
- The ECO's router rewired nets that the change did not touch, clock nets near the clock mux among them, so only TopMetal1 is kept as a layer (review finding AB7). Holding the other nets as special wires while the changed nets are routed was not tried.
- The ECO stage's path that takes a spare is not exercised, because no change has needed one (review finding AB5).
- The top's release run (`signoff run signoff/deskew_top.toml --release` in the release clone at commit 977a123) gave SIGNOFF PASS with 33 checks. Its faults check planted `clock_start_unfixed`, `hold_start_unfixed` and `select_hold_bypass`, and the bench failed on each (in `ring`, among other runs) and passed without them. No release run of the partition was made.
- The bench sees clk_trk from its sixth rising edge after a release, so a short pulse among the first five is caught only through the edge at which clk_trk is first seen. The netlist checks see every edge at the mux.
- The mutant draws of seeds 2 and 3 on the release's testbench pass at both levels: the partition's catch 27 and 28 of 30, the top's 27 and 26 of 30 (runs/mutant_draws.rst). The select hold's reset synchronizer still survives both top draws, because its first stage is still reset and no run gives `rst_trk_n` a pulse shorter than a clk_ring cycle while clk_leg is applied.

Every release builds from its own commit with `make signoff`:

| Release | Commit | What `make signoff` builds |
|---|---|---|
| 1.0 | dadf9df | both levels from RTL |
| 1.1 | 28600b8 | both levels from RTL, on Liberty revision 0.1.4 |
| 1.2 | 84a770f | both levels as in 1.1, then the functional ECO of the top (`make eco-final`) |
| 1.3 | cd3c728 | both levels from RTL |
| 1.4 | e3e88cb | both levels from RTL; the partition's database is 1.3's |
| 1.5 candidate | 7028798 | both levels from the RTL of 1.4 with spare cells, then the metal-only ECO of the clock mux; not released |
| 1.5 base | 665aee2 | both levels from the RTL of 1.4, with spare cells (`make final-deskew_top`, judged by `make signoff-base`) |
| 1.5 | 977a123 | the base, then the metal-only ECO of the top (`make eco-final`) |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst), the RTL
of both levels with the clock select hold and the late pad clock fix, the reference model and the
self-checking testbench, coverage and mutants in CI, the constraints of the three modes for both levels, scan
insertion, placement with spare cells on a grid that reaches every region, the sized partition clock tree and
the top's balance across the levels, the top's shift-mode hold repair of its clk_ring ports, routing, the ECO
stage of both levels, the metal-only ECO of the top judged with `frozen`, GDS with each cell defined once, the
partition's views one corner a session, stage reuse by content stamps, the sign-off of both levels, the base and
the ECO by the command with both power goals, flat timing of both levels in all three modes at both corners,
late pad clock starts in either order, and eleven of the project's twelve checks.

Open:

- The clock mux with the sign-off SDF (`signoff/pending`), with the figures above. The specification's
  3.75 ns is exactly half the native period, so any difference between rise and fall delay puts one phase of
  clk_trk under it. Three attempts were made (runs/clock_mux_duty.rst). Whether the limit allows a duty-cycle
  tolerance is a question for the customer. The check stops at the partitions' clock pins, so the partitions'
  own sinks are not simulated (review finding Z2).
- The timing models (`signoff/pending`, keys `models` and `models-track_quad`), with the figures under Release.
- The ECO's neighbouring reroutes and its untested spare path, as listed under Release.
- The flow's two-mode hold repair sees shift mode alone once it is read, so it never checks native setup
  (review finding AA1). The partition's ports and the top's clk_trk and clk_fmt ports rely on the sign-off
  run for that.
- Clock gating of the registers that hold their value was estimated (at most about 3 mW a partition) and not
  done, because it needs new RTL enables (runs/power_recovery.rst).
- A pad clock that stops while clk_trk runs on it is not simulated. The bench infers the first pulse after a
  clk_trk reset from the edge count, because the first two edges pass the reset synchronizer unseen.
- The bench runs scan mode only with `scan_en` low, so scan shift and the clock gates' test enables are
  covered by `check-scan-shift` on the netlists.
- The chip stand-in's grid has not been checked against the kit's DRC rules, and no chip-level LVS has been run
  with the netlist with supply pins.
- The flow's last setup figure differs from sign-off's by more than 20 ps at both levels. `make slack-gap-LEVEL`
  shows the cause (runs/release_1_1.rst): the flow times `scan_en` as a native path, which sign-off holds by
  case analysis, and reads its own parasitics.

## Building

The tools the project needs are on the machine: `signoff` (the project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 platform, Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout. `build/` holds every result and is never committed.

A flow stage keeps its results while the content of everything it reads is unchanged, whatever the file dates. Its stamp in `build/LEVEL/stamps` holds the hashes of its inputs and of the earlier stages' inputs (mk/stamps.mk), so a new checkout over a kept `build/` redoes nothing and a changed input redoes its stage and every later one (runs/content_stamps.rst). `make adopt-LEVEL` writes the stamps of a build made before them.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants of both levels, the partition through placement with its constraint, supply and macro checks, the early sign-off checks of both levels, and the floorplan and pin order checks with their bad cases |
| `make signoff` | Every level from a clean checkout to GDS: the partition and its views, the top, the sign-off command on both levels, then the project's own checks; about two and a half hours on 15 cores with the pinned job counts. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv. The top's DRC runs the kit's main rules only (`extra_rules = false` in signoff/deskew_top_decks_main.toml), since the extra rules take over an hour on the top |
| `make eco-final` at commit 977a123 | Release 1.5's metal-only ECO on its routed base (mk/eco.mk, eco/, flow/common/eco_metal.py and eco_metal.tcl stay in the tree but are outside the build and CI from release 1.6) |
| `make spare-picture` | The excerpt of the routed top around the spare group below the clock mux |
| `make final-track_quad`, `make final-deskew_top` | One level to its final database and GDS, through the ECO stage (`make eco-LEVEL`: load and hold repair on extracted wires, a second hold round after load buffers, and the top's leaf splits), copied where its sign-off configuration reads them |
| `make power-breakdown-track_quad`, `make power-breakdown-deskew_top` | Workload power by group, clock domain and unit, from the final database with the sign-off run's parasitics and activity (`POWER_STAGE=place` or `cts` for an earlier database on estimated wires), in build/LEVEL/power/ |
| `make abstract-track_quad` | The partition's LEF and one Liberty view per corner from its routed database, each corner in its own session |
| `make check-floorplan-track_quad` | The floorplan and scan targets on the placed partition |
| `make flat-clocks` | Flat clock arrivals by level, the partitions' clock pins, the port references and port flops, and every port path under 0.05 ns of hold, on the sign-off netlists and parasitics of both levels (`FLAT_CLOCKS_ALONE=1` reads the top alone with the partition's models), in build/checks/flat_clocks/ |
| `make checks` | The project's own checks (doc/checks.rst), among them `check-clock-mux-return` and `check-clock-mux-return-timed`, the W1 sweeps of a select that returns during a switch, and `check-clock-start` and `check-clock-start-timed`, the late pad clock starts |
| `make integration-tables` | The pin tables of doc/integration.rst, generated from the placed databases |
| `make views` | The hand-off views of both levels in build/views/, from their final databases, and the check of every view (`make views-track_quad` and `make views-deskew_top` for one level); about 22 minutes on two threads |
| `make standin-deskew_top` | The top's abstract in a chip stand-in: placed in a larger die, given a TopMetal2 grid and routed to from pins at the die edge, failing on any access error, strap without a via, unrouted port or router marker; `make check-standin-fault` shows it failing on its two bad cases. Under ten seconds on four threads |
| `make check-models-deskew_top`, `make check-models-track_quad` | A level's Liberty models, late and early, read as a cell in STA against its views timed flat (the top with its partitions), port by port; `make check-models-fault` shows it failing on a moved arc |
| `make check-views-gds-fault` | The GDS check failing on a partition GDS with the kit's cells merged in again |
| `make slack-gap-LEVEL` | The flow's final setup and hold at each corner, again with `scan_en` held low and with the sign-off run's parasitics |
| `signoff run signoff/deskew_top.toml -D decks=full --only drc --out build/full-deck` | The top's DRC with the kit's full deck (main and extra rules); 66 to 100 minutes on four cores |

## Documents

- doc/plan.rst: the specification, with the behaviour of every unit, the resets, the modes, the sizes and the RTL freeze.
- doc/interface.rst: ports, protocols and registers.
- doc/floorplan.rst: the floorplan and clocking, derived from the measured cell area.
- doc/integration.rst: what the chip needs: outline, pins, supplies and IR drop, clock insertion, port budgets, resets, scan chains, and the hand-off views with the runs that have read them.
- doc/verification.rst: the reference model, the testbench, its runs and the mutant draws.
- doc/checks.rst: the project's own checks beside the sign-off command.
- doc/design_review.rst: the review findings and the runs that cover them.
- doc/spares.rst: the spare cells of both levels and the metal-only change procedure.
- runs/: the table of runs and a record of each run that decided something.
