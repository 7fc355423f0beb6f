# Markaryd-XTR cross-track deskew and dropout resynchronizer

This block takes the channel bits of the 16 read detectors of a linear tape drive, recovers each track's bit timing and frame position, stores each track in its own two-port SRAM, and sends the formatter one aligned 256-bit column at a time. It is built in IHP SG13G2 as the top level `deskew_top`, which holds four hardened copies of the partition `track_quad` (four tracks and four `RM_IHPSG13_2P_256x16_c2_bm_bist` SRAMs each). It runs on a 133.33 MHz native or 100 MHz legacy sample clock, a 100 MHz formatter clock and a 25 MHz register ring, in three modes (native, legacy, scan shift) on one layout and one clock tree.

![deskew_top layout](doc/images/deskew_top_layout.png)

The picture shows the routed `deskew_top` of release 1.2 from its GDS on Metal3 to Metal5: the four partitions in a row above the south edge, each with its SRAM column in the north-west corner and its routes in the east column and the channels, the detector port buffers in the two rows below them, and the top's logic in the north strip and the east region.

**Status: release 1.2 is commit 84a770f (its later commits change only documents, records and the pending list). It is the routed top of release 1.1 changed by a functional ECO, and both levels pass the sign-off command. The block is not signed off.** Release 1.2 adds a clock select hold, so that a `CLOCK_SELECT` write or a clk_ring reset during a clock switch can no longer open both clock mux gates (review finding W1). The design files of release 1.1 (28600b8) are unchanged in this checkout, and the change is the patch eco/select_hold.patch, which the ECO stages of mk/eco.mk apply to a copy, synthesize and import into the routed release 1.1 top (doc/floorplan.rst, Functional ECO). The partition is not changed. `make signoff SIGNOFF_FLAGS=--record` ran in a fresh clone whose `build/` began empty (runs/clock_select_hold.rst). It gives `SIGNOFF PASS track_quad: 28 passed` and `SIGNOFF PASS deskew_top-1_2: 30 passed`, in all three modes at the slow, typical and fast corners, with DRC and LVS clean and the `frozen`, `equiv` and `rtl` checks of the ECO passing. Nine of the project's ten own checks pass. `check-clock-mux-timed` fails as in releases 1.0 and 1.1: the narrowest clk_trk pulse is 3.710 ns high at the clock mux output, 3.747 ns low at the scan clock mux and 3.613 ns low at the tree's worst sink, against 3.75 ns, exactly half the native period (runs/clock_mux_duty.rst, three attempts), and it stands in `signoff/pending`. Releases 1.0 (dadf9df) and 1.1 (28600b8) stay buildable from their own commits, and `-D release=1_1` judges the release 1.1 design from this checkout. The outline and pin order are in doc/integration.rst.

## Targets and results

Every figure below comes from the release 1.2 run of `make signoff SIGNOFF_FLAGS=--record` at commit 46eba2b, whose design, flow and ECO files are those of 84a770f: the sign-off command's runs of both levels (runs/signoff.csv) and the project's own checks that it ran after them (doc/checks.rst). The bench, coverage and mutant figures come from the command's function checks run again at 84a770f, whose later commits change only the testbench. Bench figures come from the top's run.

