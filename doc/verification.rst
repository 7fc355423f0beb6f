Verification
============

The top level ``deskew_top`` is verified by the self-checking testbench ``deskew_top_tb``, which drives only the ports and compares every output with a reference model written from the specification (*Cross-track deskew and dropout resynchronizer*) and from *Interface*. Neither the model nor the testbench was derived from the RTL. The testbench runs under Verilator with ``--binary --timing``, takes the native clock period from ``+period_ns`` and selects its run with ``+test``. Every run has a watchdog and ends with ``BENCH PASS`` or ``BENCH FAIL``.

Reference model
---------------

The model package ``deskew_model_pkg`` holds one object of each kind per track and one estimator.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Class
     - Contents
   * - ``TrackStream``
     - Frames of 1,024 bits: the sync pattern (``24'hF35A0C`` unless a run sets another), the frame number and random payload. Payload bits are adjusted until every 24-bit window other than a sync differs from the pattern in at least 7 bits, so a threshold of 3 with 3 injected sync errors never gives a false match. Runs add sync errors, wrong frame numbers and frames without any sync.
   * - ``TrackModel``
     - The track states SEARCH, CONFIRM, LOCKED, HOLD and RELOCK bit by bit, the flywheel, the queue writer and the runs of written columns with their losses. For every column that passes the head it keeps the stream word, the completion time and whether the track wrote it. It also compares ``det_locked`` with its own state changes, three cycles after the edge that registered the deciding bit.
   * - ``LoopModel``
     - The loop filter equations bit for bit, with the integrator preset from ``est_velocity`` on the first cycle without a dropout. While the preset value is open it follows each allowed value and keeps those that match ``det_phase``.
   * - ``Estimator``
     - The trimmed mean of the last ``INTERVALS`` intervals of each qualifying track and ``F = min(2^18 - 1, floor(2^26 n (INTERVALS - 2) / S))``, followed for every ``INTERVALS`` from 4 to 8 with the time of each change. The values that ``VELOCITY`` reads rule out the others. Strobes and clears of one cycle are applied together, so every listed estimate is that of a state the tracks had.

The testbench applies the same stimulus to the model with a lag of four clk_trk cycles, so that the first clk_trk edge accepted after a reset is known from ``det_phase`` before the model starts. The stream position of each track is the tape position plus a per-track offset, so skews are exact in bits.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Output
     - Rule
   * - ``det_phase``
     - Equal to ``P[15:6]`` of the loop equations in every clk_trk cycle outside a reset.
   * - ``det_locked``
     - Equal to the model's LOCKED state three cycles after the deciding edge, and 0 during a clk_trk reset. A missed sync in LOCKED is acted on with the frame number, at frame position 31.
   * - beats
     - Each beat taken exactly once at an edge with ``fmt_valid`` and ``fmt_ready``. A beat that is not taken stays on the bus unchanged. Four beats per column in order, with the same label and mask on all four, and the data of an erased track 0.
   * - labels
     - Each label is the last plus one. A forward jump is accepted only as a re-anchoring, when the leading locked track is more than 250 columns ahead, and then the new label plus 128 must lie within the leading column of the last 4 us. The first label after a clk_fmt or clk_trk reset is held to the same rule.
   * - unerased words
     - Equal to the word that the stream carried at that label on that track, and never a word of four frames earlier or from before a loss.
   * - erasure
     - A word must be erased when the track never completed or never wrote that column (columns 0 and 1 of a frame whose sync or frame number is missed are never written, and a loss in the three cycles after a hit leaves column 1 unwritten), when it was written before a reset, when a second loss of the track came while the first was held, when the read column had already passed it, or when it lies 256 or more beyond the highest possible read column. A word must be unerased when the track wrote it, no loss or reset can have removed it from the report, and the read column could not have passed it before it was complete. Every other word may be either.
   * - release
     - A column is not released before every track that stayed locked and inside the window, with a moving count, from the earliest possible release less 600 ns until the send, has completed it.
   * - all-erased columns
     - Sent only while some track is locked.
   * - relock
     - From a return to the end of the first unerased column written after it, at most 2,048 bits.
   * - ring
     - Forwarded packets unchanged and started within 2 cycles of their last byte, responses started within 16 cycles, five bytes on consecutive cycles, the header, address and data of each response, an error response to every access made well inside a reset of the target domain and to none made well outside one, and an error response to an access whose target domain enters reset after its last byte. A normal response to an access cut by a reset of its target domain is accepted only when the reset came at most two clk_ring cycles before the response's first byte, and a read must then carry the value the register held before the reset.
   * - registers
     - Fixed registers and settings read back exactly. ``VELOCITY`` and ``VELOCITY_TRACKS`` against the estimator, ``STATUS``, ``LOSSES`` and ``INTEGRATOR`` against the model during the access, ``READ_COLUMN`` and ``COLUMNS_SENT`` against the columns sent.
   * - clock switch
     - Every clk_trk edge from the pause before the write of ``CLOCK_SELECT`` to the first cycle on the new clock lies on an edge of clk_nat or clk_leg, and consecutive edges are at least 7.5 ns apart, so no pulse can be under 3.75 ns. Up to the last byte of the write, clk_trk takes every edge of the old clock and none of the new one. No edge of the old clock follows one of the new clock. From eight clk_leg cycles after the response to the write, clk_trk takes every edge of the new clock and none of the old one.
   * - scan mode
     - With ``scan_mode`` at 1 and all three resets asserted, a packet for another node is forwarded unchanged within 2 cycles of clk_scan, ``IDENTITY`` reads ``0xD516``, ``VELOCITY_PRESET`` is written and read back, and ``COLUMNS_SENT`` gets a normal response, each within 16 cycles. ``det_phase`` of track 0 changes at least 10 times with ``det_error`` held at 5, and every output changes only on a rising edge of clk_scan. After a release of ``rst_trk_n`` in shift mode, clk_trk is judged from the exit as after any release.

Runs
----

The findings are those of the design review. Each reset is also checked to clear its domain's outputs at once when it is asserted.

.. list-table::
   :header-rows: 1
   :widths: 16 54 16 14

   * - Run
     - Stimulus
     - Findings
     - Figures
   * - ``workload``
     - All 16 tracks at two bits per 7.5 ns cycle with skews up to 120 columns. ``fmt_ready`` is held low for 7 us and the backlog is then drained with ``fmt_ready`` high. Also gives the activity for power.
     - R1
     - ``column_cycles``, ``track_bits_per_clock``
   * - ``legacy``
     - The tape stops, ``CLOCK_SELECT`` switches clk_trk to clk_leg, traffic and dropouts run at 10 ns, and the clock is switched back to native. During each switch the integrator of track 0 stands 64 above its reset value, so its ``det_phase`` steps by one at every clk_trk edge and times the switch. With the tape stopped again, switches are cut short by a clk_ring reset: the review's case (a reset 21.5 ns after the write edge) and a sweep of resets from 0.25 to 75.25 ns after the write edge in steps of 0.5 ns, toward clk_leg and toward clk_nat, at four phases of the pad clocks, resets 80.25 to 200.25 ns after the write in steps of 20 ns, and a second write as early as the ring allows. A clk_trk reset alone with clk_leg selected, and a write taken at the first clk_ring edge after a clk_trk reset, check the switch after the reset. Each case checks every clk_trk low phase against 3.75 ns, every edge against the pad clocks, the order old clock, new clock, old clock, the first switch within eight clk_leg cycles, the settling within the interface's bound, and ``CLOCK_SELECT`` read back with [1] equal to [0]. From release 1.5 the write after a clk_trk reset is followed by 40 phases of the release against clk_ring, clk_nat and clk_leg, each with ``CLOCK_SELECT`` [0] at 1 through a clk_trk reset and a return to clk_nat asked for around the hold's first switch, once by a write of 0 taken at the first clk_ring edge 200 ns or more after the release and once by a clk_ring reset 1 ns after the clk_ring edge of that switch. Each is judged like a late start of the ``reset_trk`` run, and clk_trk must be back on clk_nat within ten clk_ring and eight clk_leg cycles of the release.
     - W1
     - 
   * - ``ready_random``
     - ``fmt_ready`` random every cycle with bursts, and a tape speed that changes about every 3,000 cycles between 1.5, 1.6, 5/3 and 2 bits per cycle, so the estimate moves and sync fields end on either bit of a cycle. Twice the tape stops for 200 cycles just after a sync check that comes 4 to 18 cycles after the one before, while the estimator still works on the first, and ``VELOCITY`` must then hold the estimate of every interval seen. A drop from 2 to 1.5 bits per cycle leaves the shortest intervals oldest in every history, and ``VELOCITY`` is read eight times from the fifth new interval on. At the end the tape stops and the tracks drop out one at a time, with ``VELOCITY_TRACKS`` read after each. ``det_count`` is sometimes 3. Every track gets syncs with one and two errors, a sync with three errors and a wrong frame number, and four tracks get two bad syncs in a row. ``VELOCITY`` is read every 700 cycles.
     - R1
     - 
   * - ``dropout_phases``
     - Skewed tracks with 109 dropouts whose returns fall on every bit of the sync, frame number and first data column, and on one bit of every later column. From release 1.5 every track then drops out a second time while it waits in RELOCK after its last return, and must relock on the predicted sync. A locked track then slips by one bit, once short and once long, without ``det_dropout``, and every column sent after the slip is judged against the tape.
     - R2, R5, S6
     - ``relock_bits``
   * - ``skew_window``
     - Tracks 127.5 and 129.5 columns behind the leader, a locked track that stops receiving bits without ``det_dropout`` and stays stopped until the read column is more than 5,000 columns past it, a track that loses its syncs and a disabled track over a full label wrap, and a formatter stall. From 2,000 to 2,200 columns past the stopped track every locked track in the window must be sent unerased, and the labels must stay consecutive.
     - R4, S1, S3
     - 
   * - ``reacquire``
     - Long dropouts on every track at a held frequency that puts the prediction 40 bits ahead or 14 to 18 bits behind the sync, a tape stop that every track reports as a dropout, and single lost bits on three tracks without a dropout. Then a relock window of 2 bits with predictions 7 to 9 bits ahead of the sync on even tracks and behind it on odd tracks, so that every track misses twice and acquires again, and half of the tracks jump 140 columns ahead, after which the read column must pass the others while they stay locked. Before the jump, the tracks whose relock window ends on the first bit of a cycle drop out once more and return with the sync on the bit after the window (see *The sync after the relock window*).
     - S2
     - 
   * - ``relock_edge``
     - The ``reacquire`` run with predictions 5 to 8 bits from the sync, followed by four passes at exactly 2 bits a cycle before the jump. In each pass every track drops out with a known integrator and the head is moved during the dropout so that the sync ends on the first or the last bit of the 2-bit relock window, one bit before it, or one bit after it (two bits after it where the bit after the window comes in the cycle of the window's last bit, a case that the ``reacquire`` run covers). The first sync on an edge carries a wrong frame number, which is one miss, and the next sync on the same edge relocks. Every track takes each place once. The integrator is 2\ :sup:`17` plus a small amount chosen from the length of the dropout, so that the flywheel's fraction ends just short of a carry, or just past one whose extra bit the move of the head allows for. A carry taken in the wrong cycle then moves the sync across the window's edge.
     - R5
     - 
   * - ``overrun``
     - ``fmt_ready`` held low until the SRAMs overrun and then released, and a second stall during which one track has two losses.
     - R2, S4, S6
     - 
   * - ``all_dropout``
     - Every track in dropout, long enough that the read column must be re-anchored, and again for a shorter time, at 1.6 bits per cycle. Then the other half of the tracks jump 140 columns ahead. Every track drops out in the cycle after a strobe that starts the estimator's pass, and strobes of tracks 0 and 15 fall into one pass, at rates between 1.38 and 1.90 bits a cycle. ``VELOCITY``, ``VELOCITY_TRACKS`` and the integrator presets must show the estimate of a state the tracks had.
     - R3, S5
     - 
   * - ``reset_trk``
     - A clk_trk reset alone in mid-traffic with ring accesses during it, ``VELOCITY_PRESET`` written after it, a dropout before any track qualifies, a second reset after which a sync with two errors starts on the first accepted edge, and a third reset that starts while a read of ``VELOCITY_PRESET`` is in progress. From release 1.5 the run goes on with 32 late pad clock starts: each pad clock late, with ``CLOCK_SELECT`` [0] at 0 and at 1, 0.3 ns, half a cycle, 1, 3, 10 and 100 cycles after the release of ``rst_trk_n``, just past the third clk_ring edge after the release, and after 20 us. Each start is made twice. The first time every clk_trk edge is read from track 0's ``det_phase`` and judged against the specification (first pulse at the fifth rising edge of clk_nat, clk_leg only from the hold's first switch as the steps of *Cross-track deskew and dropout resynchronizer*, Clock selection, time it, no low phase under 3.75 ns, every edge of the clock in use), the second time with traffic, after which every track must lock and send unerased columns. Judged the first way alone, 201 starts of clk_nat with [0] at 1 follow, from 60 ns before to 40 ns after that clk_ring edge in steps of 0.5 ns at four phases of clk_leg, then 54 cases that stop both pad clocks at the release and start them in either order around a write of 0 or a clk_ring reset, and 4 in which one pad clock stays absent for 25 us while ``CLOCK_SELECT`` is written to the other value and read back. A sweep of ``rst_trk_n`` across reads and writes of ``VELOCITY_PRESET`` in 1 ns steps (359 cases, held resets and 50 ns pulses) judges each response against the error rule, and the first access after each reset must get a normal response.
     - R3, R6, AB1, AB2, late pad clock start
     - 
   * - ``reset_fmt``
     - A clk_fmt reset alone in the middle of a column, ring accesses during it, ``fmt_ready`` high from the first cycle after it, and a second reset that starts while a read of ``COLUMNS_SENT`` is in progress. The same sweep of ``rst_fmt_n`` across reads of ``READ_COLUMN`` runs during traffic (229 cases). A clk_fmt reset with the tape stopped must send no column until a count moves.
     - R3
     - 
   * - ``ring``
     - Wrong frame numbers on the confirming sync of two tracks, dropouts on three tracks while they acquire, and a dropout on every fourth track while it confirms its candidate, which sends it back to SEARCH. Reads and writes of every register, ``STATUS``, ``LOSSES`` and ``INTEGRATOR`` of all 16 tracks, unmapped addresses, packets for other nodes and responses passed on with idle cycles between bytes, a byte while the node is busy, loop gains, threshold, sync pattern and relock window of single tracks, a wrong frame number on the first relock sync after a dropout of two tracks, which is one miss after which the track relocks on the next sync, distinct settings of one partition's tracks read back alternately, one track's integrator driven to both limits with ``ki`` = 7, and every track given the sync pattern ``24'h000001`` with a threshold of 1 and then a slip of 10 bits, so that in its relock the bit before the accepted match also matches, one bit outside the window and in the same cycle. Every track is disabled, with ``STATUS`` and ``LOSSES`` read, and enabled again, and a clk_ring reset comes while a response is being sent, with a read on the first cycle after it. The run ends in scan mode, with clk_scan at 40 ns and every reset asserted, and the functional checks stop there. From release 1.5 clk_scan is then moved onto the clk_ring edges and clk_trk is restarted 24 times in shift mode, at 8 phases of the pad clocks. With clk_trk on clk_leg through the hold, ``rst_trk_n`` is asserted for 56 ns and shift mode is left 20.45 to 57.95 ns after the release, while clk_scan is still high. ``CLOCK_SELECT`` [0] is held at 1, written to 0 at the first clk_scan edge after the release, or returned to 0 by a clk_ring reset at the exit, with ``rst_ring_n`` held low through shift mode. From the exit clk_trk is judged like a late start of the ``reset_trk`` run. ``rst_ring_n`` is swept across writes of ``CONTROL`` of track 0 from 80.5 to 355.5 ns after the edge that takes the last byte, and once a clk_trk edge has followed the hand-over the write must be made as sent. All tracks' ``CONTROL``, ``SYNC_HIGH`` and ``SYNC_LOW`` and ``VELOCITY_PRESET`` are read back at the end.
     - 
     - 

The runs took 17.7 s together under sign-off on the release 1.2 RTL. The figures measured on the RTL are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Value
     - Limit
   * - ``column_cycles``
     - ``workload``
     - 4.000
     - at most 4.0
   * - ``track_bits_per_clock``
     - ``workload``
     - 2.000
     - at least 2.0
   * - ``relock_bits``
     - ``dropout_phases``
     - 1,289
     - at most 2,048

``column_cycles`` is the number of clk_fmt cycles from the first beat of the drained backlog to the last beat of its 64th column, divided by 64. ``track_bits_per_clock`` counts, over 5,000 clk_trk cycles, the bits of all tracks whose columns came out unerased, divided by 16 and by the number of cycles.

Mutants and coverage
--------------------

Every draw below was made by the sign-off's mutants check with the twelve runs of the bench. The draws of the top were made on the present RTL and testbench (``runs/deskew_top_mutants.rst``). The default draws of both levels were made again, with the same results, by the sign-off runs of the clean rebuilds of commit 9dabb29 and of release commit dadf9df (``runs/signoff_rebuild.rst``), and of commit b2dae98, whose design files are those of release 1.1 (``runs/release_1_1.rst``). The partition's own draw mutates ``track_quad`` and runs the top's bench with the partition at ``dut.u_quad0``. From release 1.2 both levels' benches run on the patched RTL of ``build/eco/src``, so the partition is tested inside the release 1.2 top. The default draws of both levels were made again on it by the function checks of the release 1.2 run (``runs/clock_select_hold.rst``). In its first draw of the top, ``settled`` of the clock select hold stuck at 1 survived, because a ring-clocked select returns no sooner than one clk_ring cycle after the write, after the window in which both gates can open. The ``legacy`` run now requires a held switch back to leave clk_trk on clk_leg for two clk_ring cycles, as the specification states, and catches it. The draws with seeds 2 and 3 were not made again on release 1.2. The bars at both levels are 85% of 30 mutants over all modules and 70% of 20 more in control logic.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - All modules
     - Control logic
     - Sign-off command
   * - ``track_quad``
     - default
     - 28 of 30
     - 18 of 20
     - ``signoff run signoff/track_quad.toml --only mutants``
   * - ``deskew_top``
     - 1 (default)
     - 29 of 30
     - 15 of 20
     - ``signoff run signoff/deskew_top.toml --only mutants``
   * - ``track_quad``
     - 2
     - 27 of 30
     - 20 of 20
     - the same with ``--seed 2``
   * - ``track_quad``
     - 3
     - 27 of 30
     - 17 of 20
     - the same with ``--seed 3``
   * - ``deskew_top``
     - 2
     - 27 of 30
     - 18 of 20
     - the same with ``--seed 2``
   * - ``deskew_top``
     - 3
     - 25 of 30, under the bar
     - 16 of 20
     - the same with ``--seed 3``

Before the runs were extended, the partition's draw caught 24 of 30 and 17 of 20. Three of its survivors are now caught: a dropout in CONFIRM that no longer returned the track to SEARCH (``ring``), the low edge of the relock window moved by a stuck bit of ``W`` (``reacquire``), and, in control logic, a relock window that was not marked as tried after its sync was accepted (``ring``). Sign-off set aside two more, the capture register's pipeline flag and a clock gate's test pin in ``read_port``, as changes of unused reads or of scan mode, and drew two others in their place, which are caught. In the third draw of the top, which caught 24 of 30 before, ``relock_edge`` now catches a relock on the last bit of the window whose wrong frame number was counted as a second miss, and a flywheel fraction with one bit inverted, and sign-off set aside the test pin of a ``LOSSES`` clock gate. The clock switch check of the ``legacy`` run and the scan mode part of the ``ring`` run were added for the survivors of the top's draws. The scan part catches clk_scan stuck at 0 in the clk_ring scan clock mux in draw 2, and the new clock mux with falling-edge enable flops moved the default draw's clock mux mutant to one that the ``legacy`` run catches. The survivors listed below are each a lost reset of a register that is written before it is read, a clock mux detail within the bounds that the specification sets, a pipeline change that gives the same outputs, or a case that no run reaches. Draws 2 and 3 of both levels were made again on the RTL of releases 1.3 and 1.4, which is the same (``runs/mutant_draws.rst``). The top's draw 3 catches 25 of 30 and misses the bar of 85%, where it caught 26 before the clock select hold was added. Its new survivor is the hold's reset synchronizer with a second stage that is never reset, which a short ``rst_trk_n`` pulse with clk_leg selected did not show at the ports. One survivor of the partition's draw 3, a dropout in RELOCK that stops the flywheel, is visible at the ports, and a second dropout while each track waits in RELOCK catches it. The testbench is not changed in this release, so it stays a survivor.

All runs together reach 99.4% of the RTL's lines (928 of 934) and 98.7% of its branches (382 of 387) at the top on the release 1.2 RTL, against 90% for both.

Choices the specification leaves open
-------------------------------------

The checks accept either outcome where the specification does not fix one, and only there.

- The age of a position snapshot and of the read column seen by the writers is not given in cycles. The testbench bounds the read column from below by the last column sent 1 us earlier, plus one, and from above by the last column sent plus 129. An erasure that depends on where the read column lay within these bounds is not judged.
- The depth of the merge is not given. The upper bound above assumes that at most 128 columns are released ahead of the last column sent. During a stall in the ``overrun`` run the RTL had released 3.
- ``INTERVALS`` may be 4 to 8 and a new ``est_velocity`` is published within 64 cycles, so a read of ``VELOCITY`` may return any value that the estimator held in that time for a value of ``INTERVALS`` that earlier reads have not ruled out. ``VELOCITY_TRACKS`` may hold its last count or read 0 when no track qualifies. On the RTL the reads of the ``ready_random`` and ``reset_trk`` runs leave only ``INTERVALS`` = 8.
- The first clk_trk edge after a clk_trk reset depends on the restart of the clock mux. The testbench finds it from ``det_phase`` and requires the bits of that same edge to be received.
- clk_trk is stopped by the clock mux while ``rst_trk_n`` is low. At power-on ``det_phase`` and ``det_locked`` are judged from the first clk_trk edge of that reset, two cycles before the first accepted edge, because a two-state simulation that starts the reset synchronizer at 0 gives the partitions no reset edge before then. Silicon clears them at the reset level. Every later clk_trk reset is judged from its assertion.
- The first cycle after a clk_ring reset is taken as the third edge after ``rst_ring_n`` rises, behind the two-flop synchronizer.
- The node makes a write before it sends the response, so the eight clk_leg cycles of a clock switch are counted from the first byte of the response to the write of ``CLOCK_SELECT``, the latest time at which the select can have changed. The switch may not begin before the last byte of the write.
- A write to ``CONTROL`` takes effect at some cycle of the ring access, so ``det_phase`` and ``det_locked`` of that track are not judged during the access, ``det_error`` is held at 0 around it, and the count that ``STATUS`` shows for a track stopped this way may be any count that the track passed during the access.
- A write whose access is cut by a clk_ring reset may or may not have been made.
- With a pad clock late, the hold's first switch stands in for the release of ``rst_trk_n`` in the rule for a write that comes within five clk_ring cycles. A write of 0 or a clk_ring reset that comes between the earliest and the latest time of that switch may leave clk_trk on clk_nat or send it to clk_leg and back.
- Columns that a track completes within 600 ns of locking, or while it is more than 128 columns behind the leader, may be passed by the read column before it knows of them.

After a bit slip the words of that frame are written shifted until the next frame number check, and the specification sends them unerased. The ``reacquire`` run checks that they carry exactly the shifted bits. After a jump of the head the words land on columns that the head never passed, and they are checked the same way.

The ``relock_edge`` run
-----------------------

The run ``relock_edge`` began as the ``reacquire`` run with predictions 5 to 8 bits ahead of the sync in the last part instead of 7 to 9. It failed on the RTL at first: at 161,795 ns (clk_trk cycle 21,548) track 4 returned from its dropout with the prediction 3 bits ahead of the sync, so the sync ended at predicted position 26, outside the relock window of 21 to 25 that a window of 2 bits gives, and the RTL relocked on it. The flywheel had taken the whole part of the frequency twice at the start of each dropout and the fraction's carry one cycle late, so its count could lie one bit short of the specification's. With the flywheel's fraction added in the cycle that uses it, the run passes and is the twelfth run of the bench. Because a held frequency places the sync only to within a bit or two, the run now also places it exactly, from a known integrator and with the head moved during the dropout.

The sync after the relock window
--------------------------------

The last pass of the ``reacquire`` run moves the head of the tracks whose relock window ends on the first bit of a cycle, so that the sync ends on the bit after the window, in the same cycle. Both relock syncs miss, and the second miss, at the window's last bit, returns the track to SEARCH. SEARCH compares every bit position, so the bit that completes the sync starts a candidate, and the track locks on the next sync.

This pass failed on the RTL at first. At clk_trk cycle 25,559 track 10 missed for the second time at predicted position 25, and its sync ended on the next bit of the same cycle, which the model took as a candidate. The RTL entered SEARCH only from the next cycle, passed over that sync and locked one frame later::

   BENCH ERROR at 195770.1 ns: track 10 det_locked is 0 at clk_trk cycle 26078, the model gives 1 (state 2)
   BENCH FAIL 8234 errors

Every moved track failed the same way. While the RTL failed it, the pass ran as a separate run outside the bench's list, because the mutant checks need every listed run to pass on the RTL. The sequencer now takes that sync in SEARCH, and the ``reacquire`` run passes with the pass included.

Surviving mutants
-----------------

No run changes an output under the mutants below. The draws of the top are numbered by seed.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Draw
     - Mutant
     - Reason
   * - ``track_quad``
     - ``track_channel``: the detector count port flop never reset
     - clk_trk is stopped during its reset. On the first edge after it the correlator takes the old count with the bits port at 0, which shifts zeros into a history that the reset has cleared, while the track is in SEARCH. No match, count or position that a port shows changes.
   * - ``track_quad``
     - ``dropout_sequencer``: a hit also taken outside LOCKED
     - A hit outside LOCKED only starts an interval measurement, which the next cycle clears because the track is not locked, and every entry to LOCKED starts one anyway. No interval is reported from it.
   * - ``track_quad``
     - ``track_registers``: the request port flop ``cfg_select`` never reset
     - A request taken just before a clk_trk reset is read once more on the first edge after it. That changes only ``cfg_rdata``, which the top takes only within its own accesses, and those start only once the domain counts as out of reset.
   * - ``track_quad``
     - ``queue_writer``: the hold taken without a valid read column or with an empty run
     - Not shown by any run. A held empty run reports the same columns as no hold. A hold taken while ``rd_column_valid`` is 0, during a clk_fmt reset, would keep the track's count at its loss column until the first handshake after the reset, so the first label after the reset could be taken from a count as old as the reset. That shows only when the held track leads the others by more than the columns that pass during the reset, and the reset lasts longer than the 4 us that the bench allows for the age of a snapshot. No run does both.
   * - 1
     - ``reset_state``: bit 1 of the clk_trk domain's counter stuck at 1
     - The clk_trk domain counts as out of reset two cycles early. The specification does not fix the cycle in which the ring node decides on an access, so that boundary is not judged, and a snapshot taken two cycles sooner finds every track in SEARCH with empty runs as well.
   * - 1, control
     - ``queue_writer``: the hold also taken with the read column at the loss column
     - No unread column of the run is left then, so the track is erased on that column either way, and the hold ends as the read column moves on.
   * - 1, control
     - ``track_registers``: ``cfg_rdata`` loaded outside reads instead of on them
     - The register follows the addressed register, and the top takes it only within the ring access, where the checks accept any value that the register held.
   * - 1, control
     - ``track_registers``: ``LOSSES`` saturation removed
     - 65,535 loss events are not reached.
   * - 1, control
     - ``dropout_sequencer``: the disable branch of the position dropped
     - A disabled track takes no bits and is in SEARCH, where the position is not used, and the first match after it is enabled sets the position.
   * - 1, control
     - ``queue_writer``: the hold column not loaded at the loss that starts a hold
     - The column follows the live count in every other cycle, so the hold keeps the count of the cycle before the loss. No run shows a difference. Whether a column can complete in the cycle before a loss that starts a hold was not worked out.
   * - 2
     - ``position_snapshot``: a bit of the read column inverted on a restart
     - The read column sent on a restart is marked invalid, and the next request replaces it.
   * - 2
     - ``clock_mux``: the first native select flop on the falling edge of clk_nat
     - A switch to clk_leg ends half a clk_nat cycle to one cycle sooner. The specification gives only upper bounds on the switch time and lower bounds on the pulses, and the clock switch check passes it.
   * - 2
     - ``reset_state``: the clk_fmt domain's counter never reset
     - The counter wraps to its reset value each time the domain becomes active, so only a start from another value at power-up differs, by up to three cycles at the boundary that is not judged.
   * - 2, control
     - ``queue_writer``: the hold column also loaded at a loss that starts no hold
     - It is read only while a hold lasts, and every hold loads it.
   * - 3
     - ``position_snapshot``: ``snapshot_first`` never reset
     - Every handshake writes it, and the clk_fmt side discards its snapshot after either reset.
   * - 3
     - ``register_bridge``: ``busy`` of the clk_trk side never reset
     - After a reset that comes while the clk_trk side is busy, that side raises an acknowledge in the first cycle after the reset. The ring side has already answered the access with an error when the domain entered reset, and the acknowledge falls before the domain counts as out of reset.
   * - 3
     - ``track_channel``: ``pos_locked`` of one track never reset
     - clk_trk is stopped during its reset, and the first edge after it writes the port before any snapshot is taken.
   * - 3
     - ``clock_mux``: reset of the second native select flop lost
     - clk_nat runs during the reset, so the flop takes the first flop's reset value at its next edge.
   * - 3, control
     - ``aligner``: ``leader_ahead`` stuck at 1
     - A locked leader at or behind the read column is waiting, so no column is released either way.
   * - 3, control
     - ``register_ring``: ``trk_start`` never reset
     - A one-cycle pulse. A start kept through a clk_ring reset makes the bridge answer a read of address 0 that no packet carries. The answer comes while the node is receiving and is dropped, and it is over before a request sent on the first cycle after the reset reaches the bridge.
   * - 3, control
     - ``register_bridge``: the clk_fmt response loaded in every cycle but the answer's
     - The response is one cycle older or follows the register later, which the checks accept for the live registers of clk_fmt.
   * - 3, control
     - ``queue_writer``: the hold also taken after a loss with no column written
     - The held run is empty, as the live one is.

Coverage
--------

The lines and branches that no run reaches are these.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Place
     - Reason
   * - ``dropout_sequencer``, a miss in LOCKED with a miss already counted
     - Unreachable. Every entry to LOCKED clears the count of misses, and a hit or a miss ends each frame's check in LOCKED.
   * - ``register_bridge``, a request taken before the target side is armed
     - Not reached. It needs a request still pending in the target domain when that domain's reset ends. The resets of the ``reset_trk`` and ``reset_fmt`` runs that come during an access get their error response without it.
   * - ``track_registers``, ``LOSSES`` at 65,535
     - Not reached. It takes 65,535 loss events, each at least a frame apart.
   * - ``track_registers``, a track register number above 5
     - Unreachable from the top. The top answers every such address as unmapped and never passes it to a partition.
   * - ``velocity_estimator``, the saturated frequency word
     - Unreachable. It needs a mean sync interval under 256 clk_trk cycles, which is more than the 2 bits a cycle that a track takes.

Not checked
-----------

Scan shift is not run. ``scan_en`` stays at 0 in every run, because the chains exist only in the netlists after scan insertion, so the test enables of the clock gates are left to the scan shift simulation on the netlists. Only the rising edges of clk_trk are seen at the ports, so the clock switch check bounds the time between rising edges, and the width of each high and low phase is left to the clock mux simulations of the netlist. After a release in shift mode only clk_trk edges from the fifth after the exit are seen, so an overlap of the two gates just after the exit shows only through the edge at which clk_trk is found. ``LOSSES`` saturation and the wrap of ``COLUMNS_SENT`` are not reached. The boundary at which a ring access to a domain leaving reset stops getting an error response is not judged, since the specification does not fix the cycle in which the node decides. No locked track resumes after the read column has passed its count by more than 2,048 columns. The simulations have no delays, so a ring request whose fields are partly cleared by a clk_ring reset cannot appear, and only the read-back of every register at the end of the ``ring`` run covers that case. A cut write of ``VELOCITY_PRESET`` cannot show whether it was made, because the reset clears the register.
