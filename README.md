# Markaryd-XTR cross-track deskew and dropout resynchronizer

This block takes the channel bits of the 16 read detectors of a linear tape drive, recovers each track's bit timing and frame position, stores each track in its own two-port SRAM, and sends the formatter one aligned 256-bit column at a time. It is built in IHP SG13G2 as the top level `deskew_top`, which holds four hardened copies of the partition `track_quad` (four tracks and four `RM_IHPSG13_2P_256x16_c2_bm_bist` SRAMs each). It runs on a 133.33 MHz native or 100 MHz legacy sample clock, a 100 MHz formatter clock and a 25 MHz register ring, in three modes (native, legacy, scan shift) on one layout and one clock tree.

![deskew_top layout](doc/images/deskew_top_layout.png)

The picture shows the routed `deskew_top` of release 1.4 from its GDS on Metal3 to Metal5: the four partitions in a row above the south edge, each with its SRAM column in the north-west corner and its routes in the east column and the channels, the detector port buffers in the two rows below them, and the top's logic in the north strip and the east region.

**Status: release 1.4 is commit e3e88cb (its later commits change only documents, records and the pending list). Both levels pass the sign-off command with their workload power goals, and the block timed flat passes setup and hold in all three modes at both corners. The block is not signed off.** Release 1.4 balances the top's partition trunks at the transition that the top really gives the partitions' clock pins, and lets the top's shift-mode hold repair cover its clk_ring ports (runs/flat_clock_balance.rst). The partition's database is release 1.3's, byte for byte. A clean `make signoff SIGNOFF_FLAGS=--record` gives `SIGNOFF PASS track_quad: 29 passed` and `SIGNOFF PASS deskew_top: 30 passed`, in all three modes at the slow, typical and fast corners, with DRC and LVS clean and both `power_mw` goals met. Nine of the project's ten own checks pass, `check-flat-timing` among them. `check-clock-mux-timed` fails as in every release (3.608 ns at the tree's worst sink against 3.75 ns, exactly half the native period) and stands in `signoff/pending`. Releases 1.0 (dadf9df), 1.1 (28600b8), 1.2 (84a770f) and 1.3 (cd3c728) stay buildable from their own commits.

## Targets and results

Every figure below comes from the release 1.4 run of `make signoff SIGNOFF_FLAGS=--record` at commit e3e88cb: the sign-off command's runs of both levels (runs/signoff.csv) and the project's own checks that it ran after them (doc/checks.rst). Bench figures come from the top's run. In that run the top's sign-off stopped at once, because a process of an aborted earlier run had written into its output folder. The folder was emptied and `make signoff-deskew_top SIGNOFF_FLAGS=--record` and `make checks` were run again in the same clone, with every flow stage current.

| Target | Limit | Result | Source |
|---|---|---|---|
| Columns to the formatter | at most 4.0 clk_fmt cycles a column | 4.0 | bench run `workload` |
| Unerased bits per track | at least 2.0 bits per clk_trk cycle | 2.0 | bench run `workload` |
| Relock after a dropout | at most 2,048 bits | 1,289 bits, worst phase | bench run `dropout_phases` |
| Loop latency, error to phase word | at most 5 clk_trk cycles | 3 cycles | `check-loop-latency` on the final partition netlist |
| Workload power, partition | at most 19.96 mW (10% under release 1.2) | 18.32 mW | sign-off goal |
| Workload power, top with partitions | at most 103.2 mW (10% under release 1.2) | 99.12 mW | sign-off goal |
| Clock mux, zero delay | no pulse under 3.75 ns, switch within 8 clk_leg cycles | narrowest pulse 3.750 ns, slowest switch 4.84 cycles (5.58 into legacy) | `check-clock-mux`, 400 switches on the final top netlist |
| Clock mux, select returning during a switch | no pulse under 3.75 ns, never both gates open | every case passes, narrowest pulse 3.750 ns | `check-clock-mux-return`; bench run `legacy` |
| Clock mux, with the sign-off SDF | no pulse under 3.75 ns | 3.712 ns high at the mux output, 3.745 ns low at the scan clock mux, 3.608 ns low at the worst sink and 3.747 ns at two partition pins, slow corner (3.734, 3.747, 3.689 and 3.745 ns fast) (pending); with a returning select, gates never open together at either corner | `check-clock-mux-timed`, `check-clock-mux-return-timed` |
| Setup slack, every mode, slow corner | not negative | partition +0.251 ns; top +0.197 ns; flat +0.185 ns | sign-off runs; `check-flat-timing` |
| Hold slack, every mode, fast corner | not negative | partition +0.046 ns; top +0.024 ns (shift); flat +0.033 ns (shift) | sign-off runs; `check-flat-timing` |
| clk_trk insertion and skew across partitions | 5.1 ns and 0.7 ns | 3.585 ns and 0.428 ns, native; 3.593 and 0.428 ns, legacy | `check-clock-tree` |
| clk_fmt insertion and skew across partitions | 5.1 ns and 0.7 ns | 3.295 ns and 0.554 ns, native and legacy | `check-clock-tree` |
| Clock pin slew, typical corner | 150 ps | partition 71.5 ps; top 96.8 ps | sign-off runs |
| Partition utilization | 52%, as placed | 52.4% placed; 58.0% routed, with the tree and repairs | `check-floorplan-targets` |
| Outline | about 2:1; 4,148,000 and 665,700 um2 at most | 2,880 x 1,440.18 um (4,147,718 um2); partition 640.32 x 1,039.50 um (665,613 um2) | `check-floorplan-targets`; sign-off goals |
| Channels between partitions | at most 25 um | 19.68 um | `check-floorplan-targets` |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | partition 0.094%, top 0.101%, worst rail of each | sign-off runs |
| DRC, LVS, antennas | no marker | both levels clean (the top with the kit's main rules); the top's full deck was clean on release 1.3's GDS and was not run on 1.4's | sign-off runs; `signoff run ... -D decks=full --only drc` on 1.3 |
| Coverage | 90% of lines and branches | top 99.4% of lines and 98.7% of branches; partition 99.2% and 98.1% | sign-off function checks |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 15 of 20; partition 28 of 30 and 18 of 20, default draws | sign-off function checks |

## Release

Release 1.4 is commit e3e88cb. It is released without sign-off, because the timed clock mux simulation still
fails. Since release 1.3 (cd3c728) it changes the following. The plan and a first trial of it were reviewed before
the release run (findings AA1 to AA6 of doc/design_review.rst):

- The partition's views give its clock insertion as a table over the transition at the clock pin, with no
  driving cell. Release 1.3 read one figure measured with `sg13g2_buf_4` driving the pin, which counted about
  0.1 ns of the driver's own delay that the top's trunk does not add, and left the partitions' registers
  0.096 ns (clk_trk) and 0.050 ns (clk_fmt) before the top's in flat timing. The top's clock balance now adds
  the table's insertion at each pin's own transition, and each trunk got one `sg13g2_buf_16` stage more.
  Only the top's balance reads the table, and the partition's database, Liberty and abstract are unchanged.
- A session of shift mode alone picks the register that the top's scan ports count from, and the flow's
  shift-mode hold repair gives the ports whose native budgets are 20 ns on clk_ring (the ring ports and chain
  18's scan ports) their shift-mode delays from it. The repair session times shift mode alone, so the other
  ports are left to the sign-off reading, where a delay cell could have taken a native budget (AA1).
- `make flat-clocks` reports the flat clock arrivals by level, the partition pins, the port references and
  port flops, and every port path with under 0.05 ns of hold.

| Figure | Release 1.3 (cd3c728) | Release 1.4 (e3e88cb) |
|---|---|---|
| Setup, slow corner: partition, top, flat | +0.251, +0.290, +0.257 ns | +0.251, +0.197, +0.185 ns |
| Hold, fast corner: partition, top, flat | +0.046, +0.019, -0.009 ns | +0.046, +0.024, +0.033 ns |
| Worst shift-mode port hold, fast corner: top, flat | +0.019, -0.009 ns (`scan_in[18]`) | +0.024, +0.033 ns (`ring_in_data[4]`) |
| clk_trk insertion and skew across the levels | 3.530 and 0.475 ns | 3.585 and 0.428 ns |
| clk_fmt insertion and skew across the levels | 3.202 and 0.529 ns | 3.295 and 0.554 ns |
| Partitions' mean register arrival less the top's, flat, slow: clk_trk, clk_fmt | -0.096, -0.050 ns | +0.043, +0.106 ns |
| Clock mux pulse, slow corner: mux output, scan mux, worst sink, partition pins | 3.712, 3.744, 3.611 ns, over 3.75 ns | 3.712, 3.745, 3.608, 3.747 ns |
| Static IR drop, worst rail: partition, top | 0.094%, 0.101% | 0.094%, 0.101% |
| Power: partition, top | 18.32, 99.05 mW | 18.32, 99.12 mW |
| Partition utilization, placed and routed | 52.4%, 58.0% | 52.4%, 58.0% |
| Partition: placed cells, cell area | 14,145, 231,644 um2 | 14,145, 231,644 um2 |
| Top: placed cells, cell area | 27,514, 558,469 um2 | 27,498, 558,356 um2 |

Open items of release 1.4, with their figures and causes:

- The timed clock mux (`signoff/pending`), as in every release. The trunks' added stage takes the partition
  pins' low phase to 3.747 ns (AA4).
- The partitions' clk_fmt registers arrive 0.106 ns after the top's in flat timing, a whole delay stage, where
  clk_trk lands within the balance step's resolution of half a stage (0.05 ns at the tree step's estimate).
  From the tree step to routing the top's own clk_fmt registers came 0.09 ns earlier, in release 1.3 as well,
  while the trunk's pins stayed. The clk_fmt skew across the levels rose from 0.529 to 0.554 ns, within 0.7 ns.
- The top's timing models (`signoff/pending`, key `models`) differ from flat timing by up to 0.048 ns at scan
  inputs with long wires, and the partition's (key `models-track_quad`) by up to 0.030 ns, as in release 1.3.
- The tree step's estimate gives the long ring input nets about 0.9 ns more delay than routing does, so the
  shift-mode repair leaves them and the ECO's 0.03 ns margin sets their hold (+0.024 ns at `ring_in_data[4]`).
- The top's mutant draw 3 catches 25 of 30, under the bar of 85% (runs/mutant_draws.rst). The default draws
  of both levels pass.
- The top's full DRC deck was not run on release 1.4's GDS.

The figures of release 1.3 come from its own release run. Every release builds from its own commit with
`make signoff`:

| Release | Commit | What `make signoff` builds |
|---|---|---|
| 1.0 | dadf9df | both levels from RTL |
| 1.1 | 28600b8 | both levels from RTL, on Liberty revision 0.1.4 |
| 1.2 | 84a770f | both levels as in 1.1, then the functional ECO of the top (`make eco-final`) |
| 1.3 | cd3c728 | both levels from RTL |
| 1.4 | e3e88cb | both levels from RTL; the partition's database is 1.3's |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst) with
findings W1, Z1 to Z3 and AA1 to AA6, the RTL of both levels with the clock select hold, the reference model
and the self-checking testbench, coverage and mutants in CI, the constraints of the three modes for both
levels, scan insertion, placement, the sized partition clock tree and the top's balance across the levels at
the drive that the top gives the partition pins, the top's shift-mode hold repair of its clk_ring ports,
routing, the ECO stage of both levels with its second hold round, GDS with each cell defined once, the
partition's views one corner a session, the hand-off views by `make views` on release 1.4, the chip stand-in
(544 of 544 ports routed, no marker, release 1.4), stage reuse by content stamps, `make signoff` from a clean
checkout, the sign-off of both levels by the command with both power goals, flat timing of both levels in all
three modes at both corners, the power breakdown, and nine of the project's ten checks.

Open:

- The clock mux with the sign-off SDF (`signoff/pending`), with the figures above. The specification's
  3.75 ns is exactly half the native period, so any difference between rise and fall delay puts one phase of
  clk_trk under it. Three attempts were made (runs/clock_mux_duty.rst). Whether the limit allows a duty-cycle
  tolerance is a question for the customer. The check stops at the partitions' clock pins, so the partitions'
  own sinks are not simulated (review finding Z2).
- The clk_fmt balance across the levels lands one delay stage late (+0.106 ns) after routing, and its skew rose
  to 0.554 ns (release section).
- The timing models (`signoff/pending`, keys `models` and `models-track_quad`). The top's agree with flat
  timing within 14 ps at every output and 11 ps at every clock pin, and differ by up to 0.048 ns at scan inputs
  whose nets carry long wires. The partition's agree within 0.030 ns, over 20 ps at the `clk_fmt` pin, the
  ports timed against it and `cfg_rdata[10]`, and keep the reset arcs in shift mode.
- The flow's two-mode hold repair sees shift mode alone once it is read, so it never checks native setup
  (review finding AA1). The partition's ports and the top's clk_trk and clk_fmt ports rely on the sign-off
  run for that.
- The top's mutant draw 3 is under the bar (25 of 30). Its new survivor, the select hold's reset synchronizer,
  was not shown at the ports by a short reset pulse, and a partition survivor that a second dropout in RELOCK
  catches is not added to the locked testbench (runs/mutant_draws.rst).
- Clock gating of the registers that hold their value was estimated (at most about 3 mW a partition) and not
  done, because it needs new RTL enables (runs/power_recovery.rst).
- The first pulses after a clk_trk reset are not observed by the bench, so its Y1 and Y2 cases also pass on
  release 1.1. Both pad clocks must be running when `rst_trk_n` is released, and no run stops a pad clock.
- The bench runs scan mode only with `scan_en` low, so scan shift and the clock gates' test enables are
  covered by `check-scan-shift` on the netlists.
- The chip stand-in's grid has not been checked against the kit's DRC rules, and no chip-level LVS has been run
  with the netlist with supply pins. The top's full DRC deck was last run on release 1.3.
- The flow's last setup figure differs from sign-off's by more than 20 ps at both levels. `make slack-gap-LEVEL`
  shows the cause (runs/release_1_1.rst): the flow times `scan_en` as a native path, which sign-off holds by
  case analysis, and reads its own parasitics.

## Building

The tools the project needs are on the machine: `signoff` (the project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 platform, Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout. `build/` holds every result and is never committed.

A flow stage keeps its results while the content of everything it reads is unchanged, whatever the file dates. Its stamp in `build/LEVEL/stamps` holds the hashes of its inputs and of the earlier stages' inputs (mk/stamps.mk), so a new checkout over a kept `build/` redoes nothing and a changed input redoes its stage and every later one (runs/content_stamps.rst). `make adopt-LEVEL` writes the stamps of a build made before them.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants of both levels, the partition through placement with its constraint, supply and macro checks, the early sign-off checks of both levels, and the floorplan and pin order checks with their bad cases |
| `make signoff` | Every level from a clean checkout to GDS, the sign-off command on each level (the partition's run beside the top's build), then the project's own checks; about two hours on 15 cores with the pinned job counts. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv. The top's DRC runs the kit's main rules only (`extra_rules = false` in signoff/deskew_top_decks_main.toml), since the extra rules take over an hour on the top |
| `make final-track_quad`, `make final-deskew_top` | One level to its final database and GDS, through the ECO stage (`make eco-LEVEL`: load and hold repair on extracted wires, a second hold round after load buffers, and the top's leaf splits), copied where its sign-off configuration reads them |
| `make power-breakdown-track_quad`, `make power-breakdown-deskew_top` | Workload power by group, clock domain and unit, from the final database with the sign-off run's parasitics and activity (`POWER_STAGE=place` or `cts` for an earlier database on estimated wires), in build/LEVEL/power/ |
| `make abstract-track_quad` | The partition's LEF and one Liberty view per corner from its routed database, each corner in its own session |
| `make check-floorplan-track_quad` | The floorplan and scan targets on the placed partition |
| `make flat-clocks` | Flat clock arrivals by level, the partitions' clock pins, the port references and port flops, and every port path under 0.05 ns of hold, on the sign-off netlists and parasitics of both levels (`FLAT_CLOCKS_ALONE=1` reads the top alone with the partition's models), in build/checks/flat_clocks/ |
| `make checks` | The project's own checks (doc/checks.rst), among them `check-clock-mux-return` and `check-clock-mux-return-timed`, the W1 sweeps of a select that returns during a switch |
| `make integration-tables` | The pin tables of doc/integration.rst, generated from the placed databases |
| `make views` | The hand-off views of both levels in build/views/, from their final databases, and the check of every view (`make views-track_quad` and `make views-deskew_top` for one level); about 22 minutes on two threads |
| `make standin-deskew_top` | The top's abstract in a chip stand-in: placed in a larger die, given a TopMetal2 grid and routed to from pins at the die edge, failing on any access error, strap without a via, unrouted port or router marker; `make check-standin-fault` shows it failing on its two bad cases. Under ten seconds on four threads |
| `make check-models-deskew_top`, `make check-models-track_quad` | A level's Liberty models, late and early, read as a cell in STA against its views timed flat (the top with its partitions), port by port; `make check-models-fault` shows it failing on a moved arc |
| `make check-views-gds-fault` | The GDS check failing on a partition GDS with the kit's cells merged in again |
| `make slack-gap-LEVEL` | The flow's final setup and hold at each corner, again with `scan_en` held low and with the sign-off run's parasitics |
| `signoff run signoff/deskew_top.toml -D decks=full --only drc --out build/full-deck` | The top's DRC with the kit's full deck (main and extra rules); 66 to 88 minutes on four cores |

## Documents

- doc/plan.rst: the specification, with the behaviour of every unit, the resets, the modes, the sizes and the RTL freeze.
- doc/interface.rst: ports, protocols and registers.
- doc/floorplan.rst: the floorplan and clocking, derived from the measured cell area.
- doc/integration.rst: what the chip needs: outline, pins, supplies and IR drop, clock insertion, port budgets, resets, scan chains, and the hand-off views with the runs that have read them.
- doc/verification.rst: the reference model, the testbench, its runs and the mutant draws.
- doc/checks.rst: the project's own checks beside the sign-off command.
- doc/design_review.rst: the review findings and the runs that cover them.
- runs/: the table of runs and a record of each run that decided something.
