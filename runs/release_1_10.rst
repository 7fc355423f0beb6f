Release 1.10: a diode beside every partition port
=================================================

Release 1.9's top failed the strict antenna reading (``make check-antennas``) on six partition nets, worst
629.2 at ``u_quad2/scan_in[3]`` against 200. Each net had a diode at the top within 67 um of the partition's
pin, but the top's router joined it through Metal5, so the diode counted from Metal5 only and the gate at
Metal4 carried the top's Metal4 (partition inputs, with a hold cell inside the partition as the gate) or the
partition's own Metal4 (partition outputs, whose driver the partition's route also joined through Metal5).

The change
----------

Every signal and clock port of the partition (408) gets an ``sg13g2_antennanp`` in the edge row beside its pin
(``flow/track_quad/port_diodes.tcl``). The diodes are placed and LOCKED before global placement, so that the
placer leaves room for them at the pins, and join their ports' nets at global route, after the flow's
repairs, so that no port buffer comes between a pin and its diode. The partition's short route joins the
diode at the pin, below any of the top's metal. The ECO stage gives a port a diode again if its net has none
within 60 um, as it does for the named pins.

A first build added the port diodes at global route only. With the rows along the north edge nearly full,
the legalizer put them a median 71 um from their pins, and that build was dropped. Placed before global
placement, the diodes of this release lie 5.5 to 23.0 um from their pins (median 9.8 um, centre to pin centre,
on the final partition).

Partition sign-off misses and mends
-----------------------------------

The diodes moved the partition's placement. The first sign-off run of the changed partition failed setup by
0.362 ns at ``u_track0/u_writer/write_enable``: a placement repeater (``place3646``, ``sg13g2_buf_1``) drove
222 fF across 450 um to the register beside the lowest SRAM, with a 1.41 ns slew, while the flow's own reading
gave +0.09 ns. The partition's ECO stage repaired load and hold only. The top's sizing on extracted wires now
runs at both levels (``flow/common/eco_sizing.tcl`` and ``eco_sizing_apply.tcl``). On the partition it sizes
41 drivers, ``place3646`` to ``sg13g2_buf_4`` among them.

The next sign-off run passed setup but missed hold by 0.017 ns at the fast corner on ``rd_address[1]`` to
``u_track0/read_address[1]`` in native and legacy, because the sizing had made that input path faster and the
ECO's second hold round ran only after load buffers. The second round now runs whenever the ECO buffered or
sized a cell, and on this release it puts a hold delay on ``rd_address[1]`` and ``rd_address[4]``.

Diodes
------

.. table:: Diodes of the release 1.10 layout

   ==========  ============  ===============================  ======
   level       port diodes   ECO stage, given again           in all
   ==========  ============  ===============================  ======
   track_quad  408           4                                764
   deskew_top  none          155 and 146 (rounds)             1,857
   ==========  ============  ===============================  ======

Release 1.9 had 341 diodes in the partition and 1,850 at the top.

Strict antenna reading
----------------------

Both levels' GDS pass the strict reading. The partition in 181 s on two threads::

   track_quad: 0 markers fail, 0 metal ratios between 200 and 220 stand
   CHECK antennas PASS

and the top in 1,055 s on four threads, beside the top's sign-off run::

   deskew_top Ant.b_Metal3: worst ratio 200.3 at gate (1703.405,1093.11;1703.405,1093.75;1703.535,1093.75;1703.535,1093.11)
   deskew_top: 0 markers fail, 10 metal ratios between 200 and 220 stand
   CHECK antennas PASS

