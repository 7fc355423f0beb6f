Cross-track deskew and dropout resynchronizer
=============================================

The block takes the channel bits of the 16 read detectors of a linear tape drive, recovers each track's bit timing and frame position, stores each track in its own two-port SRAM, and sends the formatter one aligned 256-bit column at a time. It is built in IHP SG13G2 as the top level ``deskew_top``, which holds four copies of the hardened partition ``track_quad``. Each partition serves four tracks and holds their four SRAMs (``RM_IHPSG13_2P_256x16_c2_bm_bist``). The top holds the clock selection, the velocity estimator, the position snapshot, the aligner, the column merge and the register ring.

The ports, the registers and the protocols at the ports are given in ``interface.rst``. This document gives the behaviour behind them.

Frames, columns and labels
--------------------------

A track is recorded as frames of 1,024 channel bits: a 24-bit sync pattern, an 8-bit frame number that counts modulo 256, and 992 payload bits. A column is 16 consecutive bits of one frame starting at a multiple of 16, so a frame holds 64 columns. The column label is ``{frame[5:0], word[5:0]}`` and counts modulo 4,096. Columns with the same label on all 16 tracks form one 256-bit column of the formatter.

A track's SRAM holds 256 words of 16 bits and is addressed by the low eight bits of the label, so it holds four frames. The skew window of 2,048 bits is 128 columns, which leaves 128 columns of each SRAM for formatter back-pressure. The sync field and the frame number are stored with the payload.

Positions are compared modulo 4,096. For a label *x* and the read column *R*, the distance ``d(x)`` is ``(x - R) mod 4096`` taken as a signed number in [-2048, 2047]. While *R* is not valid, the aligner takes *R* in ``d`` as the count of the lowest-numbered locked track in the snapshot less 1,024.

Track logic
-----------

Each partition holds four identical track channels. A channel contains a sync correlator, a loop filter, a dropout sequencer and a queue writer, and runs on clk_trk. The detector inputs of a track are registered at the partition's edge. The bit history below counts bits in arrival order, bit 0 of ``det_bits`` first.

Sync correlator
~~~~~~~~~~~~~~~

The correlator keeps the last 32 received bits. After each received bit it compares the last 24 bits with the sync pattern, the oldest bit with pattern bit 23. A *match* is a difference of at most ``threshold`` bits (``CONTROL`` [8:7], 2 after reset). With two new bits in a cycle, both bit positions are compared. The frame number of a sync is the 8 bits received after its last bit.

Track states
~~~~~~~~~~~~

The dropout sequencer holds the track state. The track position is a frame counter (8 bits) and a bit counter (0 to 1,023) that give the position of the next bit to be received. The position is defined in states LOCKED, HOLD and RELOCK, which have a *prediction*.

.. list-table::
   :header-rows: 1

   * - State
     - Behaviour
     - Leaves to
   * - SEARCH
     - No prediction. Compares every bit position. The first match starts a candidate and its frame number is captured 8 bits later. Matches while the frame number is pending are ignored. A dropout cancels a pending candidate.
     - CONFIRM once the candidate's frame number is captured.
   * - CONFIRM
     - Counts received bits from the candidate's last sync bit. Exactly 1,024 bits after it, the correlator checks for a match, and 8 bits later for the frame number one above the candidate's. Both results are acted on with the frame number.
     - LOCKED if both hold. SEARCH if either fails, or on ``det_dropout``.
   * - LOCKED
     - The position advances with the received bits. At the predicted sync (the bit at frame position 23) the correlator checks for a match at exactly that position, and at position 31 for the predicted frame number. Both give a *hit*, anything else a *miss*.
     - HOLD on ``det_dropout``. RELOCK on a miss, or SEARCH if it is the second miss in a row. A missed sync is acted on with the frame number, at frame position 31.
   * - HOLD
     - The loop is held and the position advances at the held frequency (see *Flywheel*).
     - RELOCK when ``det_dropout`` falls.
   * - RELOCK
     - The position advances with the received bits. The correlator accepts the first match whose last bit falls within ``W`` bits of predicted position 23 (``CONTROL`` [12:9], 10 after reset), and 8 bits later checks the predicted frame number.
     - LOCKED, with the position set to frame position 32, if the frame number is right. A wrong frame number or no match in the window is a miss, and the second miss in a row leads to SEARCH. Only the first match in a frame's window is tried. HOLD on ``det_dropout``.

