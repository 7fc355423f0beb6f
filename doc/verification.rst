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
     - The trimmed mean of the last ``INTERVALS`` intervals of each qualifying track and ``F = min(2^18 - 1, floor(2^26 n (INTERVALS - 2) / S))``, followed for every ``INTERVALS`` from 4 to 8 with the time of each change. The values that ``VELOCITY`` reads rule out the others.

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
     - A word must be erased when the track never completed or never wrote that column (column 1 of a frame whose sync or frame number is missed is never written), when it was written before a reset, when a second loss of the track came while the first was held, when the read column had already passed it, or when it lies 256 or more beyond the highest possible read column. A word must be unerased when the track wrote it, no loss or reset can have removed it from the report, and the read column could not have passed it before it was complete. Every other word may be either.
   * - release
     - A column is not released before every track that stayed locked and inside the window, with a moving count, from the earliest possible release less 600 ns until the send, has completed it.
   * - all-erased columns
     - Sent only while some track is locked.
   * - relock
     - From a return to the end of the first unerased column written after it, at most 2,048 bits.
   * - ring
     - Forwarded packets unchanged and started within 2 cycles of their last byte, responses started within 16 cycles, five bytes on consecutive cycles, the header, address and data of each response, an error response to every access made well inside a reset of the target domain and to none made well outside one, and an error response to an access whose target domain enters reset after its last byte.
   * - registers
     - Fixed registers and settings read back exactly. ``VELOCITY`` and ``VELOCITY_TRACKS`` against the estimator, ``STATUS``, ``LOSSES`` and ``INTEGRATOR`` against the model during the access, ``READ_COLUMN`` and ``COLUMNS_SENT`` against the columns sent.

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
     - The tape stops, ``CLOCK_SELECT`` switches clk_trk to clk_leg, traffic and dropouts run at 10 ns, and the clock is switched back to native.
     - 
     - 
   * - ``ready_random``
     - ``fmt_ready`` random every cycle with bursts, and a tape speed that changes about every 3,000 cycles between 1.5, 1.6, 5/3 and 2 bits per cycle, so the estimate moves and sync fields end on either bit of a cycle. Twice the tape stops for 200 cycles just after a sync check that comes 4 to 18 cycles after the one before, while the estimator still works on the first, and ``VELOCITY`` must then hold the estimate of every interval seen. A drop from 2 to 1.5 bits per cycle leaves the shortest intervals oldest in every history, and ``VELOCITY`` is read eight times from the fifth new interval on. At the end the tape stops and the tracks drop out one at a time, with ``VELOCITY_TRACKS`` read after each. ``det_count`` is sometimes 3. Every track gets syncs with one and two errors, a sync with three errors and a wrong frame number, and four tracks get two bad syncs in a row. ``VELOCITY`` is read every 700 cycles.
     - R1
     - 
   * - ``dropout_phases``
     - Skewed tracks with 109 dropouts whose returns fall on every bit of the sync, frame number and first data column, and on one bit of every later column.
     - R2, R5, S6
     - ``relock_bits``
   * - ``skew_window``
     - Tracks 127.5 and 129.5 columns behind the leader, a locked track that stops receiving bits without ``det_dropout`` and stays stopped until the read column is more than 5,000 columns past it, a track that loses its syncs and a disabled track over a full label wrap, and a formatter stall. From 2,000 to 2,200 columns past the stopped track every locked track in the window must be sent unerased, and the labels must stay consecutive.
     - R4, S1, S3
     - 
   * - ``reacquire``
     - Long dropouts on every track at a held frequency that puts the prediction 40 bits ahead or 14 to 18 bits behind the sync, a tape stop that every track reports as a dropout, and single lost bits on three tracks without a dropout. Then a relock window of 2 bits with predictions 7 to 9 bits ahead, so that every track misses twice and acquires again, and half of the tracks jump 140 columns ahead, after which the read column must pass the others while they stay locked.
     - S2
     - 
   * - ``overrun``
     - ``fmt_ready`` held low until the SRAMs overrun and then released, and a second stall during which one track has two losses.
     - R2, S4, S6
     - 
   * - ``all_dropout``
     - Every track in dropout, long enough that the read column must be re-anchored, and again for a shorter time, at 1.6 bits per cycle. Then the other half of the tracks jump 140 columns ahead.
     - R3, S5
     - 
   * - ``reset_trk``
     - A clk_trk reset alone in mid-traffic with ring accesses during it, ``VELOCITY_PRESET`` written after it, a dropout before any track qualifies, a second reset after which a sync with two errors starts on the first accepted edge, and a third reset that starts while a read of ``VELOCITY_PRESET`` is in progress.
     - R3, R6
     - 
   * - ``reset_fmt``
     - A clk_fmt reset alone in the middle of a column, ring accesses during it, ``fmt_ready`` high from the first cycle after it, and a second reset that starts while a read of ``COLUMNS_SENT`` is in progress.
     - R3
     - 
   * - ``ring``
     - Wrong frame numbers on the confirming sync of two tracks and dropouts on three tracks while they acquire. Reads and writes of every register, ``STATUS``, ``LOSSES`` and ``INTEGRATOR`` of all 16 tracks, unmapped addresses, packets for other nodes and responses passed on with idle cycles between bytes, a byte while the node is busy, loop gains, threshold, sync pattern and relock window of single tracks, distinct settings of one partition's tracks read back alternately, one track's integrator driven to both limits with ``ki`` = 7, and every track given the sync pattern ``24'h000001`` with a threshold of 1 and then a slip of 10 bits, so that in its relock the bit before the accepted match also matches, one bit outside the window and in the same cycle. Every track is disabled, with ``STATUS`` and ``LOSSES`` read, and enabled again, and a clk_ring reset comes while a response is being sent, with a read on the first cycle after it.
     - 
     - 

