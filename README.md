# Markaryd-XTR cross-track deskew and dropout resynchronizer

This block takes the channel bits of the 16 read detectors of a linear tape drive, recovers each track's bit timing and frame position, stores each track in its own two-port SRAM, and sends the formatter one aligned 256-bit column at a time. It is built in IHP SG13G2 as the top level `deskew_top`, which holds four hardened copies of the partition `track_quad` (four tracks and four `RM_IHPSG13_2P_256x16_c2_bm_bist` SRAMs each). It runs on a 133.33 MHz native or 100 MHz legacy sample clock, a 100 MHz formatter clock and a 25 MHz register ring, in three modes (native, legacy, scan shift) on one layout and one clock tree.

![deskew_top layout](doc/images/deskew_top_layout.png)

The picture shows the routed `deskew_top` of release 1.10 from its GDS on Metal3 to Metal5: the four partitions in a row above the south edge, each with its SRAM column in the north-west corner and its routes in the east column and the channels, the detector port buffers in the two rows below them, and the top's logic in the north strip and the east region. doc/images/deskew_top_spares.png shows the spare group below the clock mux (spares red, the mux's cells blue).

**Status: release 1.10 lays out both levels again with an antenna diode beside every partition port, on the port's own net, so that the partition's route joins it at the pin below any of the top's metal. Both levels are built at commit b81d2aa, and both levels' GDS now pass the project's strict antenna check, which failed the top of release 1.9 on six partition nets. The block is not signed off**: the partition passes the sign-off command (SIGNOFF PASS), but the top fails it on its workload power goal (103.52 mW against 103.2 mW); `check-clock-tree` fails on clk_fmt skew across the levels (0.716 ns against 0.7 ns); `check-clock-mux-timed` still fails (3.644 ns at the tree's worst sink against 3.75 ns, exactly half the native period); and the partition's timing model check fails on 12 `cfg_rdata` outputs (up to 0.024 ns against 0.020 ns) and on the reset arcs of shift mode (`signoff/pending`). Releases 1.0 (dadf9df), 1.1 (28600b8), 1.2 (84a770f), 1.3 (cd3c728), 1.4 (e3e88cb), 1.5 (977a123), 1.6 (52f3d2c), 1.7 (c97f3ca), 1.8 (2a910d2) and 1.9 (8e55189) stay buildable from their own commits.

## Targets and results

Every figure below comes from the release 1.10 runs in this checkout's build folder, of both levels laid out at commit b81d2aa by `make signoff` with `SIGNOFF_FLAGS=--record`, which ran the sign-off command on both levels and then `make checks`, followed by `make views`, `make check-models-track_quad` and `make check-models-deskew_top` on those results (runs/release_1_10.rst). runs/signoff.csv holds both levels' figures. Bench figures come from the top's run.