Entry to LOCKED from CONFIRM or RELOCK takes place when frame position 31 has been received, and writing starts with column 2 of that frame. Any miss in LOCKED stops writing, so a slipped bit never passes misaligned words as good beyond the frame in which it happened. Columns 0 and 1 of a frame end before its frame number check, so they are written only after a hit: column 0, whose word is kept, in the cycle of the check, and column 1 three cycles later. A miss, or a dropout before the check, leaves both unwritten. A dropout or a disable in the three cycles after the check loses column 1 alone. Consecutive misses are counted, and the count is cleared by a hit, by a relock and on entry to HOLD. After a miss in LOCKED, the window of the current frame counts as tried, and RELOCK looks at the next frame's. After HOLD the current frame's window counts as untried. Bits that arrive with ``det_dropout`` set, or to a disabled track, are not received. A disabled track (``CONTROL`` [0] = 0) stays in SEARCH, ignores its inputs and writes nothing.

The track reports ``pos_locked`` = 1 and ``det_locked`` = 1 in state LOCKED only. A track in HOLD or RELOCK keeps its prediction but is not locked. Its column count still advances, and the aligner neither waits for it nor measures the window from it.

A track whose prediction is wrong (a long dropout at a slightly wrong held frequency, or a tape stop and restart) misses twice in RELOCK, returns to SEARCH and acquires on two syncs as after a reset. A bit slip without ``det_dropout`` gives misses in LOCKED and ends the same way.

Loop filter
~~~~~~~~~~~

The loop filter is a proportional-integral filter with shift gains. Its integrator *I* is an 18-bit unsigned frequency word in units of 2\ :sup:`-16` bits per clk_trk cycle, so 2\ :sup:`17` is two bits a cycle. Its phase accumulator *P* is a 16-bit fraction of a bit.

The registered error *e* (cycle *k*) gives in cycle *k* + 1 the registered terms ``p = e <<< kp`` and ``i = e <<< ki`` (sign extended, ``kp`` and ``ki`` from ``CONTROL``) and the registered dropout flag. In cycle *k* + 2:

.. list-table::
   :header-rows: 1

   * - Condition (registered with the terms)
     - Integrator
     - Phase accumulator
   * - dropout
     - held
     - ``P + I[15:0]``
   * - first cycle without dropout after a dropout
     - ``est_velocity``
     - ``P + I[15:0] + p``
   * - otherwise
     - ``I + i``, saturated to [0, 2\ :sup:`18` - 1]
     - ``P + I[15:0] + p``

The phase accumulator wraps modulo 2\ :sup:`16`. In cycle *k*+3 the port flop ``det_phase`` takes ``P[15:6]``, so a timing error reaches the phase word in three cycles, within the limit of five. Both the integrator and the phase accumulator close in one cycle. After reset, and while the track is disabled, *I* is 2\ :sup:`17` and *P* is 0.

Flywheel
~~~~~~~~

In HOLD the position advances without received bits. The cycle in which ``det_dropout`` is first seen is the first cycle of HOLD. A 16-bit fraction *f*, 0 in that cycle, takes ``f + I`` each cycle, and the bit counter advances by ``(f + I) >> 16``. The error registered with ``det_dropout`` is not integrated, and the first step uses *I* with every earlier error. Column boundaries passed in HOLD are losses.

The track's live column count is the label of the column that holds the next bit, ``{frame[5:0], bit[9:4]}``. It is defined in LOCKED, HOLD and RELOCK. In SEARCH and CONFIRM it keeps the count at the start of the clk_trk cycle in which the prediction was lost (0 after reset).

Queue writer
~~~~~~~~~~~~

