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
     - Equal to the model's LOCKED state three cycles after the deciding edge, and 0 during a clk_trk reset.
   * - beats
     - Each beat taken exactly once at an edge with ``fmt_valid`` and ``fmt_ready``. A beat that is not taken stays on the bus unchanged. Four beats per column in order, with the same label and mask on all four, and the data of an erased track 0.
   * - labels
     - Each label is the last plus one. A forward jump is accepted only as a re-anchoring, when the leading locked track is more than 250 columns ahead, and then the new label plus 128 must lie within the leading column of the last 4 us. The first label after a clk_fmt or clk_trk reset is held to the same rule.
   * - unerased words
     - Equal to the word that the stream carried at that label on that track, and never a word of four frames earlier or from before a loss.
   * - erasure
     - A word must be erased when the track never completed or never wrote that column, when it was written before a reset, when a second loss of the track came while the first was held, when the read column had already passed it, or when it lies 256 or more beyond the highest possible read column. A word must be unerased when the track wrote it, no loss or reset can have removed it from the report, and the read column could not have passed it before it was complete. Every other word may be either.
   * - all-erased columns
     - Sent only while some track is locked.
   * - relock
     - From a return to the end of the first unerased column written after it, at most 2,048 bits.
   * - ring
     - Forwarded packets unchanged and started within 2 cycles of their last byte, responses started within 16 cycles, five bytes on consecutive cycles, the header, address and data of each response, and an error response to every access made well inside a reset of the target domain and to none made well outside one.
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
     - ``fmt_ready`` random every cycle with bursts, and a tape speed that changes about every 3,000 cycles between 1.5, 1.6, 5/3 and 2 bits per cycle, so the estimate moves and sync fields end on either bit of a cycle. Twice the tape stops for 200 cycles and ``VELOCITY`` must then hold the estimate of every interval seen. ``det_count`` is sometimes 3. Every track gets syncs with one and two errors, a sync with three errors and a wrong frame number, and four tracks get two bad syncs in a row. ``VELOCITY`` is read every 700 cycles.
     - R1
     - 
   * - ``dropout_phases``
     - Skewed tracks with 109 dropouts whose returns fall on every bit of the sync, frame number and first data column, and on one bit of every later column.
     - R2, R5, S6
     - ``relock_bits``
   * - ``skew_window``
     - Tracks 127.5 and 129.5 columns behind the leader, a locked track that stops receiving bits, a track that loses its syncs and a disabled track over a full label wrap, and a formatter stall.
     - R4, S1, S3
     - 
   * - ``reacquire``
     - Long dropouts on every track at a held frequency that puts the prediction 40 bits ahead or 14 to 18 bits behind the sync, a tape stop that every track reports as a dropout, and single lost bits on three tracks without a dropout.
     - S2
     - 
   * - ``overrun``
     - ``fmt_ready`` held low until the SRAMs overrun and then released, and a second stall during which one track has two losses.
     - R2, S4, S6
     - 
   * - ``all_dropout``
     - Every track in dropout, long enough that the read column must be re-anchored, and again for a shorter time. 1.6 bits per cycle.
     - R3, S5
     - 
   * - ``reset_trk``
     - A clk_trk reset alone in mid-traffic with ring accesses during it, ``VELOCITY_PRESET`` written after it, a dropout before any track qualifies, and a second reset after which a sync with two errors starts on the first accepted edge.
     - R3, R6
     - 
   * - ``reset_fmt``
     - A clk_fmt reset alone in the middle of a column, ring accesses during it, and ``fmt_ready`` high from the first cycle after it.
     - R3
     - 
   * - ``ring``
     - Reads and writes of every register, ``STATUS``, ``LOSSES`` and ``INTEGRATOR`` of all 16 tracks, unmapped addresses, packets for other nodes and responses passed on with idle cycles between bytes, a byte while the node is busy, loop gains, threshold, sync pattern and relock window of single tracks, distinct settings of one partition's tracks read back alternately, every track disabled and enabled again, and a clk_ring reset while a response is being sent, with a read on the first cycle after it.
     - 
     - 

The runs took 16 s together under sign-off. The figures measured on the RTL, and the mutants that the runs catch, are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - ``column_cycles``
     - 4.000
     - at most 4.0
   * - ``track_bits_per_clock``
     - 2.000
     - at least 2.0
   * - ``relock_bits``
     - 1,289
     - at most 2,048
   * - mutants caught, all modules
     - 26 of 30
     - at least 26
   * - mutants caught, control logic
     - 15 of 20
     - at least 14

``column_cycles`` is the number of clk_fmt cycles from the first beat of the drained backlog to the last beat of its 64th column, divided by 64. ``track_bits_per_clock`` counts, over 5,000 clk_trk cycles, the bits of all tracks whose columns came out unerased, divided by 16 and by the number of cycles.

Choices the specification leaves open
-------------------------------------

The checks accept either outcome where the specification does not fix one, and only there.

- The age of a position snapshot and of the read column seen by the writers is not given in cycles. The testbench bounds the read column from below by the last column sent 1 us earlier, plus one, and from above by the last column sent plus 129. An erasure that depends on where the read column lay within these bounds is not judged.
- The depth of the merge is not given. The upper bound above assumes that at most 128 columns are released ahead of the last column sent. During a stall in the ``overrun`` run the RTL had released 3.
- A failed sync in LOCKED may change the state at frame position 23 or with the frame number at position 31, so ``det_locked`` is not judged between those bits. Column 1 of such a frame may or may not be written.
- ``INTERVALS`` may be 4 to 8 and a new ``est_velocity`` is published within 64 cycles, so a read of ``VELOCITY`` may return any value that the estimator held in that time for a value of ``INTERVALS`` that earlier reads have not ruled out. ``VELOCITY_TRACKS`` may hold its last count or read 0 when no track qualifies. On the RTL the reads of the ``ready_random`` and ``reset_trk`` runs leave only ``INTERVALS`` = 8.
- The first clk_trk edge after a clk_trk reset depends on the restart of the clock mux. The testbench finds it from ``det_phase`` and requires the bits of that same edge to be received.
- The first cycle after a clk_ring reset is taken as the third edge after ``rst_ring_n`` rises, behind the two-flop synchronizer.
- A write to ``CONTROL`` takes effect at some cycle of the ring access, so ``det_phase`` and ``det_locked`` of that track are not judged during the access, ``det_error`` is held at 0 around it, and the count that ``STATUS`` shows for a track stopped this way may be any count that the track passed during the access.
- A write whose access is cut by a clk_ring reset may or may not have been made.
- Columns that a track completes within 600 ns of locking, or while it is more than 128 columns behind the leader, may be passed by the read column before it knows of them.

After a bit slip the words of that frame are written shifted until the next frame number check, and the specification sends them unerased. The ``reacquire`` run checks that they carry exactly the shifted bits.

Not checked
-----------

The surviving mutants are a stuck bit of the clk_trk reset-state counter, a lost reset of one track's ``pos_first`` and of one track's reported lock, a stuck input of the clock mux's handshake, an inverted term in the estimator's start logic, a hold condition that also admits a read column at the loss column, a configuration read register that loads outside reads, the ``LOSSES`` saturation, and a disable condition of one track's position. None of them changed an output in any run.

Scan shift is not run, and ``clk_scan`` is not toggled. The glitch-free width of clk_trk pulses and the eight-cycle switch time are not measured, only that ``CLOCK_SELECT`` [1] follows within the next ring read. ``LOSSES`` saturation and the wrap of ``COLUMNS_SENT`` are not reached. No run lets a locked track receive no bits for more than 2,048 columns, and no bit slip inserts a bit.
