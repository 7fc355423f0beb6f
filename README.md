# Markaryd-XTR cross-track deskew and dropout resynchronizer

This block takes the channel bits of the 16 read detectors of a linear tape drive, recovers each track's bit timing and frame position, stores each track in its own two-port SRAM, and sends the formatter one aligned 256-bit column at a time. It is built in IHP SG13G2 as the top level `deskew_top`, which holds four hardened copies of the partition `track_quad` (four tracks and four `RM_IHPSG13_2P_256x16_c2_bm_bist` SRAMs each). It runs on a 133.33 MHz native or 100 MHz legacy sample clock, a 100 MHz formatter clock and a 25 MHz register ring, in three modes (native, legacy, scan shift) on one layout and one clock tree.

![deskew_top layout](doc/images/deskew_top_layout.png)

The picture shows the routed `deskew_top` of the release 1.1 design (rebuild of commit b2dae98) from its GDS on Metal3 to Metal5: the four partitions in a row above the south edge, each with its SRAM column in the north-west corner and its routes in the east column and the channels, the detector port buffers in the two rows below them, and the top's logic in the north strip and the east region.

**Status: release 1.1 is built from commit 28600b8 (design and flow as at 49aba6e, whose later commits change only documents, view scripts and checks). Both levels pass the sign-off command, and the block is not signed off.** `make signoff SIGNOFF_FLAGS=--record` rebuilt both levels from a clean checkout of 28600b8 in 73 minutes (runs/release_1_1.rst). Every timing reader now takes the cells' Liberty from the PDK, revision 0.1.4, at all three corners. The command gives `SIGNOFF PASS track_quad: 29 passed` and `SIGNOFF PASS deskew_top: 30 passed`, in all three modes at the slow, typical and fast corners, with DRC and LVS clean. The kit's full DRC deck (main and extra rules, `-D decks=full --only drc`) passed on the top's GDS of the same rebuild in 66 minutes. Seven of the project's eight own checks pass. `check-clock-mux-timed` fails, as in release 1.0: the narrowest clk_trk pulse is 3.711 ns high at the clock mux output, 3.746 ns low at the scan clock mux and 3.611 ns low at the tree's worst sink, against 3.75 ns, exactly half the native period (runs/clock_mux_duty.rst, three attempts), and it stands in `signoff/pending`. The release bars on the same databases give `SIGNOFF PASS track_quad: 30 passed` and `SIGNOFF PASS deskew_top: 31 passed`, and `make views` built and checked every view of both levels (exit 0). A second clean rebuild of the same design, at commit b2dae98 on a new machine, gave the same verdicts, the same runs/signoff.csv and the same figures of every own check, and its views were read by the chip stand-in (pass) and the models check (fail, `signoff/pending`). The top's timing models have since been written with the block's OCV and an early twin (commit 3fde5dc), and the models check then fails only at `scan_in[14]`, by 0.025 ns. Release 1.0 (commit dadf9df) stays buildable from its own commit. The RTL is that of release 1.0. The outline and pin order are in doc/integration.rst.

## Targets and results

Every figure below comes from the release 1.1 rebuild of commit 28600b8 by `make signoff SIGNOFF_FLAGS=--record`: the sign-off command's runs of both levels (runs/signoff.csv holds their recorded figures) and the project's own checks that `make signoff` ran after them on the sign-off netlists and parasitics (doc/checks.rst). Bench figures come from the top's run. The coverage and mutant counts were read from the second rebuild of the same design (commit b2dae98), which gave every other figure unchanged.

