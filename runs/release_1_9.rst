Release 1.9: diodes at the macro gates that the flow's antenna check can't see
=============================================================================

Both levels of release 1.8 passed the sign-off command's antenna check, which reads every macro through its LEF.
Neither the SRAM's LEF nor the partition's abstract gives a gate area or a wire inside the macro, so a net that
ends at a macro's input is judged on the level's own metal and taken to have no gate. The kit's KLayout deck
reads the GDS with the macros' contents, but takes a net as protected when a diode lies anywhere on it.

The strict check
----------------

``make check-antennas`` (``scripts/check_antennas.py``) runs a copy of the kit's deck, written at run time, in
which a diode or a driver counts only for the layers from the one that joins it upwards, on both levels' final
GDS. On release 1.8 that reading found one net at each level over the limit of 200:

.. table:: Strict antenna reading of release 1.8

   ==========  ============================================  ===========================  =====  ======
   level       pin                                           net                          layer  ratio
   ==========  ============================================  ===========================  =====  ======
   deskew_top  ``u_quad1/cfg_wdata[2]``                      ``net8885``                  Metal3  685
   track_quad  ``u_track2/u_sram/u_macro/A_ADDR[0]``         ``u_track2/u_sram/net3851``  Metal4  235
   ==========  ============================================  ===========================  =====  ======

Both nets have generated names. The top's flow put a diode beside every partition input before routing, and a
buffer that a later repair placed between the diode and the pin left the diode on the driver's side. The
partition had no diode at its SRAM inputs at all. ``repair_antennas`` in the partition sees the SRAM's pin
only, and the SRAM's own wire takes up to 41% of the limit.

The change
----------

Each level names the gate pins that need a diode in ``flow/LEVEL/diode_pins.tcl``: at the top the 304
partition inputs off the south edge and every top gate that a partition output drives (1,424 pins), in the
partition every signal and clock input of its 16 SRAMs, tied ones included (720 pins). A diode within 60 um on
the pin's net counts. ``flow/common/pin_diodes.tcl`` puts an ``sg13g2_antennanp`` beside each pin without one,
at the top before global route and in the partition after the flow's repairs at global route, where an
incremental route takes the legalizer's moves. The ECO stage adds them again after each of its rounds, and
fails if a named pin leaves the stage without a diode on its net.

.. table:: Diodes of the release 1.9 layout, by the step that placed them

   ==========  ==================  ===========  ======================
   level       named pins          route stage  ECO stage
   ==========  ==================  ===========  ======================
   track_quad  720                 291          6
   deskew_top  1,424               1,424        152 and 148 (rounds)
   ==========  ==================  ===========  ======================

The legalizer moved diodes up to 72.4 um (partition) and 75.3 um (top) from their pins. The top's ECO counts a diode beyond 60 um as missing, so 144 pins
whose diode the route stage had placed that far got a second one in the first round and a third in the second,
and those diodes also landed beyond 60 um. ``repair_antennas`` added another 44 diodes in the partition and
126 at the top.

Results
-------

The partition's GDS now passes the strict reading, in 205 s on three threads::

   track_quad: 0 markers fail, 0 metal ratios between 200 and 220 stand
   CHECK antennas PASS

The top's GDS fails it, in 767 s on four threads::

   deskew_top Ant.b_Metal4: worst ratio 629.2 at gate (1897.1,1055.21;1897.1,1055.63;1897.23,1055.63;1897.23,1055.21)
   deskew_top: 56 markers fail, 24 metal ratios between 200 and 220 stand
   CHECK antennas FAIL 56 antenna markers on deskew_top

The 56 markers are the gates of six nets, each failing at Metal4 and again at every layer above with the same
cumulative ratio:

.. table:: Strict antenna reading of release 1.9, top

   ==============================  ====================================  ======
   partition pin                   gate                                  ratio
   ==============================  ====================================  ======
   ``u_quad2/scan_in[3]``          ``hold5067`` inside the partition     629.2
   ``u_quad2/cfg_rdata[3]``        ``partition_output_482`` at the top   379.4
   ``u_quad3/rd_column_trk[6]``    ``hold5042`` inside the partition     289.9
   ``u_quad0/cfg_rdata[1]``        ``partition_output_8`` at the top     240.1
   ``u_quad2/rd_column_trk[6]``    ``hold5042`` inside the partition     234.4
   ``u_quad3/rd_column_trk[10]``   ``hold5034`` inside the partition     234.0
   ==============================  ====================================  ======

Three more nets stand between 200 and 220: ``rd_column_trk[10]`` (210.9) and ``rd_column_trk[6]`` (201.4) of
``u_quad1``, and a gate at the top at (954.6, 1074.2) at 200.3.

