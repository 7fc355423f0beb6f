Interface
=========

This document gives what is seen at the ports and registers of ``deskew_top`` and of its partition ``track_quad``. The behaviour behind the ports is specified in the plan (``plan.rst``). Every time below is in cycles of the clock that the port belongs to, and "edge" means a rising edge of that clock.

Ports of deskew_top
-------------------

Buses that carry one field for each track hold track *t* in bits ``[w*t+w-1 : w*t]``, where *w* is the field width.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_nat``
     - in
     - 1
     -
     - Native sample clock, 133.33 MHz.
   * - ``clk_leg``
     - in
     - 1
     -
     - Legacy sample clock, 100 MHz, exclusive with ``clk_nat``.
   * - ``clk_fmt``
     - in
     - 1
     -
     - Formatter clock, 100 MHz, asynchronous to the others.
   * - ``clk_ring``
     - in
     - 1
     -
     - Register ring clock, 25 MHz, asynchronous to the others.
   * - ``clk_scan``
     - in
     - 1
     -
     - Scan clock, 25 MHz, used only in scan shift.
   * - ``rst_trk_n``, ``rst_fmt_n``, ``rst_ring_n``
     - in
     - 1 each
     -
     - Resets of the clk_trk, clk_fmt and clk_ring domains, active low, asserted asynchronously.
   * - ``det_bits``
     - in
     - 2 x 16
     - clk_trk
     - Channel bits of each track. Bit 0 is the earlier in time.
   * - ``det_count``
     - in
     - 2 x 16
     - clk_trk
     - Number of valid bits in ``det_bits`` (0, 1 or 2; the value 3 is taken as 2).
   * - ``det_error``
     - in
     - 8 x 16
     - clk_trk
     - Timing error of each track, two's complement.
   * - ``det_dropout``
     - in
     - 1 x 16
     - clk_trk
     - Dropout flag of each track.
   * - ``det_phase``
     - out
     - 10 x 16
     - clk_trk
     - Sample phase word returned to each detector.
   * - ``det_locked``
     - out
     - 1 x 16
     - clk_trk
     - The track is locked (state LOCKED).
   * - ``fmt_data``
     - out
     - 64
     - clk_fmt
     - One beat of a column: track words 4k to 4k+3 of beat k, track 4k in bits [15:0].
   * - ``fmt_erasure``
     - out
     - 16
     - clk_fmt
     - Erasure mask of the column, bit *t* for track *t*.
   * - ``fmt_column``
     - out
     - 12
     - clk_fmt
     - Column label ``{frame[5:0], word[5:0]}``.
   * - ``fmt_valid``
     - out
     - 1
     - clk_fmt
     - A beat is on the bus.
   * - ``fmt_ready``
     - in
     - 1
     - clk_fmt
     - The formatter takes the beat at this edge.
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - clk_ring
     - Ring bytes from the previous node.
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - clk_ring
     - Ring bytes to the next node.
   * - ``scan_mode``
     - in
     - 1
     -
     - Static test select. When 1, every clock domain runs on ``clk_scan`` and resets are held inactive.
   * - ``scan_en``
     - in
     - 1
     - clk_scan
     - Shift enable of every chain.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19 each
     - clk_scan
     - One bit for each scan chain (see `Scan chains`_).

Every data input and output passes through a port flop in its own domain. The timing at the ports is given in the table below. Input times are after the edge and output times are before the next edge, both at the port flops.

.. list-table::
   :header-rows: 1

   * - Interface
     - Mode
     - Inputs valid, held
     - Outputs due
   * - detector
     - native
     - 3.4 ns, 0.3 ns
     - 3.0 ns
   * - detector
     - legacy
     - 4.5 ns, 0.3 ns
     - 4.0 ns
   * - formatter
     - native, legacy
     - ``fmt_ready`` 5.0 ns
     - 4.0 ns
   * - ring
     - native, legacy
     - 20 ns
     - 20 ns
   * - scan
     - shift
     - 20 ns
     - 20 ns

Detector interface
------------------

Each track delivers 0, 1 or 2 channel bits at every clk_trk edge. The bits of a track form a continuous stream that is recorded as frames of 1,024 bits. A frame holds the 24-bit sync pattern, then the 8-bit frame number (most significant bit first), then 992 payload bits. A column is 16 consecutive bits of one frame, starting at a multiple of 16 from the frame's first bit. Its word holds the first bit in bit 15 and the last in bit 0. The column label is ``{frame[5:0], word[5:0]}``, where *word* is the column's index in its frame (0 to 63).