The runs took 19.2 s together under sign-off. The figures measured on the RTL are:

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

Each draw of mutants was run with the eleven runs above. The bars are 26 of 30 over all modules and 14 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
   * - 1 (the default)
     - 27 of 30
     - 15 of 20
   * - 2
     - 25 of 30
     - 19 of 20
   * - 3
     - 24 of 30
     - 16 of 20

Draws 2 and 3 miss the bar over all modules. Their survivors, listed below, are lost resets of registers that are written before they are read, clock gate, scan and clock mux details that no functional port shows, and two cases that no run reaches. In draw 2, three mutants were proved to change no output and two were set aside by rule, and in draw 3 one was proved, so other mutants were drawn in their place.

All runs together reach 99.3% of the RTL's lines (915 of 921) and 98.7% of its branches (373 of 378), against 90% for both.

Choices the specification leaves open
-------------------------------------

The checks accept either outcome where the specification does not fix one, and only there.

- The age of a position snapshot and of the read column seen by the writers is not given in cycles. The testbench bounds the read column from below by the last column sent 1 us earlier, plus one, and from above by the last column sent plus 129. An erasure that depends on where the read column lay within these bounds is not judged.
- The depth of the merge is not given. The upper bound above assumes that at most 128 columns are released ahead of the last column sent. During a stall in the ``overrun`` run the RTL had released 3.
- ``INTERVALS`` may be 4 to 8 and a new ``est_velocity`` is published within 64 cycles, so a read of ``VELOCITY`` may return any value that the estimator held in that time for a value of ``INTERVALS`` that earlier reads have not ruled out. ``VELOCITY_TRACKS`` may hold its last count or read 0 when no track qualifies. On the RTL the reads of the ``ready_random`` and ``reset_trk`` runs leave only ``INTERVALS`` = 8.
- The first clk_trk edge after a clk_trk reset depends on the restart of the clock mux. The testbench finds it from ``det_phase`` and requires the bits of that same edge to be received.
- The first cycle after a clk_ring reset is taken as the third edge after ``rst_ring_n`` rises, behind the two-flop synchronizer.
- A write to ``CONTROL`` takes effect at some cycle of the ring access, so ``det_phase`` and ``det_locked`` of that track are not judged during the access, ``det_error`` is held at 0 around it, and the count that ``STATUS`` shows for a track stopped this way may be any count that the track passed during the access.
- A write whose access is cut by a clk_ring reset may or may not have been made.
- Columns that a track completes within 600 ns of locking, or while it is more than 128 columns behind the leader, may be passed by the read column before it knows of them.

After a bit slip the words of that frame are written shifted until the next frame number check, and the specification sends them unerased. The ``reacquire`` run checks that they carry exactly the shifted bits. After a jump of the head the words land on columns that the head never passed, and they are checked the same way.

The ``relock_edge`` run
-----------------------

The run ``relock_edge`` is the ``reacquire`` run with predictions 5 to 8 bits ahead of the sync in the last part instead of 7 to 9. It first failed on the RTL: at 161,795 ns (clk_trk cycle 21,548) track 4 returned from its dropout with the prediction 3 bits ahead of the sync, so the sync ended at predicted position 26, outside the relock window of 21 to 25 that a window of 2 bits gives, and the RTL relocked on it. The flywheel had taken the whole part of the frequency twice at the start of each dropout and the fraction's carry one cycle late, so its count could lie one bit short of the specification's. With the flywheel's fraction added in the cycle that uses it, the run passes and is the twelfth run of the bench.

Surviving mutants
-----------------