While writing is on, the writer packs received bits into a 16-bit word, first bit in bit 15. When the last bit of a column is received, the column with label *c* is complete. It is written to SRAM port A at address ``c[7:0]`` only if ``rd_column_valid`` is 1 and ``(c - rd_column_trk) mod 4096`` is below 256. Otherwise the column is an overrun and is lost. The writer never writes without a valid read column, so a word that the aligner has not read is never overwritten.

A *loss event* starts a run of lost columns. It is an overrun after a written column, or any exit from LOCKED (to HOLD, RELOCK or SEARCH, or by disabling the track). ``LOSSES`` counts loss events. The writer keeps the first column written since the last loss event. While no column has been written since the loss event, that value follows the reported count (*Position report*).

Position report
~~~~~~~~~~~~~~~

Each track reports its valid run, the columns in [``pos_first``, ``pos_column``), and ``pos_locked``. Every column in the run was written and is still in the SRAM.

- Normally ``pos_column`` is the reported count and ``pos_first`` is the first column written since the last loss event. The reported count is the live count, except that it stays on each of a frame's columns 0 and 1 until that column is written: at column 0 from the end of column 0 in LOCKED to the frame number check, and at column 1 for the three cycles after a hit. If that lies more than 256 columns behind the count, ``pos_first`` is the count less 256.
- When a loss event starts at column *s*, the reported count, while the reported run is not empty, ``rd_column_valid`` is 1 and ``rd_column_trk`` lies behind *s* by 1 to 256 columns (unread columns of the run remain), the report is held at its ``pos_first`` and ``pos_column`` = *s*. The hold ends as soon as ``rd_column_valid`` is 0 or ``rd_column_trk`` is no longer 1 to 256 columns behind *s*. A further loss event during a hold changes nothing, so the columns written between two losses that come before the read column reaches the first are reported as lost. This costs good columns in that rare case and never passes a stale word as good.

The hold keeps the columns queued before a loss from being erased by it. After a reset of clk_trk every report is 0 and ``pos_locked`` is 0.

Interval measurement
~~~~~~~~~~~~~~~~~~~~

In LOCKED, each hit that follows another hit without leaving LOCKED gives the number of clk_trk cycles between their frame-number checks (saturating at 4,095) on ``est_interval``, with ``est_strobe`` high for one cycle. The entry to LOCKED starts the first measurement. An interval never spans a dropout, a miss or a relock.

Read port and track registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each track channel registers ``rd_enable`` and ``rd_address`` for its own SRAM and reads it on port B. The read port registers the four words in capture registers and again in flops at the north edge, which drive ``rd_data``. The capture registers of SRAMs 1 to 3 stand at the mouth of their SRAM's channel in the east column (``floorplan.rst``), so the data nets are buffered along the channel. It keeps its own registered copy of ``rd_enable`` to time those two stages, so all five request registers load on the same clk_fmt edge. The track registers are written and read over the configuration bus with the timing of ``interface.rst``.

Top
---

Clock selection
~~~~~~~~~~~~~~~

``clock_mux`` selects clk_trk from clk_nat or clk_leg without glitches. The select (``CLOCK_SELECT`` [0]) is synchronized into each clock's domain by two flops. Each side has an enable flop and a latch clock gate (``sg13g2_lgcp_1``). A side's enable rises only once the other side's enable, synchronized in turn by two flops, has fallen. The enable flop is clocked through an inverter and changes on the falling edge of its clock, while the gate's latch is open, so the enable has settled half a cycle before the rising edge at which the latch closes. Each gated clock is inverted (``sg13g2_inv_8``) and the two are joined by a NAND gate (``sg13g2_nand2_2``), whose output is clk_trk. From the gate's clock pin to the scan mux output at the slow corner, a falling edge now lags a rising one by 0.03 ns, where the OR gate that this merge replaces gave 0.11 ns (``runs/clock_mux_phase.rst``).