Every one of these nets has a diode at the top within 67 um of the pin (``partition_output_net_8`` has three).
The wires of three of them were read from the final database. ``net9920`` (``u_quad2/scan_in[3]``) leaves the
pin, a Metal2 pin on the partition's north edge, for Metal4 within 4 um and runs 291 um north on it before it
climbs to Metal5, and its diode, 40 um away, is joined through a 15 um Metal5 jog. ``net11493`` (``rd_column_trk[6]``) and ``partition_output_net_482`` reach their
diodes the same way. The diode then counts from Metal5 only, and at Metal4 the gate carries the top's Metal4.
On the two partition outputs the driver inside the partition is no help either. The partition's route of
``cfg_rdata[3]`` climbs to Metal5 for 12.7 um between its driver (``output703``, 790 um from the pin) and the
pin, beside 587 um of Metal4, so at Metal4 the top's gate carries the partition's wire and not its driver. The
partition's own GDS has no gate on these nets, so its reading passes.

A diode at the top can't be made to count below the layer on which the top's router joins it. A diode inside
the partition, beside each of its ports and on the port's own net, is joined by the partition's short wire to
the pin before any of the top's metal, and would protect the gates on both sides. That change needs the
partition and the top laid out again and was not made in this release.

Sign-off
--------

Both levels pass the sign-off command (``make signoff SIGNOFF_FLAGS=--record``)::

   figures: ... cell_area_um2=2.3253e+05 wire_length_um=7.4091e+05 power_mw=18.319 period_ns=7.5 setup_slack_ns=0.30414 hold_slack_ns=0.066792 ...
   SIGNOFF PASS track_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... cell_area_um2=5.7357e+05 wire_length_um=2.4271e+06 power_mw=98.611 period_ns=7.5 setup_slack_ns=0.14944 hold_slack_ns=0.029596 ...
   SIGNOFF PASS deskew_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's files up to the route stage are release 1.8's, and its cells grew by 1,484 um2 and its power
by 0.002 mW. The new partition views moved the top's placement, tree and repairs as well, and the top's cells
fell by 11,939 um2, its power by 4.36 mW and its setup slack from +0.380 to +0.149 ns against release 1.8.
Which of the top's steps made these changes was not analysed, because release 1.8's databases were no longer
at hand.

Eleven of the project's thirteen checks pass. ``check-clock-mux-timed`` fails as before, now at 3.670 ns at the
worst sink (slow corner), and ``check-antennas`` fails on the top as above, so ``make signoff`` ends with
``signoff: failed: checks``.

.. list-table:: Release 1.8 and release 1.9
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.8
     - Release 1.9
   * - Verdict: partition, top
     - PASS 29, PASS 30
     - PASS 29, PASS 30
   * - Strict antenna reading: partition, top
     - 235, 685 (one net each)
     - no marker; 56 markers on six nets, worst 629.2
   * - Diodes: partition, top
     - not counted
     - 341, 1,850
   * - Setup slack, slow corner: partition, top, flat
     - +0.119, +0.380, +0.119 ns
     - +0.304, +0.149, +0.149 ns
   * - Hold slack, fast corner: partition, top, flat
     - +0.028, +0.035, +0.035 ns
     - +0.067, +0.030, +0.030 ns
   * - Power: partition, top
     - 18.32, 102.97 mW
     - 18.32, 98.61 mW
   * - Cell area: partition, top
     - 231,048, 585,505 um2
     - 232,532, 573,566 um2
   * - Narrowest clk_trk phase, slow corner: mux output, scan mux, worst sink
     - 3.712, 3.741, 3.649 ns
     - 3.712, 3.743, 3.670 ns
   * - Timing models, largest difference from flat timing: partition, top
     - 0.0202, 0.0188 ns
     - 0.0198 ns, 0.0166 ns

``make views-track_quad`` and ``make views-deskew_top`` passed on the final databases, and the chip stand-in
routed 544 of 544 ports with no marker. ``make check-models-deskew_top`` passes::

   largest output min: +0.0166 ns at det_phase[102] (rising_edge to clk_leg) in legacy at slow
   largest insertion max: +0.0080 ns at clk_fmt fall in native at slow
   CHECK models PASS

``make check-models-track_quad`` agrees within 0.020 ns at every port (largest -0.0198 ns at ``cfg_rdata[0]``,
output max, native, fast) and fails on the shift-mode reset arcs that its pending row names::

   CHECK models-track_quad FAIL input setup of rst_fmt_n timed in the model session only in shift at slow; ...

The top's release run (``signoff run signoff/deskew_top.toml -j 5 --release``, its own output folder) ran
beside the checks and caught the eight planted faults of the release configuration::

   PASS  faults       8 of 8 items passed, 2115 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS deskew_top: 32 passed; not applicable: frozen, rebuilt

What was not run
----------------

- A review of the change.
- The partition's release run.
- The mutant draws of seeds 2 and 3.
- The kit's full DRC deck on the top's GDS.