| Target | Limit | Result | Source |
|---|---|---|---|
| Columns to the formatter | at most 4.0 clk_fmt cycles a column | 4.0 | bench run `workload` |
| Unerased bits per track | at least 2.0 bits per clk_trk cycle | 2.0 | bench run `workload` |
| Relock after a dropout | at most 2,048 bits | 1,289 bits, worst phase | bench run `dropout_phases` |
| Loop latency, error to phase word | at most 5 clk_trk cycles | 3 cycles | `check-loop-latency` on the final partition netlist |
| Clock mux, zero delay | no pulse under 3.75 ns, switch within 8 clk_leg cycles | narrowest pulse 3.750 ns, slowest switch 4.84 cycles (5.58 into legacy) | `check-clock-mux`, 400 switches on the final top netlist |
| Clock mux, with the sign-off SDF | no pulse under 3.75 ns | 3.711 ns high at the mux output, 3.746 ns low at the scan clock mux, 3.611 ns low at the worst sink, slow corner (3.734, 3.747 and 3.691 ns fast) (pending) | `check-clock-mux-timed` |
| Setup slack, every mode, slow corner | not negative | partition +0.128 ns; top +0.196 ns; flat +0.196 ns | sign-off runs; `check-flat-timing` |
| Hold slack, every mode, fast corner | not negative | partition +0.088 ns; top +0.031 ns (shift); flat +0.031 ns (shift) | sign-off runs; `check-flat-timing` |
| clk_trk insertion and skew across partitions | 5.1 ns and 0.7 ns | 3.521 ns and 0.443 ns, native and legacy | `check-clock-tree` |
| clk_fmt insertion and skew across partitions | 5.1 ns and 0.7 ns | 3.232 ns and 0.527 ns, native and legacy | `check-clock-tree` |
| Clock pin slew, typical corner | 150 ps | partition 72.1 ps; top 66.7 ps | sign-off runs |
| Partition utilization | 52%, as placed | 52.4% placed; 59.8% routed, with the tree and repairs | `check-floorplan-targets` |
| Outline | about 2:1; 4,148,000 and 665,700 um2 at most | 2,880 x 1,440.18 um (4,147,718 um2); partition 640.32 x 1,039.50 um (665,613 um2) | `check-floorplan-targets`; sign-off goals |
| Channels between partitions | at most 25 um | 19.68 um | `check-floorplan-targets` |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | partition 0.133%, top 0.096%, worst rail of each | sign-off runs |
| DRC, LVS, antennas | no marker | both levels clean; the top's full deck (main and extra rules) clean on the same GDS | sign-off runs; `signoff run ... -D decks=full --only drc` |
| Power, workload | none | partition 22.18 mW, top 114.66 mW | sign-off runs |
| Coverage | 90% of lines and branches | top 99.4% of lines and 98.7% of branches; partition 99.2% and 98.1% (rebuild of b2dae98) | sign-off runs |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 15 of 20; partition 28 of 30 and 18 of 20, default draws (rebuild of b2dae98) | sign-off runs |

## Release

Release 1.1 is built from commit 28600b8; its figures are those of the table above, from the clean rebuild
recorded in runs/release_1_1.rst. It is released without sign-off, because the timed clock mux simulation
still fails. Since release 1.0 (dadf9df) it changes the following, with the RTL unchanged:

- Every timing reader (synthesis, every flow stage, the partition's views, the hand-off views, the sign-off
  command through a `[[corner]]` entry for each corner, and the own checks) reads the PDK's cell Liberty,
  revision 0.1.4. doc/integration.rst (Kit files) lists what each step reads.
- The top's GDS merge reads the partition through a shell of its GDS, so each cell is defined once. The views
  check counts cells defined more than once and fails on any: 217 on the GDS of 1.0, none on 1.1.
- The kit's full DRC deck ran once on the top's GDS of the 1.1 rebuild and passed (`signoff run
  signoff/deskew_top.toml -D decks=full --only drc`, 3,951 s). `make signoff` keeps the main rules at the top.
  The partitions are black boxes in that run, and the partition's own run applies the full deck.
- The top's abstract is read in a chip stand-in (`make standin-deskew_top`) and its models as a cell against
  flat timing (`make check-models-deskew_top`). The abstract now has a supply pin on every TopMetal1 strap
  over the partitions, and the models are written without the output load.
- The top's clock balance reads the partition's mean insertion from the partition's views at build time
  (clk_trk 1.375 ns, clk_fmt 1.261 ns on this rebuild, where 1.33 and 1.22 ns had been typed in).
- The ECO stage also buffers drivers of nets over their slew limit, and repairs shift-mode hold at the ports.

| Figure | Release 1.0 (dadf9df) | Release 1.1 (28600b8) |
|---|---|---|
| Setup, slow corner: partition, top, flat | +0.514, +0.526, +0.389 ns | +0.128, +0.196, +0.196 ns |
| Hold, fast corner: partition, top, flat | +0.037, +0.048, +0.003 ns | +0.088, +0.031, +0.031 ns |
| clk_trk insertion and skew | 3.491 and 0.403 ns | 3.521 and 0.443 ns |
| clk_fmt insertion and skew | 3.072 and 0.468 ns | 3.232 and 0.527 ns |
| Clock mux pulse, slow corner: mux output, scan mux, worst sink | 3.710, 3.745, 3.611 ns | 3.711, 3.746, 3.611 ns |
| Static IR drop, worst rail: partition, top | 0.119%, 0.083% | 0.133%, 0.096% |
| Power: partition, top | 21.6, 110.6 mW | 22.18, 114.66 mW |
| Partition utilization, placed and routed | 52.5%, 59.5% | 52.4%, 59.8% |