A switch to clk_leg takes the steps below. *T*\ :sub:`nat` is 7.5 ns and *T*\ :sub:`leg` is 10 ns, and the first stage of each synchronizer is counted as a whole cycle, which covers an input that just misses an edge.

.. table:: Switch to clk_leg, latest time of each step after the select changes

   ==================================================  =============  ==========================================
   step                                                edge           latest time
   ==================================================  =============  ==========================================
   select through the clk_nat synchronizer             clk_nat rise   2 *T*\ :sub:`nat`
   native enable falls, so the last pulse is whole     clk_nat fall   2.5 *T*\ :sub:`nat`
   native enable through the clk_leg synchronizer      clk_leg rise   2.5 *T*\ :sub:`nat` + 2 *T*\ :sub:`leg`
   legacy enable rises                                 clk_leg fall   2.5 *T*\ :sub:`nat` + 2.5 *T*\ :sub:`leg`
   first clk_leg pulse on clk_trk                      clk_leg rise   2.5 *T*\ :sub:`nat` + 3 *T*\ :sub:`leg` = 48.75 ns
   ==================================================  =============  ==========================================

A switch to clk_nat takes the same steps with the clocks exchanged, 2.5 *T*\ :sub:`leg` + 3 *T*\ :sub:`nat` = 47.5 ns. The worst switch is therefore 4.9 clk_leg cycles, within the eight that the specification allows. Between the last pulse of the old clock and the first of the new one, clk_trk stays low for at least two cycles of the new clock.

The mux's select must stay unchanged until the switch is complete, because a select that returns early opens both gates (review finding W1). From release 1.2 the select comes from ``clock_select_hold`` (``u_select_hold``), a clk_ring unit between the register and the mux, and no longer from ``CLOCK_SELECT`` [0] directly. Its register ``applied`` drives the mux. It takes the register's next value (``clock_select_next`` of the ring, the write data on a write of ``CLOCK_SELECT``, else the bit itself) only while the mux is settled on ``applied``, so in legal use it changes on the same clk_ring edge as the register. The mux is settled on clk_leg once its native side has seen the legacy enable (``nat_busy``), and on clk_nat once its legacy side has seen the native enable (``leg_busy``). Both flags reach clk_ring through two-flop synchronizers. Before a switch each flag points the other way, so ``settled`` is 0 from the edge at which ``applied`` changes until the new gate is open, the old side has seen it, and two more clk_ring edges have passed. A write or a clk_ring reset during a switch is therefore held, and the mux switches to the register's value once the switch under way is complete. The held change reaches the mux no sooner than the third clk_ring edge after the old side has seen the new gate open, which is more than two clk_ring cycles (80 ns) after the first pulse of the new clock, so clk_trk runs on the new clock at least that long before the switch back begins. The latest times after the select change are 58.75 ns for ``nat_busy`` (or 63.75 ns for ``leg_busy``), 120 ns for ``settled`` and 160 ns for the next change of ``applied``, or 200 ns with one more clk_ring cycle for a metastable first stage, which is five clk_ring cycles.

The hold is reset by ``rst_trk_n`` alone, through its own reset synchronizer on clk_ring, and the clk_ring reset never reaches it. Its ``applied`` and both busy synchronizers leave reset at 0, like the mux's select synchronizers, so the hold leaves reset waiting for the mux to settle on clk_nat, and takes a write only once the legacy side has seen the native gate open. Up to the release 1.5 candidate the legacy busy synchronizer left reset at 1, so that a write in the first clk_ring cycle after the release was taken at once (review finding Y2). With a late clk_nat that let the hold switch before the native gate had opened, and a clk_nat that started just before that switch opened its gate on the old select and closed it again at once (review finding AB1). Its flops are on no scan chain, like the mux's own. In shift mode they run on clk_scan, and ``settled`` still follows the mux, which keeps running on the pad clocks. The hold's reset synchronizer is not bypassed in shift mode, unlike those of the scanned domains, so a release of ``rst_trk_n`` in shift mode restarts the hold with the mux. Up to the release 1.5 candidate the bypass held the hold out of reset there, and with the native busy flag at 1 in reset the hold took shift-mode select values while the mux restarted, which could open both gates.