No run changes an output under the mutants below.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Draw
     - Mutant
     - Reason
   * - seed 1
     - ``reset_state``: a stuck bit of the clk_trk domain's counter
     - The clk_trk domain counts as out of reset two cycles early. The specification does not fix the cycle in which the ring node decides on an access, so that edge is not judged.
   * - seed 1
     - ``track_channel``: ``pos_first`` of one track never reset
     - clk_trk is stopped during its reset, and the first edge after it writes the port before any snapshot is taken.
   * - seed 1
     - ``clock_mux``: ``leg_busy`` stuck at 0
     - clk_leg is enabled before clk_nat is off. It shows only in the clk_trk pulses of a switch, made with the tape stopped, which no port shows. The clock mux netlist simulation measures them.
   * - seed 1
     - ``queue_writer``: ``report_locked`` of one track never reset
     - As for ``pos_first``.
   * - seed 1
     - ``queue_writer``: the hold also taken with the read column at the loss column
     - No unread column of the run is left then, so the track is erased on that column either way, and the hold ends as the read column moves on.
   * - seed 1
     - ``track_registers``: ``cfg_rdata`` of one partition loaded outside reads instead of on them
     - The register follows the last register read, and the top takes it only within the ring access, where the checks accept any value that the register held.
   * - seed 1
     - ``track_registers``: ``LOSSES`` saturation removed
     - 65,535 loss events are not reached.
   * - seed 1
     - ``dropout_sequencer``: the disable branch of the position dropped
     - A disabled track ignores its inputs, so its position stays put in either branch.
   * - seed 2
     - ``position_snapshot``: a bit of the read column inverted on a restart
     - The read column sent on a restart is marked invalid, and the next request replaces it.
   * - seed 2
     - ``clock_mux``: the first native select flop on the falling edge of clk_nat
     - A switch ends half a clk_nat cycle sooner. The switch time is not judged at the ports.
   * - seed 2
     - ``scan_clock_mux``: clk_scan stuck at 0 in the clk_ring domain's mux
     - clk_scan is not toggled (see below).
   * - seed 2
     - ``reset_state``: the clk_fmt domain's counter never reset
     - As for the clk_trk counter of seed 1, after power-up only.
   * - seed 2
     - ``clock_gate``: test enable of one read register's gate stuck at 1
     - The gate is always open, and the register takes the same SRAM output between reads.
   * - seed 2
     - ``queue_writer``: the hold column also loaded at a loss that starts no hold
     - It is read only while a hold lasts, and every hold loads it.
   * - seed 3
     - ``position_snapshot``: ``snapshot_first`` never reset
     - Every handshake writes it, and the clk_fmt side discards its snapshot after either reset.
   * - seed 3
     - ``register_bridge``: ``busy`` of the clk_trk side never reset
     - It matters only for a reset that comes in the few cycles while the clk_trk side of an access is busy, which the reset of the ``reset_trk`` run misses.
   * - seed 3
     - ``track_channel``: ``pos_locked`` of one track never reset
     - As for ``pos_first``.
   * - seed 3
     - ``clock_gate``: test enable of one ``LOSSES`` gate stuck at 0
     - Only shift mode raises it.
   * - seed 3
     - ``clock_mux``: reset of the second native select flop lost
     - The select does not change across any reset of the runs, so the flop holds the value that the reset would give.
   * - seed 3
     - ``dropout_sequencer``: a relock match on the last bit of the window counted as a miss
     - It shows only when the sync ends on the last bit of the window right after a miss in LOCKED, which needs a slip that repeats bits. No run slips backwards.
   * - seed 3
     - ``aligner``: ``leader_ahead`` stuck at 1
     - A locked leader at or behind the read column is waiting, so no column is released either way.
   * - seed 3
     - ``register_ring``: ``trk_start`` never reset
     - A one-cycle pulse. At power-up it keeps its first value only while the ring node is in reset, and the first edge after the reset clears it.
   * - seed 3
     - ``register_bridge``: the clk_fmt response loaded in every cycle but the answer's
     - The response is one cycle older or follows the register later, which the checks accept for the live registers of clk_fmt.
   * - seed 3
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

Scan shift is not run, and ``clk_scan`` is not toggled, because the design's clock table gives ``clk_scan`` no period for functional runs. The scan clock muxes and test enables are left to the scan shift simulation. The glitch-free width of clk_trk pulses and the eight-cycle switch time are not measured, only that ``CLOCK_SELECT`` [1] follows within the next ring read. ``LOSSES`` saturation and the wrap of ``COLUMNS_SENT`` are not reached. The boundary at which a ring access to a domain leaving reset stops getting an error response is not judged, since the specification does not fix the cycle in which the node decides. No bit slip inserts a bit, and no locked track resumes after the read column has passed its count by more than 2,048 columns.