| Target | Limit | Result | Source |
|---|---|---|---|
| Columns to the formatter | at most 4.0 clk_fmt cycles a column | 4.0 | bench run `workload` |
| Unerased bits per track | at least 2.0 bits per clk_trk cycle | 2.0 | bench run `workload` |
| Relock after a dropout | at most 2,048 bits | 1,359 bits, worst phase, with a second dropout in RELOCK | bench run `dropout_phases` |
| Loop latency, error to phase word | at most 5 clk_trk cycles | 3 cycles | `check-loop-latency` on the final partition netlist |
| Workload power, partition | at most 19.96 mW (10% under release 1.2) | 18.37 mW | sign-off goal |
| Workload power, top with partitions | at most 103.2 mW (10% under release 1.2) | 103.52 mW (pending) | sign-off goal |
| Clock mux, zero delay | no pulse under 3.75 ns, switch within 8 clk_leg cycles | narrowest pulse 3.750 ns, slowest switch 4.84 cycles (5.58 into legacy) | `check-clock-mux`, 400 switches on the final top netlist |
| Clock mux, select returning during a switch | no pulse under 3.75 ns, never both gates open | every case passes at zero delay, narrowest pulse 3.750 ns; with the sign-off SDF the gates never open together | `check-clock-mux-return`, `check-clock-mux-return-timed`; bench run `legacy` |
| Clock mux, a pad clock starting late | no pulse under 3.75 ns, never both gates open | at zero delay 2,068 cases of either pad clock late, in either order or both, pass with no pulse under 3.75 ns. The runs with the sign-off SDF of both corners check that the gates never open together, which holds in all 2,068 at each corner, and fail a pulse only under 3.0 ns; their narrowest pulses at the merge gate are the duty-cycle miss of `check-clock-mux-timed` (pending) | `check-clock-start`, `check-clock-start-timed`; bench runs `reset_trk`, `legacy`, `ring` |
| Clock mux, with the sign-off SDF | no pulse under 3.75 ns | 3.711 ns high at the mux output, 3.742 ns low at the scan clock mux, 3.644 ns low at the worst sink, slow corner (3.735, 3.744 and 3.699 ns fast) (pending) | `check-clock-mux-timed` |
| Setup slack, every mode, slow corner | not negative | partition +0.235 ns; top +0.295 ns; flat +0.235 ns | sign-off runs; `check-flat-timing` |
| Hold slack, every mode, fast corner | not negative | partition +0.050 ns; top +0.041 ns; flat +0.041 ns | sign-off runs; `check-flat-timing` |
| clk_trk insertion and skew across partitions | 5.1 ns and 0.7 ns | 3.832 ns and 0.459 ns, native; 3.875 and 0.459 ns, legacy | `check-clock-tree` |
| clk_fmt insertion and skew across partitions | 5.1 ns and 0.7 ns | 3.338 ns and 0.716 ns, native and legacy (pending) | `check-clock-tree` |
| Clock pin slew | 150 ps | partition 70.7 ps; top 77.0 ps (typical corner) | sign-off runs |
| Partition utilization | 52%, as placed | 52.7% placed with the spares and port diodes; 58.8% routed, with the tree, repairs and diodes | `check-floorplan-targets` |
| Outline | about 2:1; 4,148,000 and 665,700 um2 at most | 2,880 x 1,440.18 um (4,147,718 um2); partition 640.32 x 1,039.50 um (665,613 um2) | `check-floorplan-targets`; sign-off goals |
| Channels between partitions | at most 25 um | 19.68 um | `check-floorplan-targets` |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | partition 0.098%, top 0.088%, worst rail of each | sign-off runs |
| DRC, LVS, antennas | no marker | both levels clean in the sign-off runs (the top with the kit's main rules; the kit's full deck was not run on release 1.10's top) | sign-off runs |
| Antennas with the gates and wires inside macros | no marker (a cumulative metal ratio up to 220 stands) | both levels clean; at the top one net stands at 200.3 | `check-antennas` |
| Hand-off views | every view written and checked; the chip stand-in routes every port | `make views-track_quad` and `make views-deskew_top` pass; stand-in 544 of 544 ports routed, no marker | `make views-LEVEL`, `make standin-deskew_top` |
| Timing models against flat timing | within 0.020 ns at every port (the project's figure) | top within 0.0163 ns; partition over 0.020 ns at 12 `cfg_rdata` outputs (up to 0.0239 ns) and failing on the reset arcs that shift mode bypasses (pending) | `make check-models-deskew_top`, `make check-models-track_quad` |
| Coverage | 90% of lines and branches | top 99.7% of lines and 99.0% of branches; partition 99.25% and 98.2% | sign-off function checks |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 15 of 20; partition 28 of 30 and 18 of 20, default draws | sign-off function checks |

## Release

Release 1.10 lays out both levels again from the RTL of release 1.6, with a diode beside every partition port (runs/release_1_10.rst):

- Every signal and clock port of the partition (408) gets an `sg13g2_antennanp` in the edge row beside its pin, placed before global placement and joined to the port's net at global route, after the repairs. The diodes lie 5.5 to 23.0 um from their pins, and the partition's route joins each at its pin, below any of the top's metal. The ECO stage gives a port a diode again if a buffer or a move has cut its own off.
- The partition's ECO stage now sizes drivers on extracted wires as the top's does, because the moved placement left a `sg13g2_buf_1` driving 222 fF to a write enable register (setup -0.362 ns in the first sign-off run). The second hold round now also runs after sizing, which a hold miss of 0.017 ns on `rd_address[1]` showed it needed.

Both levels' GDS pass the strict antenna check. Release 1.9's six failing nets, which the top's route had joined to their top diodes through Metal5 only, now reach a partition diode at the pin, and the top's only ratio above 200 is 200.3 on a top net. The partition signs off. The top was laid out again from its own unchanged files on the new partition's views, and its workload power rose to 103.52 mW, 0.32 mW over its goal, and clk_fmt skew across the levels to 0.716 ns, 0.016 ns over the limit. The top's lift buffers ahead of early clock leaves take 6.27 mW. Release 1.9's top was not broken down by cell, so which of its cells grew is not known. The partition's models now differ from flat timing by up to 0.024 ns at the `cfg_rdata` outputs, whose output buffers lie up to 880 um from their pins, now with a diode at the pin; why the diode widens the difference was not analysed.

Release 1.5's ECO scripts and patches (mk/eco.mk, eco/, flow/common/eco_metal.py and eco_metal.tcl, signoff/deskew_top_release_1_5.toml) stay in the tree outside the build and CI, and run at commit 977a123. `signoff/deskew_top_release_1_10.toml` plants the eight known faults of releases 1.1 to 1.6 (tests/cases) for a release run.

| Figure | Release 1.9 (both levels 8e55189) | Release 1.10 (both levels b81d2aa) |
|---|---|---|
| Sign-off verdict: partition, top | PASS 29, PASS 30 | PASS 29, FAIL on the power goal (29 passed) |
| Strict antenna check: partition, top | no marker; 56 markers on six nets, worst 629.2 | no marker; no marker |
| Diodes: partition, top | 341, 1,850 | 764 (408 at ports), 1,857 |
| Setup, slow corner: partition, top, flat | +0.304, +0.149, +0.149 ns | +0.235, +0.295, +0.235 ns |
| Hold, fast corner: partition, top, flat | +0.067, +0.030, +0.030 ns | +0.050, +0.041, +0.041 ns |
| clk_trk insertion and skew across the levels | 3.632 and 0.347 ns | 3.832 and 0.459 ns |
| clk_fmt insertion and skew across the levels | 3.132 and 0.462 ns | 3.338 and 0.716 ns |
| Clock mux pulse, slow corner: mux output, scan mux, worst sink | 3.712, 3.743, 3.670 ns | 3.711, 3.742, 3.644 ns |
| Static IR drop, worst rail: partition, top | 0.099%, 0.127% | 0.098%, 0.088% |
| Power: partition, top | 18.32, 98.61 mW | 18.37, 103.52 mW |
| Partition utilization, placed and routed | 52.1%, 58.2% | 52.7%, 58.8% |
| Cell area: partition, top | 232,532, 573,566 um2 | 235,063, 589,714 um2 |
| Timing models, largest difference from flat timing: partition, top | 0.0198 ns, 0.0166 ns | 0.0239 ns, 0.0163 ns |

Open items of release 1.10, with their figures and causes:

- The top's workload power (`signoff/pending`, key `deskew_top:goals:power_mw`): 103.52 mW against 103.2 mW. The top's own cells take 29.6 mW in `make power-breakdown-deskew_top`, its clock network 19.6 mW of it.
- clk_fmt skew across the levels (`signoff/pending`, key `clock-tree`): 0.716 ns from the top's earliest clk_fmt register to track 0's read address registers in `u_quad0`. Each partition's own clk_fmt registers spread over 0.42 ns, and the latest hang on a stray-sink buffer at the end of a 0.26 pF clock net.
- The timed clock mux (`signoff/pending`), as in every release: 3.644 ns at the worst sink, `u_velocity_estimator/dividing`.
- The partition's timing models (`signoff/pending`, key `models-track_quad`): 12 `cfg_rdata` outputs differ by more than 0.020 ns (largest 0.0239 ns at `cfg_rdata[0]`, fast corner), and the check fails on shift mode, where the models keep the setup and hold arcs of `rst_trk_n` and `rst_fmt_n` that `scan_mode` bypasses.
- The partition's `cfg_rdata` output buffers lie 460 to 880 um from their pins.
- The top's ECO counts a diode beyond 60 um as missing, and the legalizer puts many of the route stage's diodes up to about 75 um away, so the ECO gave 155 and then 146 pins a diode again.
- The kit's full DRC deck and the mutant draws of other seeds were not run on release 1.10. Both release runs were stopped before they ended: the top's had caught five of its eight planted faults, with every check but the power goal passed, and the partition's had passed every check up to LVS.
- The bench sees clk_trk from its sixth rising edge after a release, so a short pulse among the first five is caught only through the edge at which clk_trk is first seen. The netlist checks see every edge at the mux.
- The select hold's reset synchronizer still survives the mutant draws of release 1.5, because its first stage is still reset and no run gives `rst_trk_n` a pulse shorter than a clk_ring cycle while clk_leg is applied.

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
| 1.6 | 52f3d2c, records in later commits | both levels from RTL |
| 1.7 | c97f3ca (the partition's files as at f87b9e8), records in later commits | both levels from the RTL of 1.6, with the partition mapped by module, the top's inverter-pair delay line and the top's ECO sizing |
| 1.8 | 2a910d2 (the partition's files as at f87b9e8), records in later commits | release 1.7's layout, with the top's ECO buffering far inputs and weak gates and keeping 100 fF of load headroom |
| 1.9 | 8e55189, records in later commits | both levels from the RTL of 1.6, with diodes at the SRAM inputs, the partition pins and the gates that partitions drive |
| 1.10 | b81d2aa, records in later commits | both levels from the RTL of 1.6, with a diode beside every partition port and ECO sizing in the partition |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst), the RTL
of both levels with the clock select hold, the late pad clock fix and the mends of release 1.6, the reference
model and the self-checking testbench, coverage and mutants in CI, the constraints of the three modes for both
levels, scan insertion, placement with spare cells on a grid that reaches every region, the sized partition
clock tree, the top's shift-mode hold repair of its clk_ring ports, routing, the ECO stage of both levels, GDS
with each cell defined once, the partition's views one corner a session, stage reuse by content stamps, the
partition's utilization as placed, the partition's sign-off by the command with its power goal, flat timing of
both levels, late pad clock starts in either order, the top's timing models against flat timing, the antennas
of both levels with the gates and wires inside the SRAMs and partitions, and eleven of the project's thirteen
checks.

Open:

- The clock mux with the sign-off SDF (`signoff/pending`), with the figures above. The specification's
  3.75 ns is exactly half the native period, so any difference between rise and fall delay puts one phase of
  clk_trk under it. Three attempts were made (runs/clock_mux_duty.rst), and release 1.7 narrowed the gap at the top's registers with an inverter-pair delay line (runs/release_1_7.rst). Whether the limit allows a duty-cycle
  tolerance is a question for the customer. The check stops at the partitions' clock pins, so the partitions'
  own sinks are not simulated (review finding Z2).
- The top's workload power goal (`signoff/pending`, key `deskew_top:goals:power_mw`), so the top does not pass
  the sign-off command, with the figures under Release.
- clk_fmt skew across the levels (`signoff/pending`, key `clock-tree`), with the figures under Release.
- The partition's timing models (`signoff/pending`, key `models-track_quad`), with the figures under Release.
- Release 1.5's metal-only ECO, which runs at its own commit, rerouted neighbouring nets and never took a spare
  (review findings AB7 and AB5).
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
| `make final-track_quad`, `make final-deskew_top` | One level to its final database and GDS, through the ECO stage (`make eco-LEVEL`: load and hold repair on extracted wires, drivers sized up for load and setup and buffers beside weak gates on near-critical paths, a second hold round after any buffer or new size, diodes again where an edit cut one off, and at the top the leaf splits and buffers at the pins of inputs far from their loads), copied where its sign-off configuration reads them |
| `make power-breakdown-track_quad`, `make power-breakdown-deskew_top` | Workload power by group, clock domain and unit, from the final database with the sign-off run's parasitics and activity (`POWER_STAGE=place` or `cts` for an earlier database on estimated wires), in build/LEVEL/power/ |
| `make abstract-track_quad` | The partition's LEF and one Liberty view per corner from its routed database, each corner in its own session |
| `make check-floorplan-track_quad` | The floorplan and scan targets on the placed partition |
| `make flat-clocks` | Flat clock arrivals by level, the partitions' clock pins, the port references and port flops, and every port path under 0.05 ns of hold, on the sign-off netlists and parasitics of both levels (`FLAT_CLOCKS_ALONE=1` reads the top alone with the partition's models), in build/checks/flat_clocks/ |
| `make checks` | The project's own checks (doc/checks.rst), among them `check-antennas`, the strict antenna reading of both levels' GDS (about 13 minutes for the top on four threads), `check-clock-mux-return` and `check-clock-mux-return-timed`, the W1 sweeps of a select that returns during a switch, and `check-clock-start` and `check-clock-start-timed`, the late pad clock starts |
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