The mux is reset by ``rst_trk_n`` through its own reset synchronizers, one on each pad clock. While that reset is asserted both enables are 0 and clk_trk is stopped once any pulse under way has ended, because the latch of each gate is closed while its clock is high. Each side leaves reset on its own clock. Both select synchronizers leave reset at 0, which selects clk_nat. From release 1.5 the native busy synchronizer leaves reset at 1, so the native side takes the legacy gate as open until it has sampled the legacy enable. Because the kit's flops reset to 0, its two flops hold the flag inverted: the first takes the legacy enable flop's inverted output and the second gives the flag at its own inverted output. The legacy busy synchronizer still leaves reset at 0, because the legacy enable also needs the legacy select at 1, and that select is sampled on the same edges as the busy flag.

After the release the native busy flag falls at the fourth rising edge of clk_nat, the native enable rises on the falling edge after it, and the first pulse on clk_trk comes at the fifth rising edge. The legacy side sees the native enable two clk_leg edges later, and the hold sees that through its synchronizer. With ``CLOCK_SELECT`` [0] at 1 the hold then switches the mux to clk_leg at its fifth clk_ring edge after the release (160 to 200 ns), so clk_trk runs on clk_nat for up to about 27 cycles, in which the track logic leaves reset unlocked. In release 1.1 the select stayed at 1 through the reset, and clk_nat passed two pulses before the switch.

A pad clock may start after the release of ``rst_trk_n``, in either order, or stay absent and start later. Its side of the mux stays in reset until its clock runs and then takes four edges to sample the select and the other side's enable, and it opens its gate only when both allow it. A native side that leaves reset beside an open legacy gate therefore stays closed. Until release 1.4 its busy flag left reset at 0 and it opened its gate for two pulses beside the legacy one. The hold's first switch needs the native gate to have opened and the legacy side to have seen it, so both pad clocks must have run before clk_trk can move to clk_leg, and the select never changes while a late side is still sampling it. The outcomes are:

.. list-table:: A pad clock that starts after the release of ``rst_trk_n``
   :header-rows: 1

   * - ``CLOCK_SELECT`` [0]
     - Late clock
     - clk_trk until the late clock starts
     - clk_trk after it starts
   * - 0
     - clk_nat
     - stopped
     - clk_nat, from its fifth rising edge
   * - 0
     - clk_leg
     - clk_nat
     - unchanged
   * - 1
     - clk_nat
     - stopped
     - clk_nat from its fifth rising edge, then clk_leg once the hold has switched
   * - 1
     - clk_leg
     - clk_nat
     - clk_leg once the hold has switched

With both clocks late, clk_trk starts on clk_nat once clk_nat runs, and the switch to clk_leg follows once clk_leg runs as well. The hold's ``settled`` follows the busy flags, so a write of ``CLOCK_SELECT`` while a pad clock is absent is taken only where the absent side allows it. Until both sides have left reset and the native gate has opened, ``settled`` stays 0, and a write or a clk_ring reset is held until the absent clock runs. A clk_trk reset returns the mux to clk_nat at once, because ``applied`` leaves reset at 0.

The flops of the mux are clocked from clk_nat and clk_leg, which feed no scan chain, so scan insertion leaves them as they are and the inverters on their clocks change nothing there. In shift mode they keep running on the pad clocks, and the scan mux of clk_trk passes clk_scan instead of the mux output.

Each domain (clk_trk, clk_fmt, clk_ring) has a scan clock mux selected by ``scan_mode``. Each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain, and is held inactive while ``scan_mode`` is 1.

Velocity estimator
~~~~~~~~~~~~~~~~~~

The estimator keeps the last ``INTERVALS`` intervals of each track (6, in the range 4 to 8) and the number it holds. A track's intervals are cleared when its ``pos_locked`` falls and on a clk_trk reset. A track *qualifies* when it holds ``INTERVALS`` intervals. For the *n* qualifying tracks, each track's sum less its largest and smallest interval is added into *S*, and a sequential divider computes