| Target | Limit | Result | Source |
|---|---|---|---|
| Columns to the formatter | at most 4.0 clk_fmt cycles a column | 4.0 | bench run `workload` |
| Unerased bits per track | at least 2.0 bits per clk_trk cycle | 2.0 | bench run `workload` |
| Relock after a dropout | at most 2,048 bits | 1,289 bits, worst phase | bench run `dropout_phases` |
| Loop latency, error to phase word | at most 5 clk_trk cycles | 3 cycles | `check-loop-latency` on the final partition netlist |
| Clock mux, zero delay | no pulse under 3.75 ns, switch within 8 clk_leg cycles | narrowest pulse 3.750 ns, slowest switch 4.84 cycles (5.58 into legacy) | `check-clock-mux`, 400 switches on the final top netlist |
| Clock mux, select returning during a switch | no pulse under 3.75 ns, never both gates open | 9,025 cases pass: narrowest pulse 3.750 ns, gates never open together (release 1.1: 779 fail, down to 0.050 ns) | `check-clock-mux-return`; bench run `legacy` |
| Clock mux, with the sign-off SDF | no pulse under 3.75 ns | 3.710 ns high at the mux output, 3.747 ns low at the scan clock mux, 3.613 ns low at the worst sink, slow corner (3.734, 3.746 and 3.690 ns fast) (pending); with a returning select, gates never open together at either corner | `check-clock-mux-timed`, `check-clock-mux-return-timed` |
| Setup slack, every mode, slow corner | not negative | partition +0.128 ns; top +0.195 ns; flat +0.195 ns | sign-off runs; `check-flat-timing` |
| Hold slack, every mode, fast corner | not negative | partition +0.088 ns; top +0.047 ns (shift); flat +0.046 ns (shift) | sign-off runs; `check-flat-timing` |
| clk_trk insertion and skew across partitions | 5.1 ns and 0.7 ns | 3.521 ns and 0.443 ns, native and legacy | `check-clock-tree` |
| clk_fmt insertion and skew across partitions | 5.1 ns and 0.7 ns | 3.232 ns and 0.524 ns, native and legacy | `check-clock-tree` |
| Clock pin slew, typical corner | 150 ps | partition 72.1 ps; top 66.7 ps | sign-off runs |
| Partition utilization | 52%, as placed | 52.4% placed; 59.8% routed, with the tree and repairs | `check-floorplan-targets` |
| Outline | about 2:1; 4,148,000 and 665,700 um2 at most | 2,880 x 1,440.18 um (4,147,718 um2); partition 640.32 x 1,039.50 um (665,613 um2) | `check-floorplan-targets`; sign-off goals |
| Channels between partitions | at most 25 um | 19.68 um | `check-floorplan-targets` |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | partition 0.133%, top 0.095%, worst rail of each | sign-off runs |
| DRC, LVS, antennas | no marker | both levels clean; the top's full deck (main and extra rules) clean on the same GDS | sign-off runs; `signoff run ... -D decks=full --only drc` |
| Power, workload | none | partition 22.18 mW, top 114.68 mW | sign-off runs |
| Coverage | 90% of lines and branches | top 99.4% of lines (928 of 934) and 98.7% of branches (382 of 387); partition 99.2% and 98.1% | sign-off function checks |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 15 of 20; partition 28 of 30 and 18 of 20, default draws | sign-off function checks |

## Release

Release 1.2 is commit 84a770f. It is released without sign-off, because the timed clock mux simulation
still fails. Since release 1.1 (28600b8) it changes the following:

- The clock select hold (`u_select_hold`, doc/plan.rst) sits between `CLOCK_SELECT` [0] and the clock mux and
  changes the mux's select only while the mux is settled on it, so a write or a clk_ring reset during a
  switch is held until the switch is complete. In legal use a switch still starts on the clk_ring edge that
  takes the write and completes within eight clk_leg cycles, and the register map is unchanged. The interface
  now states the bounds for a held switch and for the first clk_ring cycles after a clk_trk reset, and keeps
  one rule on use: both pad clocks must run when `rst_trk_n` is released. The design was reviewed before it
  was coded (findings Y1 to Y6 of doc/design_review.rst).