The ten standing ratios are the two gates of one top net (``_102_``, the input of ``place7845``, an
``sg13g2_buf_2`` in the north strip) at Metal3 and every layer above. None of release 1.9's six nets is among
them.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` built both levels from a clean build folder. The partition passes::

   figures: ... cell_area_um2=2.3506e+05 wire_length_um=7.3651e+05 power_mw=18.374 period_ns=7.5 setup_slack_ns=0.23452 hold_slack_ns=0.050154 ...
   SIGNOFF PASS track_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top fails its workload power goal::

   FAIL  goals        3 of 4 items passed, 0 s
           fail power_mw: 103.52 (at most 103.2)
   figures: ... cell_area_um2=5.8971e+05 wire_length_um=2.4487e+06 power_mw=103.52 period_ns=7.5 setup_slack_ns=0.29478 hold_slack_ns=0.040898 ...
   SIGNOFF FAIL deskew_top (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, faults, record

The top's files are release 1.9's. It was laid out again on the new partition's views, and its cells grew by
16,148 um2 and its power by 4.91 mW against release 1.9, of which the four partitions give 0.22 mW.
``make power-breakdown-deskew_top`` on the final database puts 29.6 mW in the top's own cells, 19.6 mW of it
in the clock network, where 1,657 ``sg13g2_buf_16`` take 18.9 mW and the 329 lift buffers ahead of early leaves
(160 on clk_trk, 169 on clk_fmt) 6.27 mW. Release 1.9's top was not broken down by cell and its databases were
no longer at hand, so which cells grew against it is not known.

Eleven of the project's thirteen checks pass. ``check-clock-mux-timed`` fails as in every release, now at
3.644 ns at the worst sink, and ``check-clock-tree`` fails on clk_fmt skew across the levels::

   SINKS clk_fmt top 1843 2.622 3.119 u_column_merge/skid_column[2]$_DFFE_PN0P_/CLK u_column_merge/buffer[290]$_DFF_PN0_/CLK
   SINKS clk_fmt u_quad0 171 2.921 3.338 u_quad0/u_track2/read_address[3]$_DFF_PN0_/CLK u_quad0/u_track0/read_address[5]$_DFF_PN0_/CLK
   CLOCK clk_fmt 2527 3.338 0.716
   CHECK clock-tree FAIL native clk_fmt skew 0.716 ns, over 0.7 ns, latest in u_quad0; legacy clk_fmt skew 0.716 ns, over 0.7 ns, latest in u_quad0

Each partition's own clk_fmt registers spread over 0.42 ns. The latest, four of track 0's read address
registers beside the lowest SRAM, hang on a stray-sink buffer at the end of a level-3 buffer's long net (the
partition's sign-off netlist and parasitics, slow corner)::

   2    0.26    0.19    0.17   11.14 ^ clkbuf_3_1_0_clk_fmt_regs/X (sg13g2_buf_8)
   4    0.02    0.05    0.35   11.49 ^ clkbuf_stray_9/X (sg13g2_buf_8)
                0.05    0.00   11.50 ^ u_track0/read_address[5]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)

where the earliest, ``u_track2/read_address[3]``, takes 0.12 ns on its level-3 buffer and has no stray
level. The top's tree step left four clk_fmt leaves early after its three lift rounds.
The three misses are in ``signoff/pending``. None was mended in this release.

.. list-table:: Release 1.9 and release 1.10
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.9
     - Release 1.10
   * - Verdict: partition, top
     - PASS 29, PASS 30
     - PASS 29, FAIL on the power goal (29 passed)
   * - Strict antenna reading: partition, top
     - no marker; 56 markers on six nets, worst 629.2
     - no marker; no marker, one net standing at 200.3
   * - Diodes: partition, top
     - 341, 1,850
     - 764, 1,857
   * - Setup slack, slow corner: partition, top, flat
     - +0.304, +0.149, +0.149 ns
     - +0.235, +0.295, +0.235 ns
   * - Hold slack, fast corner: partition, top, flat
     - +0.067, +0.030, +0.030 ns
     - +0.050, +0.041, +0.041 ns
   * - Power: partition, top
     - 18.32, 98.61 mW
     - 18.37, 103.52 mW
   * - Cell area: partition, top
     - 232,532, 573,566 um2
     - 235,063, 589,714 um2
   * - Partition utilization, placed and routed
     - 52.1%, 58.2%
     - 52.7%, 58.8%
   * - clk_trk and clk_fmt skew across the levels
     - 0.347, 0.462 ns
     - 0.459, 0.716 ns
   * - Narrowest clk_trk phase, slow corner: mux output, scan mux, worst sink
     - 3.712, 3.743, 3.670 ns
     - 3.711, 3.742, 3.644 ns
   * - Timing models, largest difference from flat timing: partition, top
     - 0.0198, 0.0166 ns
     - 0.0239, 0.0163 ns

Views and models
----------------

``make views-track_quad`` and ``make views-deskew_top`` pass on the final databases, and the chip stand-in
routes 544 of 544 ports with no marker. ``make check-models-deskew_top`` passes, largest +0.0163 ns at
``det_phase[62]`` (output min, legacy, slow). ``make check-models-track_quad`` fails on the shift-mode reset
arcs of its pending row and, new in this release, on output max at 12 ``cfg_rdata`` ports::

   over native fast output max cfg_rdata[0] (rising_edge to clk_trk): model 1.1278 ns, flat 1.1517 ns, -0.0239 ns
   FAIL output max: 40 over 0.020 ns

Their output buffers lie 690 to 880 um from their pins, and each net now also reaches a port diode beside its
pin. Why the diode widens the difference from 0.0198 ns was not analysed.

Release runs
------------

The top's release run (``signoff run signoff/deskew_top.toml -j 5 --release``, its own output folder) ran
beside the checks and CI. Every check but the power goal passed, and five of the eight planted faults had
failed the bench as they must (``select_hold_bypass``, ``clock_start_unfixed``, ``hold_start_unfixed``,
``slip_first_column_written_early``, ``velocity_sweep_mixed_states``) when the run was stopped with the other
three still in simulation. The partition's release run (``-j 6``) had passed every check up to LVS when it
was stopped.

What was not run
----------------

- A review of the change.
- The rest of both release runs, as above.
- The mutant draws of seeds 2 and 3.
- The kit's full DRC deck on the top's GDS.