``F = min(2^18 - 1, floor(2^26 * n * (INTERVALS - 2) / S))``

which is 2\ :sup:`26` divided by the trimmed mean interval, in the units of the integrator. Each computation reads the tracks one a cycle for 16 cycles, and a strobe or a clear that arrives while it reads takes effect after the reads, so every published value is the estimate of one state of all tracks. Strobes and clears that arrive during the reads take effect together after them, so a state that lasts only until then is not published. A new value of ``est_velocity`` is published within 64 cycles of the strobe or the clear that changed the inputs. With no qualifying track the last published value is held. After a clk_trk reset and until a track first qualifies, ``est_velocity`` is ``{VELOCITY_PRESET, 2'b00}``.

Position snapshot and read column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One handshake carries both directions. The clk_fmt side holds the read column and its valid bit and toggles a request. When the synchronized request reaches clk_trk, that side takes the read column as ``rd_column_trk`` and ``rd_column_valid`` of all partitions, samples all 16 tracks' ``pos_first``, ``pos_column`` and ``pos_locked`` in the same cycle, and toggles the acknowledge. When the synchronized acknowledge reaches clk_fmt, that side takes the snapshot and starts the next request. All tracks in a snapshot therefore have the same age.

The aligner works a snapshot through a pipeline of its own and decides from it until it takes the next one. From the clk_trk edge that samples a snapshot, the acknowledge takes up to 3 clk_fmt cycles to become ``ready``, and the aligner takes it 5 cycles later. The next request takes up to 3 clk_trk cycles to be sampled, and that snapshot is taken up to 8 clk_fmt cycles after its sampling edge. A snapshot is therefore at most 16 clk_fmt cycles and 3 clk_trk cycles old (182.5 ns native, 190 ns legacy) when the aligner last decides from it. Its counts are the tracks' reported counts of 3 clk_trk cycles before its sampling edge.

The read column sent is the lowest column whose data has not yet reached the merge, so every lower column has been read from the SRAMs. ``rd_column_valid`` is 0 while either domain is in reset, and the clk_fmt side discards its snapshot when either domain has been reset, so the aligner releases nothing until a fresh snapshot arrives.

Aligner
~~~~~~~

The aligner holds the read column *R* and its valid bit, and decides from the latest snapshot. For each track *t*, with ``first``, ``count`` and ``locked`` from the snapshot:

.. list-table::
   :header-rows: 1

   * - Term
     - Definition
   * - valid
     - ``d(first) <= 0 < d(count)``, so *R* lies in the track's run
   * - *L*
     - the count of the locked track with the largest ``d(count)``, among tracks that are not empty or whose count has moved since the previous snapshot; it exists only when some such track is locked. The first snapshot after a clk_fmt reset has no previous one, so it gives no *L*
   * - out of window
     - the track is locked, ``d(count) <= 0``, and its ``d(count)`` is more than 128 below ``d(L)``
   * - empty
     - set when the track is not locked or out of window and ``d(count) <= 0``; cleared when a later snapshot shows a different count
   * - waiting
     - the track is locked, not out of window, not empty, and ``d(count) <= 0``
   * - erased
     - not valid, or empty
   * - live data
     - some track is valid and not erased

Column *R* is released when *R* is valid, no track is waiting, and there is live data or a locked track with ``d(L) > 0``. The released column is read from every SRAM at ``R[7:0]``, goes to the merge with its label *R* and the erased tracks as its erasure mask, and *R* advances by one.

*R* is re-anchored to ``L - 128`` when some track is locked and either *R* is not valid or ``d(L) > 256`` and there is no live data. The skipped labels are not sent. This happens after a reset, and after a formatter stall long enough that every buffered column has been sent. *R* never moves backwards.

Positions are compared modulo 4,096, so the rules give the following only while the locked tracks' counts lie within 2,048 columns of one another. A column waits for every locked track in the window that is not empty, so such a track up to 128 columns behind the leader is never erased for lack of time. A track more than 128 columns behind the leader is not waited for and is erased on every column that it has not completed. The window is judged on the track's count and never on the column's age, so a formatter stall does not erase good columns. Unless the track is empty, a column that it has completed is sent unerased whatever its distance from the leader, which also keeps a track whose report is held at a loss from losing its queued columns while its live position runs on. A track in dropout neither holds the release nor moves *L*. It becomes empty if *R* reaches its reported count while the snapshot shows it unlocked, and is then waited for and sent unerased only from the first column that *R* reaches after a later snapshot shows its count changed, even once it has relocked; otherwise its columns are sent unerased from the first one written after the relock. With no locked track, columns that some track holds are still released, so the last columns of a recording are sent, and nothing else is released, so *R* never runs on through empty labels. A track whose count stops is marked empty once *R* reaches it and stays erased however far the labels wrap. A locked track that stops receiving bits without ``det_dropout`` keeps its count, so it is waited for until it falls out of the window, and once empty it can never become the leader when the labels wrap. After a clk_fmt reset every track is empty until its count moves.

Column merge
~~~~~~~~~~~~

The merge holds released columns, whose data returns from the partitions a fixed number of cycles after the read. It sends each column as four beats. The formatter output flops (``fmt_data``, ``fmt_erasure``, ``fmt_column``, ``fmt_valid``) load in a cycle where ``fmt_valid`` is 0 or ``fmt_ready`` is 1, with ``fmt_ready`` driving their load enable directly. A two-entry skid buffer ahead of them is filled from registered state, so a late ``fmt_ready`` reaches only the output flops' enables and the buffer's read pointer. With ready high and a backlog, one beat leaves each cycle. The aligner issues reads only while the merge has room for their data, so at most three released columns are not yet sent: two in the merge's column buffer and one in the partitions' read flops.

Register ring
~~~~~~~~~~~~~

The ring node receives packets in the clk_ring domain, executes its own requests and forwards the others (``interface.rst``). Registers of clk_trk and clk_fmt are reached by a request and acknowledge handshake to that domain, which carries the address, the write data and the read data. Track registers are reached over each partition's configuration bus, where the top decodes the address into the partition's ``cfg_select``.

Resets
------

Each reset acts on its own domain alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - clk_trk
     - Every track returns to SEARCH with zero counts and empty runs, the track registers, the estimator and ``VELOCITY_PRESET`` take their reset values, and clk_trk is stopped until the reset ends. The SRAM contents are kept but no run refers to them. The clk_fmt side invalidates *R* and its snapshot, so output stops until a track locks and *R* is re-anchored.
   * - clk_fmt
     - The aligner invalidates *R* and marks every track empty, the merge drops its columns (a column in the middle of sending is cut short) and ``fmt_valid`` is 0. ``rd_column_valid`` falls in every partition, so the writers stop writing and record a loss at the next column that each track completes. Tracks keep their lock. After the reset, *R* is re-anchored to ``L - 128``.
   * - clk_ring
     - The ring node and its registers take their reset values. ``CLOCK_SELECT`` returns to native, so this reset is made only with the tape stopped. An access is handed to its domain at the third clk_ring edge after the edge that takes its last byte. A clk_ring reset asserted after the first edge of the target clock that follows the hand-over leaves the access to be made there exactly as requested, one asserted earlier may leave it unmade, and no other access is made. The response is discarded.

No port accepts a transfer while the logic behind it is in reset: the detector inputs are ignored, ``fmt_valid`` is 0, ring input is ignored, and a ring access to a domain in reset gets an error response.

Modes
-----

The three modes share one layout and one clock tree.

.. list-table::
   :header-rows: 1

   * - Mode
     - clk_trk
     - Case analysis
   * - native
     - clk_nat, 7.5 ns
     - ``scan_mode`` = 0, clock select native
   * - legacy
     - clk_leg, 10 ns
     - ``scan_mode`` = 0, clock select legacy
   * - shift
     - clk_scan, 40 ns
     - ``scan_mode`` = 1, ``scan_en`` = 1

Setup uncertainty is 0.25 ns on 7.5 ns clocks, 0.3 ns on 10 ns clocks and 1.0 ns on 40 ns clocks, and hold uncertainty is 0.05 ns. Every mode sets 5% early and late derates on cells and nets. The crossings are the ring handshakes to clk_trk and clk_fmt, the snapshot and read column handshake, the clock select into clk_nat and clk_leg, the clock mux's enable feedback, and the three resets. All of them are at the top, each bounded by ``set_max_delay -ignore_clock_latency`` of at most 7.5 ns with ``set_false_path -hold``. Inside a partition the two domains meet only in the SRAMs.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the slow corner
   * - detector input port to port flop
     - 7.5 - 3.4 - 0.25 = 3.85 ns, less setup
   * - port flop to detector output port
     - 7.5 - 3.0 - 0.25 = 4.25 ns, including clock to output
   * - integrator and phase accumulator
     - one cycle, 7.25 ns less a scan flop's overhead
   * - SRAM read, B_CLK to read register
     - 5.14 ns access (5.4 ns derated), about 4 ns left in 10 ns
   * - partition read bus to the merge
     - one clk_fmt cycle, flop to flop
   * - ``fmt_ready`` to the formatter output flops' load enables
     - 10 - 5.0 - 0.3 = 4.7 ns, less setup
   * - formatter outputs
     - 10 - 4.0 - 0.3 = 5.7 ns

Every partition port except the detector ports has a flop on both sides of the boundary, so a boundary path gets one full cycle, of which each side takes half less the clock uncertainty. The detector ports keep the top's budgets with 0.1 ns more for the top's wire. The resulting port delays of the partition, by mode, are tabled in ``floorplan.rst`` (Partition, Port budgets).

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Cells as placed
   * - ``track_quad``
     - 13,500 (first planned at 17,000)
     - 13,486
   * - ``deskew_top`` own logic
     - 14,000
     - 21,253
   * - block
     - 82,000
     - 75,197, and 80,627 after the clock tree

The specification gives the sizes as placed, and its utilization of 52% is read the same way: the standard
cells of the placed partition, after detailed placement and with its scan flip-flops and port buffers, over the
core less the SRAMs and their halos. The clock tree, hold repair and antenna diodes are added after placement,
so the routed partition holds more, and that figure is given in ``floorplan.rst`` without a limit.

``INTERVALS`` is 8, the value within 4 to 8 that brings the total nearest 82,000. The partition came out well below its first planned size, so its planned size was corrected. The counts and the choice are recorded in the runs (``runs/sizing.rst``).

Floorplan and clocking
----------------------

The floorplan and the clock tree are derived in ``floorplan.rst``. The four partitions stand in a row on the south edge in track order, each above its own detector pins, so the loop's round trip from the south edge never crosses an SRAM. The SRAMs of a partition stand in one column in its north-west corner, and the track logic fills the southern band and the column east of the SRAMs. The channels between the SRAMs hold only ties and buffers of the SRAMs' own pins, and the registers on those pins stand at each channel's mouth in the east column, so no signal has to cross an SRAM. clk_trk and clk_fmt leave the centre of the north strip. Each reaches the partitions' clock pins, at the middle of their north edges, through a trunk of its own that gives every pin the same cells and wire lengths, and a delay line on that trunk brings the partitions' mean register arrival to the top's.

Test
----

Scan chains are stitched by location with one clock domain to a chain, so no chain crosses between trees and no lockup latch is needed. Each partition has three clk_trk chains and one clk_fmt chain, and the top has one chain each for clk_trk, clk_fmt and clk_ring. Clock gates take ``scan_en`` on their test enable.

RTL freeze
----------

The RTL of both levels is frozen at the commit named in the README's status section, with ``INTERVALS`` at 8. The outline and the pin order of both levels that go with it are given in ``integration.rst``. After the freeze, a change to the RTL needs a reason from a report, a review finding or a failing test, and its commit message names that reason.