``det_error``, ``det_dropout``, ``det_bits`` and ``det_count`` are registered at each edge. ``det_phase`` of a track is the phase accumulator's bits [15:6], three cycles after the ``det_error`` that first affects it was registered (the loop latency is three cycles, against a limit of five). ``det_locked`` is 1 while the track is in state LOCKED. It changes three cycles after the edge at which the port flops registered the bit that changed the state.

While the clk_trk domain is in reset, ``det_phase`` and ``det_locked`` are 0 and the detector inputs are ignored.

Formatter interface
-------------------

A column leaves as four beats in order, beat *k* carrying tracks 4k to 4k+3. All four beats carry the same ``fmt_column`` and ``fmt_erasure``. The data of an erased track is 0. Columns never interleave, and the label changes only at beat 0.

A beat is taken at an edge where ``fmt_valid`` and ``fmt_ready`` are both 1. While ``fmt_valid`` is 1 and ``fmt_ready`` is 0, the beat stays on the bus unchanged. ``fmt_ready`` may change at any edge, including in the middle of a column; no beat is ever lost or repeated. With ``fmt_ready`` held at 1 and a backlog in the SRAMs, one beat is sent each cycle, so a column takes four clk_fmt cycles.

Labels of consecutive columns increase by one, modulo 4,096. The exception is a re-anchoring of the read column (plan, section *Aligner*), after which the label jumps forward without the skipped labels being sent. While the locked tracks' counts lie more than 2,048 columns apart, consecutive labels can differ by any amount. After a reset of clk_fmt or clk_trk the first label sent is ``L - 128`` and has no relation to the labels sent before the reset.

While the clk_fmt domain is in reset, ``fmt_valid`` is 0.

Ring interface
--------------

The ring carries packets of five bytes. A byte is transferred at each clk_ring edge where ``ring_in_valid`` (or ``ring_out_valid``) is 1, and bytes of one packet may have idle cycles between them on the input.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - ``{op[1:0], node[5:0]}``
   * - 1
     - address [15:8]
   * - 2
     - address [7:0]
   * - 3
     - data [15:8]
   * - 4
     - data [7:0]

.. list-table::
   :header-rows: 1

   * - op
     - Meaning
   * - ``01``
     - write request
   * - ``10``
     - read request
   * - ``11``
     - response
   * - ``00``
     - error response

The node address of ``deskew_top`` is ``6'h05``. A write or read request whose node field is ``6'h05`` is executed, and the node then sends a response in its place: op ``11``, node ``6'h05``, the same address, and the written data or the read data. If the register lies in a domain that is in reset, the access is not made and the node sends an error response (op ``00``, node ``6'h05``, the same address, data 0). A domain counts as in reset until four of its cycles after its synchronized reset is released, as seen two clk_ring cycles later. If the target domain's reset is asserted while an access is in progress and more than three clk_ring cycles before the first byte of the response, the response is an error response and the access may or may not have been made. A reset asserted later than that is not seen by the node. The response then carries the result of the access, which the target completed before its reset: the data that was read, or the written data. Every other packet, responses and requests for other nodes, is forwarded unchanged.

A packet is sent as five bytes on consecutive cycles. The node holds one packet at a time. The first byte of the next packet may arrive from the edge that transfers the last byte of the previous packet. A byte that arrives earlier is discarded, and it sets the overrun flag of ``RING_STATUS``. A forwarded packet starts within 2 cycles of its last input byte. A response starts within 16 cycles of the last byte of its request.

While the clk_ring domain is in reset, ``ring_out_valid`` is 0 and input bytes are ignored.

Registers
---------

Registers are 16 bits wide. Reading an unmapped address returns 0, and writing one has no effect. Fields not listed read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - ``0x0000``
     - ``IDENTITY``
     - clk_ring
     - RO
     - ``0xD516``
     -
   * - ``0x0001``
     - ``CLOCK_SELECT``
     - clk_ring
     - RW
     - 0
     - [0] selects clk_leg as clk_trk. [1] (RO) the switch to clk_leg is complete.
   * - ``0x0002``
     - ``RING_STATUS``
     - clk_ring
     - RW
     - 0
     - [0] overrun, sticky. A write of any value clears it.
   * - ``0x0100``
     - ``VELOCITY_PRESET``
     - clk_trk
     - RW
     - ``0x8000``
     - Frequency word bits [17:2] used after a clk_trk reset until a track qualifies.
   * - ``0x0101``
     - ``VELOCITY``
     - clk_trk
     - RO
     -
     - Current ``est_velocity`` bits [17:2].
   * - ``0x0102``
     - ``VELOCITY_TRACKS``
     - clk_trk
     - RO
     - 0
     - [4:0] number of tracks in the last estimate.
   * - ``0x0200``
     - ``READ_COLUMN``
     - clk_fmt
     - RO
     - 0
     - [11:0] read column R. [12] R is valid.
   * - ``0x0201``
     - ``COLUMNS_SENT``
     - clk_fmt
     - RO
     - 0
     - Number of columns whose last beat has been taken, modulo 65,536.
   * - ``0x1000`` + ``0x100*p`` + *a*
     - track registers
     - clk_trk
     -
     -
     - Register *a* of partition *p* (tracks 4p to 4p+3), see below.

