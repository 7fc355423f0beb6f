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

The build folder was empty, since the machine was new. Both levels were laid out with ``make final-track_quad``,
``make abstract-track_quad`` and ``make final-deskew_top`` on eight threads: the partition from the RTL of commit
83dd95a (its own files are unchanged since), the top from that of commit 52f3d2c. An earlier top layout, from
83dd95a, was dropped when the aligner changed, and one before it was stopped when a comment edit made the flow
tool's own finish step start again from synthesis, so comments in the RTL are now changed only before a layout.

``make signoff-track_quad SIGNOFF_FLAGS=--record`` ran at commit 2adbb2e, whose testbench holds every case above,
beside ``make signoff-deskew_top``. The top's LVS gave an error there::

   ERROR lvs          10 of 11 items passed, 1650 s
           error inside/track_quad: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

because the partition's run, which had emptied its folder, had not yet ended. ``make signoff`` runs the partition
first for this reason. The top's run was made again (``signoff run signoff/deskew_top.toml -j 7 --record --out
build/signoff/deskew_top_second``) once the partition had passed. ``make checks``, ``make views`` and ``make
standin-deskew_top`` ran at commit 9828ba5, which changes the clock mux checks' way of finding the select hold's
inverter, whose synthesized name had changed, and stopped four checks.

Results
-------

.. list-table:: Sign-off runs of release 1.5 and 1.6
   :header-rows: 1

   * - Figure
     - Release 1.5 (977a123)
     - First layout of the mends (bd67d5e)
     - Release 1.6
   * - ``track_quad`` verdict, power
     - PASS 29, 18.32 mW
     - FAIL (power goal, and the bench on the earlier model), 20.71 mW
     - PASS 29, 18.67 mW
   * - ``deskew_top`` verdict, power
     - PASS 31, 98.84 mW
     - not run
     - PASS 30 (the repeated run), 100.76 mW
   * - Setup slack, slow corner: partition, top, flat
     - +0.273, +0.185, +0.185 ns
     - +0.293 ns, partition
     - +0.164, +0.079, +0.079 ns
   * - Hold slack, fast corner: partition, top, flat
     - +0.050, +0.028, +0.028 ns
     - +0.041 ns, partition
     - +0.047, +0.044, +0.042 ns
   * - Partition: synthesized cells, cell area, utilization as placed
     - 11,835, 232,969 um2, 52.8%
     - 12,666, 254,750 um2, not measured
     - 12,033, 240,669 um2, 54.5%
   * - clk_trk insertion and skew; clk_fmt insertion and skew
     - 3.766, 0.464; 3.225, 0.521 ns
     -
     - 3.762, 0.486; 3.216, 0.579 ns
   * - Narrowest clk_trk phase, slow corner: mux output, scan mux, worst sink
     - 3.708, 3.745, 3.594 ns
     -
     - 3.711, 3.740, 3.588 ns
   * - Late starts failing, zero delay; slow and fast corners, of 2,068
     - 0; 0, 0
     -
     - 0; 0, 0
   * - Static IR drop, worst rail: partition, top
     - 0.095%, 0.094%
     -
     - 0.090%, 0.080%
   * - Coverage of lines and branches: top, partition
     - 99.4%, 98.7%; 99.2%, 98.1%
     -
     - 99.7%, 99.0%; 99.3%, 98.2%
   * - Mutants caught: top, partition
     - 29 of 30, 15 of 20; 28 of 30, 18 of 20
     -
     - 29 of 30, 15 of 20; 28 of 30, 18 of 20

The top's setup slack fell from +0.185 to +0.079 ns and stays positive in every mode and corner. Ten of the
project's twelve checks pass. ``check-clock-mux-timed`` fails as in every release, and ``check-floorplan-targets``
fails on the partition's utilization of 54.5% as placed (``signoff/pending``)::

   FAIL track_quad utilization as placed 54.5% (217739 um2 of cells in 399584 um2), 52% within 1 point

``make views`` passed, and the chip stand-in routed 544 of 544 ports with no marker. ``make
check-models-track_quad`` now differs by at most 0.021 ns (``cfg_rdata[3]``, output max, fast corner), and ``make
check-models-deskew_top`` by up to 0.031 ns at ``scan_in[13]``. Local CI (``.ci/run`` in a fresh clone of commit
2adbb2e with an empty environment) passed, with mutants of both levels and coverage.

What was not run
----------------

- A release run (``--release``) of either level, so the eight faults of the top's configuration were not planted
  by the command. Each new bench case was seen to fail on release 1.5's RTL.
- The kit's full DRC deck on release 1.6's GDS, and the mutant draws of seeds 2 and 3.
- A clk_fmt reset while the tape stands, followed by a restart, on the question whether the writers record a
  loss: a trial bench case on release 1.5's RTL sent columns written before the reset unerased afterwards, and
  it was not tried on release 1.6.
- A pad clock that stops while clk_trk runs on it, and a synchronizer that goes metastable, in any simulation.