Release 1.0's figures read the platform's Liberty revision 0.1.3 in the flow and the command, and 0.1.4 in
the flat check. The setup margins are smaller in 1.1 because revision 0.1.4 loads each input pin more
heavily; every figure is still met.

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst), the RTL
of both levels and its freeze, the reference model and the self-checking testbench, coverage and mutants in
CI, the constraints of the three modes for both levels, scan insertion, placement, clock trees with the top's
balance across the levels, routing, the ECO stage of both levels, GDS with each cell defined once, the
partition's views one corner a session, the hand-off views by `make views`, the chip stand-in and the models
reading, stage reuse by content stamps, `make signoff` from a clean checkout, the sign-off of both levels by
the command on Liberty revision 0.1.4, the top's full DRC deck, and seven of the project's eight checks.

Open:

- The clock mux with the sign-off SDF (`signoff/pending`), with the figures above. The specification's
  3.75 ns is exactly half the native period, so any difference between rise and fall delay puts one phase of
  clk_trk under it. Three attempts were made (runs/clock_mux_duty.rst). Whether the limit allows a duty-cycle
  tolerance is a question for the customer.
- The timing models (`signoff/pending`, keys `models` and `models-track_quad`). The top's are now written with
  the block's 5% OCV, an early model for min analysis and the hand-off driver's edge, and agree with flat timing within 20 ps at every port
  but `scan_in[14]`, whose net carries 0.19 pF of wire and differs by up to 0.025 ns (runs/deskew_top_models.rst,
  views of the release 1.1 design written by the scripts of 3fde5dc). The models of 1.1 as first written were
  optimistic by up to 0.30 ns. The partition's hand-off models, written the same way, agree with the partition
  timed flat within 0.026 ns, over 20 ps only at the `clk_fmt` pin and the ports timed against it, and keep
  the reset arcs in shift mode (runs/track_quad_models.rst). The
  partition views that the top's flow reads hold no derate; `check-flat-timing` times both levels flat and
  passes.
- A clk_ring reset or a write of `CLOCK_SELECT` within eight clk_leg cycles of the last can open both clock
  gates (review finding W1). The interface forbids it; no bench run drives it.
- The bench runs scan mode only with `scan_en` low, so scan shift and the clock gates' test enables are
  covered by `check-scan-shift` on the netlists.
- The chip stand-in's grid has not been checked against the kit's DRC rules, and no chip-level LVS has been run
  with the netlist with supply pins.
- The flow's last setup figure differs from sign-off's by more than 20 ps at both levels. `make slack-gap-LEVEL`
  shows the cause (runs/release_1_1.rst): the flow times `scan_en` as a native path, which sign-off holds by
  case analysis, and reads its own parasitics. With both aligned, the figures come within 19 ps.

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
| `make views` | The hand-off views of both levels in build/views/, from their final databases, and the check of every view (`make views-track_quad` and `make views-deskew_top` for one level); about 22 minutes on two threads |
| `make standin-deskew_top` | The top's abstract in a chip stand-in: placed in a larger die, given a TopMetal2 grid and routed to from pins at the die edge, failing on any access error, strap without a via, unrouted port or router marker; `make check-standin-fault` shows it failing on its two bad cases. Under ten seconds on four threads |
| `make check-models-deskew_top`, `make check-models-track_quad` | A level's Liberty models, late and early, read as a cell in STA against its views timed flat (the top with its partitions), port by port; `make check-models-fault` shows it failing on a moved arc |
| `make check-views-gds-fault` | The GDS check failing on a partition GDS with the kit's cells merged in again |
| `make slack-gap-LEVEL` | The flow's final setup and hold at each corner, again with `scan_en` held low and with the sign-off run's parasitics |
| `signoff run signoff/deskew_top.toml -D decks=full --only drc --out build/full-deck` | The top's DRC with the kit's full deck (main and extra rules); about 66 minutes on four cores |

## Documents

- doc/plan.rst: the specification, with the behaviour of every unit, the resets, the modes, the sizes and the RTL freeze.
- doc/interface.rst: ports, protocols and registers.
- doc/floorplan.rst: the floorplan and clocking, derived from the measured cell area.
- doc/integration.rst: what the chip needs: outline, pins, supplies and IR drop, clock insertion, port budgets, resets, scan chains, and the hand-off views with the runs that have read them.
- doc/verification.rst: the reference model, the testbench, its runs and the mutant draws.
- doc/checks.rst: the project's own checks beside the sign-off command.
- doc/design_review.rst: the review findings and the runs that cover them.
- runs/: the table of runs and a record of each run that decided something.