The clock select must be written only with the tape stopped. A write of ``CLOCK_SELECT`` that comes at least five clk_ring cycles after the last write or clk_ring reset, and at least ten clk_ring cycles after the release of ``rst_trk_n``, starts the switch on the clk_ring edge that takes the write, and the switch is complete within eight clk_leg cycles. clk_trk has no pulse shorter than 3.75 ns at any time. A clk_ring reset returns ``CLOCK_SELECT`` to 0, which starts a switch to clk_nat like a write, so it must also come with the tape stopped.

A write or a clk_ring reset that comes sooner is held until the switch under way is complete, and clk_trk runs on the new clock for at least two clk_ring cycles. The mux then switches to the value that ``CLOCK_SELECT`` [0] holds at that time, and is settled on it within five clk_ring cycles and eight clk_leg cycles of the earlier write or reset. After the release of ``rst_trk_n`` the mux starts on clk_nat, and with ``CLOCK_SELECT`` [0] at 1 it switches to clk_leg within five clk_ring cycles and eight clk_leg cycles of the release. The release counts as a write taken at the fifth clk_ring edge after it, so a write or a clk_ring reset within ten clk_ring cycles of the release, with both pad clocks running, is settled within ten clk_ring cycles and eight clk_leg cycles of the release. The hold is reset by ``rst_trk_n`` in shift mode as well, so a release of ``rst_trk_n`` in shift mode restarts the mux and the hold together, as in the functional modes. From release 1.5 either pad clock may start after the release of ``rst_trk_n``, in either order, or stay absent and start later. The side of an absent clock stays in reset, and a switch that needs that clock is held until it runs. After every release clk_trk starts on clk_nat, at its fifth rising edge, and the hold makes its first switch only once the legacy side has seen the native gate open. With ``CLOCK_SELECT`` [0] at 1, clk_trk therefore stays stopped until clk_nat has run, and clk_nat must run until ``CLOCK_SELECT`` [1] reads 1. A chip that uses clk_leg alone must still run clk_nat for that time after each release of ``rst_trk_n`` (``plan.rst``, section Clock selection, gives each order). No pulse is shorter than 3.75 ns, and the two pad clocks never reach clk_trk together. Up to release 1.4 both pad clocks had to be running at the release of ``rst_trk_n``. In release 1.1 a write or a clk_ring reset within eight clk_leg cycles of the last was forbidden, because a select that returned before a switch had completed could open both gates at once.

Track registers
~~~~~~~~~~~~~~~

Within a partition, address *a* is ``{track[1:0], register[5:0]}``, where *track* is the track's index in the partition.

.. list-table::
   :header-rows: 1

   * - Register
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - ``CONTROL``
     - RW
     - ``0x1505``
     - [0] enable. [3:1] proportional shift ``kp``. [6:4] integral shift ``ki``. [8:7] sync error threshold. [12:9] relock window ``W`` in bits.
   * - 1
     - ``SYNC_HIGH``
     - RW
     - ``0x00F3``
     - [7:0] sync pattern bits [23:16].
   * - 2
     - ``SYNC_LOW``
     - RW
     - ``0x5A0C``
     - Sync pattern bits [15:0].
   * - 3
     - ``STATUS``
     - RO
     - 0
     - [2:0] state (0 SEARCH, 1 CONFIRM, 2 LOCKED, 3 HOLD, 4 RELOCK). [15:4] live column count.
   * - 4
     - ``LOSSES``
     - RW
     - 0
     - Loss events, saturating at ``0xFFFF``. A write of any value clears it.
   * - 5
     - ``INTEGRATOR``
     - RO
     - ``0x8000``
     - Integrator bits [17:2].

