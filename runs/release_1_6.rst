Release 1.6: five functional faults mended in the RTL
=====================================================

Release 1.5 passed the sign-off command, but five cases broke rules of the specification: the estimator
published a mixed estimate when the tracks changed during its pass, column 0 of the frame after a bit slip was
sent unerased with shifted data, the aligner sent three columns after a clk_fmt reset with the tape stopped, a
ring read cut by a reset of its target domain was answered as good with data 0, and a clk_ring reset could turn
a ring write in flight into a read of address 0. Each is mended at its cause in the RTL, and both levels are laid
out again from the design's own files. The clock start change of release 1.5, until then a patch applied by its
ECO, is now part of ``rtl/`` and ``tb/``, so no ECO is needed.

The change
----------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Unit
     - Cause
     - Fix
   * - ``velocity_estimator``
     - A pass read one track a cycle for 16 cycles while strobes and unlocks changed the histories, so its sum
       and count mixed two states.
     - A strobe or an unlock that comes while a pass reads the tracks is kept and applied when the reads end.
   * - ``dropout_sequencer``, ``queue_writer``
     - Column 0 ends at frame position 15, before the sync and frame number checks of its frame, and was written
       at once.
     - Column 0's word is kept and written at a good frame number check, column 1 three cycles later. The
       reported count stays on each column until it is written, and it is also the write address.
   * - ``aligner``
     - The first snapshot after a clk_fmt reset compared the counts with their reset value 0, so every locked
       track looked moved. The distances to choose the leader were taken from the read column's reset value, so
       counts that straddle label 2,048 gave a trailing leader.
     - No leader before the first snapshot has been taken. While the read column is not valid, distances are
       taken from 1,024 columns behind a locked track.
   * - ``register_bridge``
     - The target's reset cleared the response while the ring's synchronizer still held the acknowledge.
     - The response and the error flag have no reset, and a target that the ring sees in reset gets an error
       response in every case.
   * - ``register_bridge``, ``register_ring``
     - The request fields came from the packet buffer, which a clk_ring reset clears while the target still
       sees the request.
     - The fields are held in the bridge, loaded when the request rises, with no reset.

The second aligner cause was found by the ``reset_fmt`` run's new sweep of ring accesses, whose timing put the
stopped counts across label 2,048 at a clk_fmt reset::

   BENCH ERROR at 287839.1 ns: first column after a reset re-anchored at label 1910, expected the leading column
   less 128 (leader between 2041 and 2107)

It shares the first cause's origin, a reset value used as a reference, and was mended with it.

The first layout of the mends spent 20.71 mW in the partition's workload run against its goal of 19.96 mW.
``make power-breakdown-track_quad`` put 1.0 mW into the 192 new flops (two kept words and a copy of the write
column in each track, clocked every cycle). The kept words became one, loaded twice a frame behind a clock gate,
and the reported count, which equals the write column at every write, became the write address, so 112 of those
flops went and 64 are gated.

Each fault has a case in the bench that fails on the RTL of release 1.5 and passes on the mended RTL, and a fault
of ``signoff/deskew_top_release_1_6.toml`` plants the old form (``tests/cases``).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Fault
     - Run
     - On release 1.5's RTL
   * - estimator
     - ``all_dropout``
     - ``VELOCITY reads 5c27``, ``VELOCITY_TRACKS reads 0003`` and 16 integrator presets off the loop equations
   * - slip
     - ``dropout_phases``
     - ``track 4 column 2944, column 0 of the frame after the slip, sent unerased with e6b4 (tape f35a)``
   * - clk_fmt reset, tape stopped
     - ``reset_fmt``
     - ``column 2820 sent 279.5 ns after the clk_fmt reset, while the tape stood and no count had moved``
   * - target reset during an access
     - ``reset_trk``, ``reset_fmt``
     - ``read of 0100 with rst_trk_n asserted 201.5 ns after the clk_ring edge that took the last byte: normal
       response 0000, the register held 10c8`` (80 and 40 errors)
   * - clk_ring reset during a write
     - ``ring``
     - ``CONTROL of track 0 reads 1485 after the write of abcd ... with rst_ring_n asserted 123.5 ns after the
       clk_ring edge that took the last byte`` (30 errors)

The reference model changed with the specification: estimates are recorded once a cycle with the strobes and
clears of that cycle applied together, and columns 0 and 1 of a frame count as written only after its frame
number check. The earlier model took column 0 as written before a miss, so seven runs failed on the mended RTL
until it changed.

How the run was made
--------------------

RESULTS_HOW

Results
-------

RESULTS_TABLE

What was not run
----------------

NOT_RUN