- The change was made as a functional ECO on the routed release 1.1 top: 23 cells added, 1 removed, none
  resized or moved, 108 nets routed again (sign-off's `frozen` figures); the hold's seven registers joined
  four leaves of the clk_ring tree, which keeps its buffers (runs/clock_select_hold.rst). The partition's
  netlist, GDS and views are those of release 1.1, by content hash (`make digest-track_quad`).
- The W1 runs: the `legacy` bench run now ends with switches cut short by clk_ring resets, and
  `check-clock-mux-return` and `check-clock-mux-return-timed` simulate the mux with a select that returns
  during a switch. All three fail on release 1.1 and pass on 1.2. The fault `select_hold_bypass`, which puts the
  select of 1.1 back, fails the bench: the release bars on the top of 1.2 give `SIGNOFF PASS deskew_top-1_2:
  33 passed`, the fault among them.

| Figure | Release 1.1 (28600b8) | Release 1.2 (84a770f) |
|---|---|---|
| Setup, slow corner: partition, top, flat | +0.128, +0.196, +0.196 ns | +0.128, +0.195, +0.195 ns |
| Hold, fast corner: partition, top, flat | +0.088, +0.031, +0.031 ns | +0.088, +0.047, +0.046 ns |
| clk_trk insertion and skew | 3.521 and 0.443 ns | 3.521 and 0.443 ns |
| clk_fmt insertion and skew | 3.232 and 0.527 ns | 3.232 and 0.524 ns |
| Clock mux pulse, slow corner: mux output, scan mux, worst sink | 3.711, 3.746, 3.611 ns | 3.710, 3.747, 3.613 ns |
| Select returning during a switch, zero delay | 779 of 9,025 cases fail, both gates open | none fails |
| Static IR drop, worst rail: partition, top | 0.133%, 0.096% | 0.133%, 0.095% |
| Power: partition, top | 22.18, 114.66 mW | 22.18, 114.68 mW |
| Partition utilization, placed and routed | 52.4%, 59.8% | 52.4%, 59.8% (the same partition) |
| Top: placed cells, cell area | 27,466, 552,913 um2 | 27,494, 553,468 um2 |

The top's hold improves because the ECO stage, run again, gave the ring's request synchronizer in shift mode
a delay cell (runs/clock_select_hold.rst).

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst) with
finding W1, the RTL of both levels and its freeze, the release 1.2 change as an ECO patch, the reference model
and the self-checking testbench, coverage and mutants in CI, the constraints of the three modes for both
levels, scan insertion, placement, clock trees with the top's balance across the levels, routing, the ECO
stage of both levels and the functional ECO of the top, GDS with each cell defined once, the partition's
views one corner a session, the hand-off views by `make views`, the chip stand-in and the models reading,
stage reuse by content stamps, `make signoff` from a clean checkout, the sign-off of both levels by the
command, the top's full DRC deck on the GDS of 1.2, and nine of the project's ten checks.

Open:

- The clock mux with the sign-off SDF (`signoff/pending`), with the figures above. The specification's
  3.75 ns is exactly half the native period, so any difference between rise and fall delay puts one phase of
  clk_trk under it. Three attempts were made (runs/clock_mux_duty.rst). Whether the limit allows a duty-cycle
  tolerance is a question for the customer.
- The timing models (`signoff/pending`, keys `models` and `models-track_quad`). The top's models of release
  1.2, written with the block's 5% OCV, an early model for min analysis and the hand-off driver's edge, agree
  with flat timing within 20 ps at every port but two: `scan_in[14]`, whose net carries 0.19 pF of wire, by up
  to 0.026 ns on hold (pessimistic), as in release 1.1, and `rst_trk_n` in shift mode at the slow corner, whose
  net now carries the ECO's 1.2 mm branch to the clock select hold, by 0.088 ns on setup with 6.1 ns of slack
  (runs/clock_select_hold.rst). The partition's models, unchanged, agree with the partition timed flat within 0.026 ns, over 20 ps only at the `clk_fmt` pin and the ports timed against it, and keep the reset arcs in shift mode (runs/track_quad_models.rst). The partition views that the top's
  flow reads hold no derate; `check-flat-timing` times both levels flat and passes.
- The unit's flops, added by the ECO, are on no scan chain, and the first pulses after a clk_trk reset are not
  observed by the bench, so its Y1 and Y2 cases also pass on release 1.1.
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
| `make signoff` | Every level from a clean checkout to GDS, the release 1.1 top and its functional ECO included, the sign-off command on each level (the partition's run beside the top's build), then the project's own checks; about two hours on 15 cores with the pinned job counts. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv. The top's DRC runs the kit's main rules only (`extra_rules = false` in signoff/deskew_top_decks_main.toml), since the extra rules take over an hour on the top |
| `make eco-final` | The functional ECO of release 1.2 (mk/eco.mk): `eco-source` patches the RTL and constraints into build/eco/src, `eco-synth` synthesizes them, `eco-import` brings the changed unit into the routed release 1.1 top, `eco-repair` runs the ECO stage's repairs again, and the variant is finished to GDS in build/deskew_top_eco/final; about 25 minutes on four threads |
| `make digest-track_quad` | Content hashes of the partition's netlist, GDS (dates cleared) and views, which show that the ECO left the partition as release 1.1 built it |
| `make final-track_quad`, `make final-deskew_top` | One level to its final database and GDS (for the top, the release 1.1 layout that the functional ECO starts from), through the ECO stage (`make eco-LEVEL`: load and hold repair on extracted wires, and the top's leaf splits), copied where its sign-off configuration reads them |
| `make abstract-track_quad` | The partition's LEF and one Liberty view per corner from its routed database, each corner in its own session |
| `make check-floorplan-track_quad` | The floorplan and scan targets on the placed partition |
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