The reset value of ``CONTROL`` enables the track with ``kp`` = 2, ``ki`` = 0, a threshold of 2 bits and a relock window of 10 bits. The sync pattern resets to ``24'hF35A0C`` and is sent most significant bit first.

Where a write and a hardware update meet on the same register in one cycle, the write wins (a loss event in the cycle that ``LOSSES`` is cleared is not counted). A write to ``CONTROL``, ``SYNC_HIGH`` or ``SYNC_LOW`` takes effect from the next cycle, and should be made while the track is disabled.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - SRAM word written and read in the same cycle
     - Cannot occur. A column is read only after it is complete, and the writer never writes a column at or above the read column plus 256, so the two ports never address the same word with a write pending.
   * - Configuration write against a status read
     - The ring holds one packet at a time, so accesses are executed in arrival order.
   * - Ring packet for another node
     - Forwarded unchanged, within 2 cycles of its last byte.
   * - Ring byte while the node is busy
     - Discarded, and ``RING_STATUS`` [0] is set.
   * - ``fmt_ready`` falls in the middle of a column
     - The current beat is held until taken. Beats are never dropped or repeated.
   * - Write to ``LOSSES`` in the cycle of a loss event
     - The write wins.
   * - Ring access to a domain in reset
     - Not made. An error response is sent.

Ports of track_quad
-------------------

The partition has the detector ports of its four tracks with the names of the top, four tracks wide, on its south edge. All other signal ports are on its north edge. Every input except clocks, resets and scan is registered at the partition's edge, and every output comes from a flop, so each path across the boundary is flop to flop in one cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_trk``, ``clk_fmt``
     - in
     - 1 each
     -
     - Track and formatter clocks.
   * - ``rst_trk_n``, ``rst_fmt_n``
     - in
     - 1 each
     -
     - Synchronized resets of the two domains.
   * - ``det_bits``, ``det_count``, ``det_error``, ``det_dropout``
     - in
     - 8, 8, 32, 4
     - clk_trk
     - As at the top, for four tracks.
   * - ``det_phase``, ``det_locked``
     - out
     - 40, 4
     - clk_trk
     - As at the top, for four tracks.
   * - ``est_interval``, ``est_strobe``
     - out
     - 4 x 12, 4
     - clk_trk
     - Measured sync interval of each track in clk_trk cycles, valid in the cycle of its strobe.
   * - ``est_velocity``
     - in
     - 18
     - clk_trk
     - Frequency word from the estimator.
   * - ``cfg_select``, ``cfg_write``, ``cfg_address``, ``cfg_wdata``
     - in
     - 1, 1, 8, 16
     - clk_trk
     - Configuration request, one cycle long.
   * - ``cfg_rdata``
     - out
     - 16
     - clk_trk
     - Read data.
   * - ``rd_enable``, ``rd_address``
     - in
     - 1, 8
     - clk_fmt
     - SRAM read request, broadcast to all four SRAMs.
   * - ``rd_data``
     - out
     - 64
     - clk_fmt
     - Read data, track *i* of the partition in bits [16i+15:16i].
   * - ``pos_column``, ``pos_first``, ``pos_locked``
     - out
     - 4 x 12, 4 x 12, 4
     - clk_trk
     - Position report of each track (plan, section *Position report*).
   * - ``rd_column_trk``, ``rd_column_valid``
     - in
     - 12, 1
     - clk_trk
     - Read column, for the overrun rule.
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     -
     - Shift enable and static test select.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - clk_scan
     - Chains 0 to 2 on clk_trk, chain 3 on clk_fmt.

A configuration request presented at edge *n* (``cfg_select`` 1) is registered at *n*+1. A write takes effect at *n*+2. A write that disables a track ignores the bits registered from *n*+1 on, though those of *n*+1 still enter the correlator history, and ``det_locked`` falls at *n*+4. For a read, ``cfg_rdata`` holds the data from edge *n*+3 until the next read. A read request presented at edge *n* (``rd_enable`` 1) gives ``rd_data`` from edge *n*+4 until the next read. While its domain is in reset, the partition ignores requests and drives ``cfg_rdata`` or ``rd_data`` to 0.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bit
     - Chain
   * - 4p, 4p+1, 4p+2
     - partition *p*, clk_trk
   * - 4p+3
     - partition *p*, clk_fmt
   * - 16
     - top, clk_trk
   * - 17
     - top, clk_fmt
   * - 18
     - top, clk_ring

The flops of the clock mux, on clk_nat and clk_leg, are kept out of the chains so that the mux stays as drawn. No chain ends on the first stage of a synchronizer.
