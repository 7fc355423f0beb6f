Design review
=============

The plan was reviewed before design work by reading the requirements and the plan alone, working concrete cases through it, and recomputing its budgets. Findings R1 to R8 come from the first review of the plan, S1 to S6 from a second review of the plan, T1 to T4 from the review of the partition's floorplan change that followed its first global route, U1 to U6 from the review of the top's port buffer, clock root and scan clock change, V1 to V7 from the review of the top's clock balance across the levels, W1 to W4 from the review of the clock mux's falling-edge enables, X1 to X3 from the review of clk_trk's tree of inverter pairs, which was built, measured and taken out again, Y1 to Y6 from the review of the clock select hold of release 1.2, made before it was coded, Z1 to Z3 from the review of the power change of release 1.3, made before it was coded with the requirements, the specification and the power breakdown of release 1.2, on trial clock trees built by the flow's own tree step on the placed release 1.2 databases, AA1 to AA6 from the review of the flat clock balance and shift-mode port hold of release 1.4, made with the requirements, the specification and the flat measurements of release 1.3 (``runs/flat_clock_balance.rst``), on a trial tree step of the change, AB1 to AB7 from the review of the spare cells, the late pad clock fix and the metal-only ECO of release 1.5, made with the requirements, the specification, the plans and ``runs/clock_start.rst``, by simulation of the mux and the hold and on the placed and routed databases, and AC1 to AC5 from the review of the hold's change that fixes AB1 and of the functional comparison of the ECO script, made with the requirements, the specification and the patch, by simulation of the patched mux and hold and of the testbench, and AD1 to AD4 from the review of the five functional mends of release 1.6, made with the requirements, the specification and the RTL change, by simulation of the estimator and of the sequencer with the writer. The first review ran beside the build of the release 1.5 candidate, so AB1, AB2 and AB4 were fixed in a new base and ECO, and AB5 and AB7 stay open. Each was checked against the plan and held. The fix is in the specification (``plan.rst``, ``interface.rst``), and the last column names the testbench run (``verification.rst``) or the flow step that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``fmt_ready`` through a port flop. Ready high, low, high in three cycles makes the output flops learn of the low ready one cycle late, so a beat is lost and another repeated, or every beat takes two cycles (8 cycles a column against the tape's 6).
     - high
     - ``fmt_ready`` drives the output flops' load enable in the same cycle, and a two-entry skid buffer ahead of them works from registered state.
     - runs ``ready_random`` (each beat once), ``workload`` (``column_cycles``), and the ``fmt_ready`` port budget in native and legacy timing.
   * - R2
     - Stale words after a relock or an overrun. A track that relocks ahead of the read column, or a writer that skips words at the read column plus 256, leaves words of four frames earlier that would be sent as good.
     - high
     - A skipped column is a loss. Each track reports the first column written since its last loss, and the aligner erases the track before it.
     - runs ``dropout_phases`` and ``overrun`` (every unerased word equal to the stimulus at its label).
   * - R3
     - The read column outruns dropped tracks and resets. With every track in dropout the release rule holds for every label and the read column runs round the labels. After a clk_fmt reset the read column restarts at 0.
     - high
     - Nothing is released without a locked track unless a track's run holds the column. The read column is re-anchored to ``L - 128`` only when it lies outside ``[L - 256, L]`` with no live data, and never moves back. The read column returned to clk_trk has a valid bit that either reset clears.
     - runs ``all_dropout``, ``reset_trk`` and ``reset_fmt``, each with an access in the first cycle after the reset ends.
   * - R4
     - The window edge moves with handshake age. Separate per-track handshakes give positions of unrelated ages, so tracks near 2,048 bits of skew toggle between live and erased.
     - medium
     - All 16 positions are sampled on one clk_trk edge and cross in one handshake.
     - run ``skew_window`` (tracks just inside and just outside 128 columns).
   * - R5
     - Relock takes more than two sync intervals. A return inside a sync field misses that sync, and two further syncs end 2,077 bits after the return.
     - medium
     - The flywheel counts through the dropout at the held frequency, and the track relocks on the first sync within the relock window that carries the predicted frame number.
     - run ``dropout_phases`` (bits from return to the first unerased column, at most 2,048).
   * - R6
     - The estimator after a reset. A track that locks first with one interval and five empty slots gives a zero divisor.
     - medium
     - A track counts only with ``INTERVALS`` intervals measured since it locked, an interval never spans a dropout, the last word is held with no qualifying track, and a register gives the word after reset.
     - run ``reset_trk`` (``VELOCITY`` before, during and after the first tracks qualify).
   * - R7
     - Track logic density. The cells of a partition in the south band alone pack to about 76%.
     - high
     - The cells fill the south band and the column east of the SRAMs.
     - placed partition utilization and density (``make check-floorplan``) and the global-route congestion map.
   * - R8
     - One scan chain for two domains in a partition crosses two trees with no skew budget.
     - medium
     - Three clk_trk chains and one clk_fmt chain per partition, with their pins in the RTL.
     - shift-mode timing at both corners and the scan shift simulation through every chain.
   * - S1
     - Stationary positions wrap. A dead track's run of old columns looks complete again once the labels wrap after 4,096 columns, and a healthy track's first column drifts more than 2,048 behind its count.
     - high
     - ``pos_first`` is kept within 256 columns of the count. The aligner marks a stopped track empty once the read column reaches its count, and erases it until the count changes.
     - run ``skew_window`` (a dead and a disabled track through a full label wrap).
   * - S2
     - A track whose prediction is wrong never relocks. After a long dropout at a slightly wrong frequency, or a tape stop, no sync falls near the prediction, and only a reset allows acquisition on two syncs.
     - high
     - Two misses in a row return the track to SEARCH, where it acquires on two syncs.
     - run ``reacquire``.
   * - S3
     - With one dead track, a formatter stall erases good columns on all tracks, because the window was judged on the column's age.
     - high
     - The window is judged on each track's own count against the leader. A column's age erases nothing.
     - run ``skew_window`` (a dead track and a formatter stall).
   * - S4
     - After a long overrun the writers and the aligner wait for each other until the labels wrap, and output resumes with 4,096 columns missing and no gap in the labels.
     - high
     - Column counts advance with the tape during a loss, the read column is re-anchored when it lies more than 256 behind the leader with no live data, and the label jumps forward.
     - run ``overrun`` (ready held low for longer than the SRAMs hold).
   * - S5
     - The last columns of a recording are never sent once all tracks lose lock, because nothing is released without a locked track.
     - medium
     - Columns that some track's run holds are released whatever the lock state, erasing the tracks that lack them.
     - run ``all_dropout`` (end of a recording).
   * - S6
     - A new loss erases good columns queued before it, because the first column after the loss moves past columns still waiting in the SRAM.
     - medium
     - A track's report is held at the start of a loss until the read column has passed the columns before it. Two losses before the read column reaches the first still cost the columns between them, which is safe and is stated in the specification.
     - runs ``dropout_phases`` and ``overrun`` (a stall, then a drain with two losses on one track).
   * - T1
     - Logic in the channels between SRAMs joins logic beyond an SRAM. Queue writers, read registers and other logic placed in the shared and north channels connect to the south band and to the north edge, but no vertical layer below Metal5 passes over an SRAM, so the first global route of the partition overflowed by 1,482, all over the SRAMs.
     - high
     - The channels hold only ties and buffers on the SRAMs' own pins. The registers on the pins of SRAMs 1 to 3 are placed at their channel's mouth in the east column through global placement, the north signal pins stand over the east column, each track registers its own read request, and the channels are narrowed to 50 and 40 um.
     - global route of the partition (``runs/track_quad_channels.rst``).
   * - T2
     - The utilization is counted over channel rows that the logic may not use. The core less SRAMs and halos includes about 26,000 um2 of channel rows, so 53% by the specification's measure is about 56% over the rows open to the logic.
     - medium
     - None. The specification's measure is kept, and both figures are stated in ``floorplan.rst``. The partition cannot grow wider within the top's 660 um pitch, and the global route of the denser placement has no overflow.
     - ``make check-floorplan-track_quad`` and the partition's global and detailed route.
   * - T3
     - The read data is no longer registered beside the SRAM. Capture registers at the channel's mouth are up to 440 um from ``B_DOUT``, more than the 64 fF output limit allows on Metal3.
     - low
     - The specification now places the capture registers at the mouth, and repair buffers the data nets in the channel. The read path keeps more than 3 ns of slack at the slow corner.
     - the partition's electrical and timing checks at sign-off.
   * - T4
     - The stated reason for the per-track read request registers was wrong. The port nets ``rd_enable`` and ``rd_address`` still reach from the north edge to every track's register, about 650 um.
     - low
     - The reason is corrected. What the change removes is a net from one register to the pins of all four SRAMs, whose tree runs over the SRAM column. The port nets end at registers in the east column and at SRAM 0's register in the south band, so their routes stay in the column.
     - global route of the partition (``runs/track_quad_channels.rst``).
   * - U1
     - The top's straps over a partition stop short of the stub below it. With the partitions 18.9 um above the core's edge, each strap carried over a partition starts at the partition's edge (y = 22.68) and the stub that pdngen drew below ends at y = 19.40, so the 384 detector port buffers in the south rows reach a full strap only through Metal1 rails, up to 1.3 mm long.
     - medium
     - Each carried strap starts 20 um below the partition, so it overlaps the stub. The fourth top build predates the fix.
     - the floorplan stage of the top (each strap over ``u_quad0`` one TopMetal1 shape from y = 0 to 1,440.18 with the stubs), and the next top build's grid and IR checks.
   * - U2
     - The ring outputs' hold budget of -3.0 ns is no longer needed. It made up for clk_scan reaching the ring's registers 2.8 ns before the mean arrival in shift mode, which the delay cells on clk_scan now remove, and it alone asks for the 3 ns hold chain on ``ring_out_data[0]`` that misses by 0.042 ns at the fast corner.
     - medium
     - The ring outputs and ``scan_out[18]`` keep the specification's hold budget of 0 ns in every mode (``functional.sdc``).
     - the top's slack check in native and legacy at the fast corner.
   * - U3
     - The clock roots are not where the change puts them. Global placement set the clk_trk scan mux beside the merge, but after the tree step it stands 716 um east and 178 um south of it, and the merge itself at x = 764.6 rather than below the clock pins at the strip's centre, so ``u_merge`` drives 170 fF with 0.547 ns edges at the slow corner.
     - medium
     - The clock mux's two gates, the merge and the three scan clock muxes stand in one row at the strip's centre below the clock pins and stay FIRM. At the tree step they stay there, and clk_trk's insertion falls by 0.46 ns in the estimate. The fourth top build predates the fix.
     - the tree step of the top (``runs/deskew_top_route4.rst``), and ``make check-clock-tree`` on the next routed top.
   * - U4
     - The 0.1 ns that the partition's detector budgets leave for the top is less than the top's port buffer. A buf_1 takes about 0.14 ns on an input and 0.22 ns into the 20 fF port load at the slow corner with derates.
     - low
     - Open. It holds in the fourth build with 1.44 ns of input setup and 2.54 ns of output setup in hand at the top's ports. The allowance or the buffers' size is to be set with the partition's next budgets.
     - the top's port timing at sign-off.
   * - U5
     - The port buffer on ``scan_in[17]`` is a buf_1 that drives the wire to the first register of chain 17, 323.3 fF against its 300 fF.
     - medium
     - The scan inputs' port buffers are buf_4. The fourth top build predates the fix, so the miss stands in the pending list.
     - the top's electrical check on the next routed top.
   * - U6
     - The integration notes and the floorplan still described the detector pins as wired straight to the partition, the west VDD strap's old extent and the old utilization of the top.
     - low
     - The texts are corrected from the fourth top build's database.
     - ``doc/integration.rst`` and ``doc/floorplan.rst``.
   * - V1
     - The trunk aimed at the middle of the top registers' earliest and latest arrival less the middle of the partition view's clock tree paths (0.86 to 1.13 ns on clk_fmt). Flat timing puts the partition's registers 0.97 to 1.36 ns behind its pin, 0.11 to 0.23 ns more than the view, so the partitions would land late and clk_fmt skew at 0.67 to 0.71 ns.
     - high
     - The delay line brings the partitions' mean register arrival to the top registers' mean, with the partition's mean insertion read at build time from the partition's views (slow corner, 1.261 ns on clk_fmt and 1.375 ns on clk_trk in release 1.1), where it was first typed in from a sign-off run.
     - ``make check-clock-tree`` on the routed top, both clocks in native and legacy.
   * - V2
     - With the means apart, the port budgets of the two levels no longer meet. The partition may deliver ``det_phase`` 4.15 ns after its own mean, which would be 4.57 ns after the top's mean where the top needs it by 4.25 ns.
     - medium
     - As V1, so the two means coincide and the budgets hold as derived in the timing budgets.
     - the top's slack check on the detector outputs in native and legacy.
   * - V3
     - In shift mode the partition's -0.3 ns hold budget on the detector inputs covers its registers up to 0.3 ns after clk_scan's mean, and the change as first written moved them about 0.18 ns later against the top's.
     - medium
     - As V1.
     - ``make check-flat-timing``, shift-mode hold at the fast corner.
   * - V4
     - The earliest top clk_fmt registers hang on buffers above the leaves, so lifting leaves alone leaves the top's own spread at 0.6 ns.
     - medium
     - The lift runs after the stray-sink step, which gives such registers leaf buffers of their own, so they can be lifted too.
     - the tree step's log (leaves lifted) and ``make check-clock-tree``.
   * - V5
     - The delay line was sized before the stray-sink buffers went in, at the tree step's estimate, and routing changes the trunk's delay by up to 0.07 ns against a stop tolerance of 0.05 ns.
     - medium
     - The balance runs after the stray-sink step. The routed result is measured flat, and a correction would go into the ECO stage. Not built yet.
     - ``make check-clock-tree`` on the routed top against the tree step's log.
   * - V6
     - The trunk's layers are free, so the two centre legs can take Metal3 and Metal5, about 36 ps apart.
     - low
     - Accepted and stated. The four pin arrivals are measured.
     - ``make check-clock-tree``.
   * - V7
     - The tuning loop added a stage after its last measurement and gave no error when still short.
     - low
     - The loop measures after every stage and stops with an error when the last measurement is short.
     - the tree step's log.
   * - W1
     - A select that returns during a switch. With clk_nat selected, ``CLOCK_SELECT`` [0] written to 1 and a clk_ring reset 21.5 ns later, the reset returns the select to 0 before the legacy side has seen the native enable fall, and both gates are open from 36.5 to 46.5 ns, with a 0.25 ns low pulse on clk_trk. Returns 11.5 to 37 ns after a switch to clk_leg, or 18 to 39.5 ns after a switch to clk_nat, give pulses down to 0.05 ns. Two ring writes are at least ten clk_ring cycles apart, so only the reset can bring the select back that soon. This predates the change to falling-edge enables.
     - medium
     - Release 1.1 stated in the interface that neither a write nor a clk_ring reset may come within eight clk_leg cycles of the last. Release 1.2 adds the clock select hold (``plan.rst``, Clock selection): the mux's select changes only while the mux is settled on it, so a select that returns during a switch is held until the switch is complete.
     - run ``legacy`` (the review's case and a sweep of clk_ring resets across the switch) on the RTL and, through the command's gate simulation, on both netlists, and ``make check-clock-mux-return`` on the final netlist, and with the sign-off delays ``make check-clock-mux-return-timed``; all fail on release 1.1 and pass on release 1.2, so the finding is closed (``runs/clock_select_hold.rst``).
   * - W2
     - The pulse limit with delays. The bench drives clk_nat at exactly 3.75 ns high and low, so clk_trk's two phases add up to 7.5 ns and the timed check can pass only if rise and fall delays from pad to clk_trk agree within its 1 ps rounding at both corners. The estimate after the change is a low phase of 3.687 ns (slow) and 3.727 ns (fast). A merge that corrects past zero moves the miss to the high phase.
     - medium
     - The miss stays listed in ``signoff/pending`` with the measured figures. The question whether the limit allows a duty-cycle tolerance goes to the customer.
     - ``make check-clock-mux-timed`` on the routed top.
   * - W3
     - The timed check's bad case passes on any failing pulse, and the unchanged netlist already fails with a 3.618 ns pulse, so the bad case shows nothing.
     - low
     - The bad case must fail with its own cause, a pulse under 1 ns.
     - ``make check-clock-mux-timed-fault``.
   * - W4
     - The flow still swapped ``u_merge`` for an OR gate, which fails on the NAND (ODB-0046) and is skipped, and the gated clocks' inverters landed 57 and 150 um from the gates, adding 0.14 ns from gate to merge.
     - low
     - The swap is gone, and both inverters stand FIRM in the gate row between each gate and the merge.
     - the top's placement log and the next routed top.
   * - X1
     - The limit with pairs. The timed check passes a phase only within 1 ps of 3.75 ns, and the proposal's own estimates miss at every point: smaller merge inverters (``sg13g2_inv_2``) give 3.726 ns high at the merge and 3.730 ns low after the scan clock mux at the slow corner, 13 to 15 ps away from the fast corner's figures, and routing moved the merge by 13 ps from the estimate on the last rebuild.
     - high
     - The merge inverters stay ``sg13g2_inv_8`` and the RTL is unchanged. The pairs were built and measured on a clean rebuild and then taken out, because they moved the narrowest pulse by 4 ps and cost flat hold margin (``runs/clock_mux_duty.rst``). The miss stays in ``signoff/pending``, and the duty-cycle tolerance remains a question for the customer.
     - ``make check-clock-mux-timed`` on the rebuilds of 47a1734 (pairs) and dadf9df (buffers).
   * - X2
     - Pairs sized one by one. Each pair's size was chosen on its own fall less rise delay at the slow corner, before the delay line and without the clock gates and wires, so the errors added up: every pair within 4.8 ps, but the sinks spread from -0.050 to +0.008 ns.
     - medium
     - The first inverters are sized one level at a time from the root, after the delay line is in, each on the fall less rise delay from the pad to its pair's output at the worse of the slow and fast corners.
     - the tree step's log of the rebuild of 47a1734 (+0.012 to +0.022 ns at the sinks slow, -0.023 to -0.016 ns fast) and ``make check-clock-mux-timed`` on it. The pairs are no longer in the flow.
   * - X3
     - An ECO leaf copy on a pair's middle net. The copy of a leaf's second inverter (41 fF of input) on another pair's middle net, with 300 um of wire, takes that net's load from about 45 to 130 fF, and an ``sg13g2_inv_8`` pair then goes from 143 to 214 ps and from +0.8 to +10 ps of fall less rise delay. Every middle net has one load, so the fanout check never stops it.
     - medium
     - On a paired clock the copy is a whole pair, hung on the net ahead of a pair of the same level, where the fanout check applies.
     - the ECO stage's log. No clk_trk leaf was far enough to be split on the rebuild of 47a1734, so the pair copy never ran, and the pairs are no longer in the flow.
   * - Y1
     - A clk_trk reset in legacy use. The hold leaves reset with ``applied`` at 0, so after the release clk_trk runs on clk_nat until the hold has left reset and seen the mux settled, 21 to 26 clk_nat pulses, where release 1.1 passed two.
     - medium
     - Stated in the plan and the interface: the track logic leaves that reset unlocked and relocks after the switch, and the switch to clk_leg comes within five clk_ring and eight clk_leg cycles of the release. Y2's reset value shortens it.
     - run ``legacy`` (a clk_trk reset alone with clk_leg selected: clk_leg follows 136 ns after the release, against 280 ns). The first pulses after the release lie behind the reset synchronizer and are not observed, so the run also passes on release 1.1.
   * - Y2
     - A write in the first clk_ring cycle after a clk_trk reset. With both busy synchronizers leaving reset at 0, ``settled`` waits for the legacy side to see the native gate open and the write of 1 reaches clk_leg 208 ns later, against 62.5 ns in release 1.1.
     - medium
     - The legacy busy synchronizer leaves reset at 1, since the mux always restarts on clk_nat. No overlap was found over 23,040 reset cases, and the interface gives the bound for a write within five clk_ring cycles of the release.
     - run ``legacy`` (a write taken at the first clk_ring edge after the release: clk_leg follows 117 ns later, against 280 ns). The 208 ns of the design before the fix would also pass that bound, and no run drives the design before the fix.
   * - Y3
     - clk_nat absent in legacy use. With both busy synchronizers at 0, ``settled`` never rises and clk_trk never starts, where release 1.1 ran on clk_leg.
     - medium
     - Y2's reset value lets the first write through. A pad clock that starts after the release of ``rst_trk_n`` opens its gate beside the other in release 1.1 as well, so the interface requires both pad clocks to run at that release.
     - ``interface.rst``, section Registers. No run stops a pad clock.
   * - Y4
     - The interface's bounds. A clk_ring reset 1 ns after a write is served 206 ns after the write, over three clk_ring and eight clk_leg cycles, and a reset 81 ns after a write, after ``CLOCK_SELECT`` [1] already reads 1, is held for 79 ns.
     - medium
     - The interface gives five clk_ring cycles for a write or reset to be taken at once, and five clk_ring and eight clk_leg cycles for a held one. The register map is unchanged, so software has no settled bit and keeps the five cycles.
     - run ``legacy`` (resets 0.25 to 200.25 ns after the write, each judged against the interface's bounds: resets at 80 to 120 ns are held and the switch back lands 194.9 ns after the write) and ``make check-clock-mux-return``.
   * - Y5
     - Scan. The flow swaps every clk_ring register but the first synchronizer stages for a scan flop, so a hold built by the flow would shift scan data into ``applied``, and leaving shift mode with a shifted ``applied`` and busy flag gives the W1 return.
     - medium
     - The ECO adds the hold's flops as plain flops on no chain, so in shift mode ``settled`` still follows the mux, which runs on the pad clocks. A layout made again must exclude ``u_select_hold`` from scan as it does the mux.
     - ``make check-scan-shift`` and the command's equivalence check of release 1.2.
   * - Y6
     - Constraints. The busy flags cross from clk_nat into clk_ring (clk_scan in shift mode), which no entry bounded, and the crossing entries still named ``CLOCK_SELECT`` as the mux's select.
     - low
     - Both mode files bound clk_nat into clk_ring and clk_scan like the other crossings, and the release 1.2 configuration names the busy flags, the held select and the hold's reset synchronizer.
     - the command's crossings, sdc and timing checks of release 1.2 in all three modes.
   * - Z1
     - Clock tree sizes at the top. With buf_4 leaves and buf_8 levels at the top as well, the tree builder put 13 delay buffers ahead of the estimator's history gates (5 before), the snapshot gate's 400 registers got none, and the lift step lifted the same 56 leaves in each of its three rounds. The top's clk_trk registers spread from 3.448 to 4.309 ns and the skew across the levels came to 0.913 ns, against 0.7 ns.
     - high
     - Only the partitions' trees are sized. The top's tree is built as in release 1.2. The lift step now counts the leaves still early after its last round, so the tree step's log shows whether it converged.
     - ``make check-clock-tree`` on the release run, and on the tree trials of ``runs/power_recovery.rst`` (the top's tree as in release 1.2: 0.387 ns, against 0.558 ns with buf_8 leaves at the top).
   * - Z2
     - Clock mux pulse widths. Smaller clock buffers widen the gap between the rising and the falling arrival. With buf_4 leaves the narrowest low phase at a top sink fell from 3.606 to 3.553 ns, and the worst fall less rise arrival inside a partition went from 0.062 to 0.114 ns, which ``check-clock-mux-timed`` never sees because it stops at the partition pins.
     - medium
     - The top's tree is kept (Z1), and the partitions' leaves are buf_8, whose gap of 0.072 ns is within 0.010 ns of release 1.2's. The timed check is not extended into the partitions, so their sinks stay outside it.
     - ``make check-clock-mux-timed`` on the release run, and the ``clock-mux-timed`` row of ``signoff/pending``.
   * - Z3
     - The power prediction. The plan took every buf_16 of the tree to shrink, but the tree's roots, the gated trees' leaves and its delay buffers stay buf_16, and the trial saved 5.25 mW in a partition and 7.5 mW at the top's own cells, against 5.5 and 8.5 mW predicted. buf_8 leaves in the partitions alone still meet both goals.
     - low
     - The prediction is taken from the tree trials, and the partitions get buf_8 leaves and levels.
     - the sign-off command's ``power_mw`` goals of both levels on the release run.
   * - AA1
     - Shift-mode hold repair of the top's ports. With every port in the flow's reading of shift mode, the repair put a 0.622 ns delay cell on ``fmt_ready`` for a shift-mode hold of +0.094 ns, and native setup from ``fmt_ready`` to ``u_column_merge/column_taken`` fell from +0.539 to -0.067 ns (release 1.3: +0.812 ns). Once shift mode is read, the session's native scenes report no path, so the repair never checks native setup. Release 1.3 had the same gap, with no port paths in shift mode.
     - high
     - The flow's reading of shift mode gives delays only to the ports whose native budgets are 20 ns on clk_ring (the ring ports, ``scan_in[18]`` and ``scan_out[18]``), where no delay cell can take a native budget. The other ports keep their shift-mode hold to the sign-off reading. The session's comment now says what it checks.
     - the command's timing check of both modes on the release run, ``make check-flat-timing``, and the tree step of ``runs/flat_clock_balance.rst``.
   * - AA2
     - The shift-mode reference register was picked before the wires were estimated. It lay 0.027 ns after clk_scan's mean at the fast corner, where the register picked with wires lies 0.006 ns after it, so the flow read shift-mode input hold 0.021 ns optimistic.
     - low
     - The session estimates the wires before it reads the constraints, and logs the register's offset from the mean at both corners.
     - the tree step's log (``4_2_shift_reference.log``) of the release run.
   * - AA3
     - The expected shift of clk_fmt. The tree step adds a whole buf_16 stage (0.10 ns) on clk_fmt as well, so with release 1.3's change from the tree step to routing the partitions' clk_fmt registers come out about 0.05 ns after the top's, and the skew across the levels falls only from 0.529 to about 0.50 ns.
     - low
     - The expected figures are corrected, and clk_fmt is judged on the routed databases.
     - ``make flat-clocks`` and ``make check-clock-tree`` on the release run.
   * - AA4
     - Clock pulse at the partition pins. The added buf_16 stage delays the falling edge 8.8 ps more than the rising one at the slow corner, so the low phase at the partition pins falls to about 3.743 ns by static timing. The top's worst sink (3.611 ns) is not on the trunk.
     - low
     - No design change. The ``clock-mux-timed`` row of ``signoff/pending`` gives the figures measured on release 1.4.
     - ``make check-clock-mux-timed`` on the release run.
   * - AA5
     - The figures the chip is told. The scripts of the hand-off views are unchanged, but the partitions' later arrival moves the insertion in the top's timing models and in the integration notes, from 3.055 to 3.530 ns on clk_trk to about 3.150 to 3.559 ns. The port budgets' reference registers are top registers and do not move.
     - low
     - The hand-off views are written again from the release run, and the integration notes give their insertion.
     - ``make views`` and ``make check-models-deskew_top`` on the release run.
   * - AA6
     - ``make hold-need-deskew_top HOLD_MODES="native shift"`` stops, because the top's shift constraints now need the reference register in the flow's reading.
     - low
     - The hold-need script reads the reference as the repair session does, and its target passes the file.
     - ``make hold-need-deskew_top`` on a tree database (not run on the release run).
   * - AB1
     - A late clk_nat racing the hold's first switch. With ``CLOCK_SELECT`` [0] at 1 and clk_nat starting 15 to 26.25 ns before the clk_ring edge at which ``applied`` first changes, the native side opens on the select it sampled before that edge, and the legacy side opens as soon as its select arrives. The gates never overlap, but clk_trk is low for as little as 1.25 ns (1.35 ns in the worked case, clk_nat at 67.5 ns and the hold's edge at 90 ns), and the domain's first cycle out of reset can be 5.1 ns, which breaks the reset's recovery timing. The hold took ``applied`` on the reset value of its legacy busy synchronizer, not on a sample of the mux. Release 1.4 has the same window, with phases down to 0.1 ns. Neither ``check-clock-start`` nor the bench places a start in that window.
     - high
     - Fixed in release 1.5. The hold's legacy busy synchronizer leaves reset at 0, so the hold makes its first switch only once the legacy side has seen the native gate open, and the native side has then already sampled a select of 0. The change is part of the metal-only ECO: the synchronizer's two flops are stored the other way, and the hold's logic reads the second one directly instead of through its inverter. It brings Y3 back, so with ``CLOCK_SELECT`` [0] at 1 clk_trk waits for clk_nat after every release, which the interface states.
     - ``make check-clock-start`` and ``make check-clock-start-timed`` (610 starts in this window among 2,068 cases) and the ``reset_trk`` run's sweep of 201 clk_nat starts across the hold's old first edge, which the fault ``hold_start_unfixed`` of the release configuration must fail.
   * - AB2
     - Both pad clocks late, then a return to clk_nat. With both clocks absent at the release and ``CLOCK_SELECT`` [0] at 1, ``native_busy`` reads 1 while the native side is held in reset, so the hold counts as settled on clk_leg before any legacy gate has opened, and a write of 0 or a clk_ring reset is taken at once. When the clocks then start, both gates are open from 270 to 273.75 ns in the worked case, and 188 of 900 start combinations open both gates, with phases down to 0.25 ns.
     - medium
     - Fixed in release 1.5 by the change of AB1. The hold leaves ``applied`` at 0 until the native gate has opened and the legacy side has seen it, and the native side's busy flag has fallen before its gate opened, so the hold cannot count as settled on clk_leg while either side is in reset. The proposed AND with the ring's copy of ``legacy_active`` was not made, because that copy is reset by ``rst_ring_n``, which would hold a return to clk_nat for the whole of a clk_ring reset.
     - ``make check-clock-start`` and ``make check-clock-start-timed`` (930 cases with both clocks late) and the ``reset_trk`` run's 54 cases with both pad clocks late around a write of 0 or a clk_ring reset.
   * - AB3
     - The reviewed copy of the spare script set dont_touch before ``global_connect``, which skips such cells, so 524 supply pins of the top's spare gates and ties (168 in the partition) had no net.
     - high
     - Fixed before the base was built: the supply pins are joined first, and dont_touch is set after.
     - the CI supply check of the placed partition (0 unconnected supply pins), and the grid and LVS checks of the sign-off runs of both levels.
   * - AB4
     - Spare coverage. At the top the row lookup takes the first row segment at a height, which in the partitions' band is the west one, so every grid point of the east region is dropped, and the west region and the south rows of port buffers get no point at all. All 36 top groups stand in the north strip, and the east region's cells lie up to 1.19 mm from a group (about 200 fF). In the partition 10% of the logic area lies over 113 um from a group, up to 198 um at the mouth of the north channel.
     - medium
     - Fixed in the base of release 1.5. The core is cut into equal squares of at most the pitch, and each square's group stands at the free place nearest its centre in the row segment that holds it. The partition's pitch is 215 um, set by its utilization budget. ``spares.txt`` gives the farthest cell: 126.6 um at the top with 78 grid groups, 153.5 um in the partition with 13.
     - each level's ``spares.txt`` of the release run and ``make check-floorplan-targets`` (partition utilization 52.8% as placed).
   * - AB5
     - The ECO stage could not take a spare gate, because odb refuses to disconnect or connect a pin of a dont_touch cell or net (ODB-0370, ODB-0369). The fix of release 1.5 needs no spare, so it was not hit.
     - medium
     - ``eco_metal.tcl`` now releases dont_touch on the spare it takes and on the group's tie net while it disconnects the spare's inputs.
     - not run: no change has yet needed a spare.
   * - AB6
     - The spare trial figures given for the top were the partition's report.
     - low
     - ``doc/spares.rst`` gives the base's own reports (301 cells and 4,413 um2 at the top).
     - the base's ``spares.txt`` of both levels.
   * - AB7
     - The ECO reroutes the whole wire of every touched net: ``legacy_active`` runs about 1 mm without a buffer and is routed again only to drop a 100 um branch, and a load that sits behind a repair buffer would be moved straight onto the new net.
     - low
     - Open. The ECO's sign-off run passed the antenna, timing and ``frozen`` checks with 69 nets rerouted. Trimming a branch instead of rerouting the net, and stopping on a load behind a buffer, are not done.
     - the ECO's sign-off run (``runs/release_1_5.rst``).
   * - AC1
     - The testbench's late starts. The ``reset_trk`` run placed the hold's first switch at the third clk_ring edge after the release, so on the patched RTL it failed 16 of its 32 starts, where the hold now switches at the fifth, and it passed on the hold before the change, so the fault ``hold_start_unfixed`` could not be caught.
     - high
     - The run times the hold's first switch from the pad clock edges that it sees, by the steps of ``plan.rst``, and takes clk_nat's fifth rising edge as the first pulse of every start.
     - the ``reset_trk`` run, which passes on the patched RTL and fails on the candidate's and release 1.4's RTL (``runs/clock_start.rst``).
   * - AC2
     - Bounds counted from the release. With both pad clocks running and ``CLOCK_SELECT`` [0] at 1 through a clk_trk reset, the hold's first switch comes at the fifth clk_ring edge (160.5 to 199.5 ns after the release). A write of 0 taken 200.97 ns after the release is held and reaches clk_nat 153.34 ns after the write, and a clk_ring reset 1 ns after the first switch settles 341 to 392.45 ns after the release, against 80 ns and 280 ns. The candidate's hold already missed in 17 and 29 of 40 phases.
     - medium
     - The interface counts the release as a write taken at the hold's fifth clk_ring edge. A write or clk_ring reset at least ten clk_ring cycles after the release starts at once, and one that comes sooner is settled within ten clk_ring cycles and eight clk_leg cycles of the release (480 ns).
     - the ``legacy`` run's 80 returns to clk_nat around the hold's first switch (a write of 0 and a clk_ring reset at each of 40 phases, back on clk_nat 334 to 398 ns after the release against 480 ns), which ``hold_start_unfixed`` fails in all 80.
   * - AC3
     - A clk_trk reset in shift mode. ``scan_mode`` held the hold's reset synchronizer off, so the mux restarted while the hold did not. With the native busy flag at 1 in reset the hold counted as settled on clk_leg and took shift-mode select values, and 8 of 300 pulses of ``rst_trk_n`` opened both gates, 21 of 300 on leaving shift mode 20 to 60 ns after the release, with phases down to 0.90 ns.
     - medium
     - The hold's reset synchronizer is no longer bypassed in shift mode. The hold's flops are on no chain. In the ECO the five flops' reset pins move from the bypass gate to the synchronizer's second flop.
     - the ``ring`` run's 24 restarts by a pulse of ``rst_trk_n`` in shift mode with the select held at 1, written or reset, leaving shift mode 20.45 to 57.95 ns after the release. The patch without the change fails 19 of them, on the edge at which clk_trk is first seen, and the earlier testbench passed it.
   * - AC4
     - The ECO script's candidates. A register input could move to the output of an inverter whose loads had just moved to a flipped register, because candidates were judged on the unedited base, where that inverter still read the old storage. In a two-register example the edited unit differed from the new netlist in 199 of 200 cycles, and only the sign-off equivalence would have stopped it.
     - medium
     - The script makes the flipped registers' moves and the kit cells' changes on a copy of the base first, judges candidates there, and compares the whole edited unit with the new netlist at every register input and output, stopping on any difference.
     - the ECO stage's log and ``equiv`` of the ECO's sign-off run.
   * - AC5
     - The ECO stage moved a pin by name, whatever net it was on, so a pin that repair had swapped with an equivalent one in the routed base would have been moved off the wrong net without a stop.
     - low
     - Each move names the driver that the base's synthesis gave the pin, and the stage checks it in the routed base, through repair's buffers, before any edit.
     - the ECO stage's log of the release run.
   * - AD1
     - The specification said column 1 is written at the frame number check and column 0 two cycles later, where the RTL writes column 0 at the check and column 1 three cycles later. A model written from the text fails on every frame.
     - medium
     - The specification gives the RTL's order and spacing.
     - every run through the model's written columns.
   * - AD2
     - From the check to column 1's write the reported count stays at column 1 while the live count runs on, and a dropout or disable in those three cycles writes column 0, loses column 1 and holds the report at column 1. The specification named neither, so a model that took the live count at the loss would pass the unwritten column 1 as good.
     - medium
     - The specification defines the reported count, which ``pos_column``, the loss's column and the first written column take, and says that a loss in the three cycles after a hit loses column 1 alone.
     - ``dropout_phases``, ``all_dropout``, ``ready_random`` through the model.
   * - AD3
     - After a clk_trk reset alone the aligner's ``seen`` stays set, so the first snapshot is compared with the last one taken before the reset, which the text ("after a reset") did not allow. Every track is unlocked for at least two frames after a clk_trk reset, so no port shows it.
     - low
     - The specification says the first snapshot after a clk_fmt reset gives no *L*.
     - ``reset_trk``.
   * - AD4
     - The writer's comment gave eight cycles between completed columns, where columns 0 and 1 now come three cycles apart. Two are enough, since the address and data are reloaded after the write.
     - low
     - The comment gives three cycles.
     - the ``four-state`` check and every run's data check.

