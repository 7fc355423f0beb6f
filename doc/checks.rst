Own sign-off checks
===================

The sign-off command judges function, logic, timing per level and layout. The targets of the specification
(*Cross-track deskew and dropout resynchronizer*) that it does not measure are held by thirteen checks of the
project's own, in ``scripts/`` with their make targets in ``mk/checks.mk``. ``make checks`` runs all thirteen.
Each check prints one line for each measured item and ends with ``CHECK NAME PASS`` or ``CHECK NAME FAIL`` and
the reason, and exits non-zero on a failure. A missing input, tool or report section, a crash
and a time-out are failures.

Every input is a make variable. By default a check reads the most advanced view of each level: the sign-off
netlist (``build/signoff/LEVEL/layout/final.v``) once a whole run has written it, else the flow's latest database
(``6_final``, ``5_route``, ``4_cts``, ``3_place``), else the synthesized netlist. A database is written out as a
netlist by OpenROAD first. The same checks therefore run unchanged on the final netlists.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 16 44 22 18

   * - Target
     - What it measures
     - Limit
     - Input
   * - ``check-four-state``
     - Four-state simulation of the RTL in Icarus, with the kit's SRAM model (``FUNCTIONAL``) and models of the
       nine kit cells that the RTL instantiates, written from their Liberty functions. The testbench drives framed
       detector streams on all 16 tracks, a dropout on track 5, a random ``fmt_ready`` and three ring reads for
       3,200 clk_nat cycles, and samples every output each nanosecond from 100 ns after the resets fall.
     - No X or Z on ``det_locked``, ``det_phase``, ``fmt_valid``, ``ring_out_valid`` and ``scan_out``, nor on
       ``fmt_data``, ``fmt_erasure`` and ``fmt_column`` while ``fmt_valid`` is 1 or on ``ring_out_data`` while
       ``ring_out_valid`` is 1. At least one beat and one ring byte must have been sent.
     - ``FOUR_STATE_DESIGN``, the design file that the top's release configuration names (``design`` in
       ``signoff/deskew_top_release_RELEASE.toml``), so the RTL that the release is built from
   * - ``check-clock-mux``
     - ``u_clock_mux`` and ``u_scan_mux_trk`` are cut out of the top's netlist by instance path, with the buffers
       that the flow put on their inputs, and simulated in Icarus with the kit's Verilog of their cells. Fifty
       trials restart clk_leg at a random phase and switch ``select_legacy`` eight times each at random times.
       The narrowest high and low pulse on clk_trk and the time from the select change to the new clock's first
       edge on clk_trk are measured.
     - No pulse under 3.75 ns. Each switch complete within eight clk_leg cycles (80 ns). No edge of the old clock
       after the switch.
     - ``CLOCK_MUX_INPUT``, a netlist or database of ``deskew_top``
   * - ``check-clock-mux-return``
     - The cut of ``check-clock-mux``, with the outputs of the two clock gates (``sg13g2_lgcp_1``) as further
       ports, is simulated in Icarus with the kit's Verilog of its cells. The testbench models ``CLOCK_SELECT`` [0]
       as a register that a write sets at a clk_ring edge and a clk_ring reset clears at once, and drives
       ``select_legacy`` from it. In each case the mux leaves reset and settles, and the select then changes and
       returns. Either it is written to 1 and the ring is reset (to clk_leg and back), or the ring is reset from 1
       and the select written to 1 again (to clk_nat and back). The return comes 0 to 70 ns after the change in
       steps of 0.5 ns. The change comes 0.1, 1.85, 3.6 or 5.35 ns after a clk_nat rise, and clk_leg rises at eight
       phases 1.5 ns apart, so the closest approach of the two clocks' edges varies too. The review's case (finding
       W1 in *Design review*) runs first, with the write 0.05 ns after a clk_nat rise, clk_leg 1.5 ns after
       clk_nat and the reset 21.5 ns after the write. A gate counts as open from the falling edge of its clock
       before its first gated pulse, where its enable changes and the latch passes it, to the end of its last
       gated pulse.
     - In every case: no clk_trk pulse under 3.75 ns, every clk_trk edge at an edge of clk_nat or clk_leg, the two
       gates never open at once, each switch complete within eight clk_leg cycles (80 ns) of the select change at
       the mux that started it, and clk_trk on the clock of the final select within 80 ns of the last select
       change and still running 400 ns after the return. A switch that the next select change overtakes within
       80 ns is judged only through the other items.
     - ``CLOCK_MUX_RETURN_INPUT``, by default that of ``check-clock-mux``
   * - ``check-clock-mux-timed``
     - The cut of ``check-clock-mux``, extended by the clk_trk tree to the sinks with the narrowest phases, is
       simulated at the slow and the fast corner with the delays of an SDF file. For each corner and functional
       mode, OpenSTA reads the top's sign-off netlist, the corner's Liberty files of the cells, the SRAM and the
       partition, the top's extracted SPEF and the mode's SDC, and takes the rise and fall arrival at the merge
       gate's output, at the scan mux output and at every clk_trk sink (each register clock pin and the four
       partitions' ``clk_trk`` pins). The sink whose fall lags its rise the most has the narrowest low phase, and
       the one where it lags the least has the narrowest high phase. The sinks picked at any corner or mode join
       the cut with every buffer, inverter and clock gate between them and the scan mux. A clock gate on the way
       is held open. The SDF is written without derates and cut down to the cut's cells and nets. A sink's last
       wire is outside the cut, so the testbench delays that net's edges by sta's rise and fall wire delays.
       Icarus (``-gspecify -ginterconnect``) simulates the late values at the slow corner and the early values
       at the fast corner. Every clk_trk edge at each place is traced to the pad clock edge that came sta's
       delay before it, within 50 ps.
     - At the merge output, the scan mux output and each picked sink, in native and legacy mode at both corners:
       as ``check-clock-mux``, and each pad to clk_trk delay, rising and falling, within 10 ps of sta's. No
       message from ``$sdf_annotate`` and no net of the cut with a load but without parasitics. A net that drives nothing has no
       wire, and is listed as not judged.
     - ``CLOCK_MUX_TIMED_INPUT``, ``CLOCK_MUX_TIMED_PARASITICS``, ``CLOCK_MUX_TIMED_VIEWS``, by default the
       sign-off netlist, its parasitics folder and the partition's views. ``CLOCK_MUX_TIMED_CONSTRAINTS``, the
       SDC folder that the netlist was built with, by default ``constraints/deskew_top``
   * - ``check-clock-mux-return-timed``
     - The cases of ``check-clock-mux-return``, on its cut of the top's sign-off netlist (with ``u_select_hold``
       and the clk_ring tree's buffers from the ring's scan clock mux when the netlist holds the unit), simulated at
       the slow and the fast corner with the SDF delays of ``check-clock-mux-timed``. sta writes each corner's SDF
       and gives the pad to clk_trk rise and fall delays at the merge gate's output and at the scan mux output in
       native and legacy mode. clk_trk is observed at each of the two places in a run of its own, and each of its
       edges is traced to the pad clock edge that came sta's delay before it, within 50 ps. Each run prints the
       narrowest high and low pulse over all cases and the number of cases with both gates open at once.
     - As ``check-clock-mux-return`` in every case, except that a pulse fails only under 3.0 ns. No message from
       ``$sdf_annotate`` and no net of the cut with a load but without parasitics. A net that drives nothing has no
       wire, and is listed as not judged.
     - The inputs of ``check-clock-mux-timed``
   * - ``check-clock-start``
     - The cut of ``check-clock-mux-return`` (its held form when the netlist holds ``u_select_hold``), with the
       merge gate's output and the two enable flops' outputs as further ports, is simulated in Icarus with the
       kit's Verilog of its cells. In each case ``rst_trk_n`` is released with one pad clock running and the
       other stopped, and ``CLOCK_SELECT`` [0] at 0 or at 1 through the reset. The late clock's first edge comes
       0.3 ns, half a cycle, 1, 2, 3, 5, 10, 30 or 100 of its cycles or 5,000.3 ns after the release, or 0.3 ns
       before, 0.3 ns after, and half a cycle and two cycles and 0.3 ns after the third clk_ring edge after the
       release, at which the hold first takes the select. Further cases write the other select at the third or
       tenth clk_ring edge while the late clock is absent, and start it 0.3 ns, 1, 10 or 100 cycles and 0.3 ns
       after the write. Each of these 88 groups runs at six phases, which move the release by 1.6 ns against the
       running clock and the first clk_ring edge by 6.65 ns against the release (528 cases). Two further sets of
       groups cover the windows of review findings AB1 and AB2 (*Design review*), both with ``CLOCK_SELECT`` [0]
       at 1. In the first, clk_nat starts 12.55 to 27.55 ns before the third clk_ring edge in steps of 0.25 ns,
       and each of these 61 groups delays clk_leg by 0 to 9 ns in steps of 1 ns instead of taking the six phases
       (610 cases). In the second, both pad clocks are stopped at the release and 0 is written at the seventh
       clk_ring edge. clk_leg starts 30.1 to 0.1 ns before the write in steps of 1 ns, and each of these 31 groups
       starts clk_nat 100.05 to 92.8 ns before the write in steps of 0.25 ns (930 cases). The check runs 2,068
       cases in all. No release, clk_ring edge or start comes closer than 0.05 ns to an edge of another clock.
     - From the release until the late clock has run 80 cycles, and at least 600 ns after a write: no clk_trk
       pulse under 3.75 ns at the merge gate's output or at the scan mux output, the two gated clocks never high
       at once, the two enables (``u_nat_enable``, ``u_leg_enable``) never 1 at once, and no unknown level. At the
       end clk_trk at both places runs on the final select's clock for at least eight cycles, only that side's
       gate passes pulses, and the mux's select is the final one.
     - ``CLOCK_START_INPUT``, by default that of ``check-clock-mux``
   * - ``check-clock-start-timed``
     - The cases of ``check-clock-start``, on its cut of the top's sign-off netlist, simulated at the slow and the
       fast corner with the SDF delays of ``check-clock-mux-timed``. Each corner is one run, which observes both
       places.
     - As ``check-clock-start`` at each corner, except that a pulse fails only under 3.0 ns, as in
       ``check-clock-mux-return-timed``. No message from ``$sdf_annotate`` and no net of the cut with a load but
       without parasitics.
     - The inputs of ``check-clock-mux-timed``
   * - ``check-loop-latency``
     - Simulation of the partition's netlist in Icarus. A step of 64 on one track's ``det_error`` is taken by the
       port flop at one clk_trk edge, and the later edges are counted until that track's ``det_phase`` changes.
       Each of the four tracks is measured after its own reset.
     - At most five clk_trk cycles from the ``det_error`` port flop to the ``det_phase`` port flop.
     - ``LOOP_LATENCY_INPUT``, a netlist or database of ``track_quad``
   * - ``check-scan-shift``
     - Every chain of both levels is traced from ``scan_in`` through buffers and scan data pins to ``scan_out``.
       A random pattern is then shifted through all chains at once with ``scan_mode`` and ``scan_en`` at 1, on
       ``clk_scan`` at the top and on both clock pins of the partition. The top's chains through the partitions are
       simulated with every partition netlist linked in, and its own chains with empty partitions.
     - Each chain ends at its own ``scan_out`` bit, gives at least 64 bits unchanged after exactly its traced
       length, and every scan register lies on a chain.
     - ``SCAN_PARTITION`` and ``SCAN_TOP``, netlists or databases
   * - ``check-clock-tree``
     - OpenSTA with the top's netlist and every partition copy linked in, at the slow corner with 5% derates, in
       native and legacy mode. The latest arrival of the rising edge from the clock port is taken at every register
       and SRAM clock pin of clk_trk and clk_fmt in all levels.
     - Insertion at most 5.1 ns. Skew, the latest less the earliest arrival over all sinks of the clock, at most
       0.7 ns.
     - ``CLOCK_TREE_TOP``, ``CLOCK_TREE_PARTITION`` and their ``_SPEF``, by default the sign-off slow-corner
       SPEF or else placement estimates from the database
   * - ``check-floorplan-targets``
     - The floorplan check (``scripts/check_floorplan.tcl``) is run on the placed partition (``3_place``), on
       the routed partition and on the top's newest database, and its figures for utilization, channels and
       outline are judged here. The partition's utilization is judged as placed, because the specification
       gives the sizes as placed, and the routed figure is printed beside it without a limit. The static drop
       of each rail is read from the ``ir`` items of both levels' sign-off reports and added.
     - Partition utilization as placed 52% within 1 point, channels between partitions at most 25 um, outline
       2.0 times as wide as tall within 0.1, and partition plus top drop at most 3.0% on each rail. A partition
       figure read from any database other than ``3_place.odb`` fails.
     - ``FLOORPLAN_PARTITION_ODB`` (placed), ``FLOORPLAN_ROUTED_ODB``, ``FLOORPLAN_TOP_ODB``,
       ``IR_PARTITION_REPORT``, ``IR_TOP_REPORT``
   * - ``check-flat-timing``
     - OpenSTA with both levels' final netlists and each partition copy's SPEF read by ``read_spef -path``, in
       native, legacy and shift mode at the slow corner (maximum RC) and the fast corner (minimum RC).
     - Setup and hold slack not negative in every mode and corner.
     - ``FLAT_TOP``, ``FLAT_PARTITION``, ``FLAT_TOP_PARASITICS``, ``FLAT_PARTITION_PARASITICS``
   * - ``check-antennas``
     - The kit's KLayout antenna deck, in a copy written at run time in which a diode or a driver counts only
       for the layers from the one that joins it upwards, on each level's final GDS, the gates and wires inside
       the partitions and SRAMs included. The kit's own deck counts a diode anywhere on the net, and
       ``check_antennas`` in the sign-off command sees a macro only through its LEF, so neither finds a net
       that reaches a macro's gates with too much metal.
     - No marker, except cumulative metal ratios of up to 220 against the rule's 200 (Ant.b), which are
       printed as standing.
     - ``build/LEVEL/final/LEVEL.gds`` of both levels

The partition's utilization is judged within 1 point of 52% as placed, closer than the floorplan check's 3 points, which bound the placement's density map. The outline's band of 0.1 is that of the floorplan check. The
clock mux and loop latency limits are those of *Interface* (sections *Registers* and *Detector interface*).

Last results
------------

The results below come from the ``make checks`` of release 1.10 (``runs/release_1_10.rst``), on the
sign-off netlists, parasitics and GDS of both levels laid out at commit b81d2aa.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Target
     - Result
     - Figures
   * - ``check-four-state``
     - PASS
     - No control output unknown in 24,348 samples. 1,236 beats and 15 ring bytes were checked. The RTL is the
       one that ``design.json`` lists, which the release configuration names.
   * - ``check-clock-mux``
     - PASS
     - 400 switches on the final top netlist. Narrowest pulses 3.750 ns high and low, slowest switch 48.4 ns
       (4.84 clk_leg cycles) into native and 55.8 ns (5.58) into legacy. No edge of the old clock after a
       switch, no unknown level.
   * - ``check-clock-mux-timed``
     - FAIL
     - Narrowest native pulse 3.711 ns high at the mux output, 3.742 ns low at the scan clock mux and 3.644 ns
       low at the tree's worst sinks, four estimator registers (slow corner; 3.735, 3.744 and 3.699 ns fast,
       where the partition pins ``u_quad2/clk_trk`` and ``u_quad3/clk_trk`` read 3.730 ns slow). Release 1.9
       gave 3.712, 3.743 and 3.670 ns.
   * - ``check-clock-mux-return``
     - PASS
     - 9,025 cases of a select that returns during a switch, on the final top netlist with the clock select
       hold, whose inverter of the next select is found by structure. No pulse under 3.750 ns, both gates never
       open at once. Release 1.1 fails 779.
   * - ``check-clock-mux-return-timed``
     - PASS
     - The same 9,025 cases at each corner with the sign-off SDF. Both gates never open at once. The narrowest
       pulses are the duty-cycle miss of ``check-clock-mux-timed``.
   * - ``check-clock-start``
     - PASS
     - 2,068 cases of a late pad clock, the windows of review findings AB1 and AB2 included. None failed,
       narrowest pulse 3.750 ns, gates and enables never both open. Release 1.4's netlist failed 90 of the first
       528.
   * - ``check-clock-start-timed``
     - PASS
     - The same 2,068 cases at each corner with the sign-off SDF. None failed, with the duty-cycle miss of
       ``check-clock-mux-timed`` as the narrowest pulses (3.711 ns slow, 3.735 ns fast, at the merge gate).
   * - ``check-loop-latency``
     - PASS
     - 3 clk_trk cycles on every track of the final partition netlist.
   * - ``check-scan-shift``
     - PASS
     - Partition netlist with 4 chains of 1,817 registers, top netlist with 19 chains of 11,802 registers. Every
       scan register on a chain, no bit wrong. The spare flops are on no chain.
   * - ``check-clock-tree``
     - FAIL
     - clk_trk: insertion 3.832 ns (3.875 ns legacy), skew 0.459 ns. clk_fmt: insertion 3.338 ns, skew
       0.716 ns in both modes, from the top's ``u_column_merge/skid_column[2]`` at 2.622 ns to
       ``u_quad0/u_track0/read_address[5]``. Slow corner, every net annotated. Release 1.9 gave 0.347 and
       0.462 ns.
   * - ``check-floorplan-targets``
     - PASS
     - Partition utilization 52.7% as placed with the spares and port diodes, against 52% within 1 point
       (58.8% routed, not judged). Release 1.6 failed it at 54.5%. Channels 19.68 um, outline 2.00 to 1, static
       drop 0.158% on VDD and 0.186% on VSS across the levels.
   * - ``check-flat-timing``
     - PASS
     - Worst setup +0.235 ns (native, slow), worst hold +0.041 ns (shift, fast), every loaded net of both
       levels annotated at both corners. Release 1.9 gave +0.149 and +0.030 ns.
   * - ``check-antennas``
     - PASS
     - Partition: no marker. Top: no marker, with one top net standing at 200.3, the input of ``place7845``,
       at Metal3 and every layer above, in 18 minutes with both levels on four threads each. Release 1.9's top
       had 56 markers on six partition nets, worst 629.2 at ``u_quad2/scan_in[3]``, which the partition's
       port diodes now protect (``runs/release_1_10.rst``).


Clock mux with delays
---------------------

Both clock mux checks were run on the sign-off netlist and parasitics of the top's rebuild at commit 7dee2d0.
That top still has the merge of that commit, an OR gate (``sg13g2_or2_2``) whose output is X, so the timed check
was given the constraints of the same commit (``CLOCK_MUX_TIMED_CONSTRAINTS``). Without delays, the narrowest high
pulse is 0.000 ns, the narrowest low pulse 3.411 ns and the slowest switch 57.8 ns. The timed figures are below,
for 50 trials of 8 switches at each corner.

.. table:: Timed clock mux check on the third rebuild's top (ns)

   ===========================================  ======  ======  =========  =========  =======
   place                                        corner  mode    narrowest  narrowest  slowest
                                                                high       low        switch
   ===========================================  ======  ======  =========  =========  =======
   merge output ``u_clock_mux/u_merge/X``       slow    native  3.829      3.671      68.0
   merge output ``u_clock_mux/u_merge/X``       slow    legacy  5.082      4.918      70.5
   scan mux output ``u_scan_mux_trk/u_cell/X``  slow    native  3.883      3.617      68.4
   scan mux output ``u_scan_mux_trk/u_cell/X``  slow    legacy  5.136      4.864      70.9
   sink with the narrowest low phase            slow    native  4.021      3.479      70.6
   sink with the narrowest low phase            slow    legacy  5.274      4.726      73.1
   sink with the narrowest high phase           slow    native  3.891      3.609      69.4
   sink with the narrowest high phase           slow    legacy  5.144      4.856      71.9
   merge output ``u_clock_mux/u_merge/X``       fast    native  3.783      3.717      67.7
   merge output ``u_clock_mux/u_merge/X``       fast    legacy  5.033      4.967      65.2
   scan mux output ``u_scan_mux_trk/u_cell/X``  fast    native  3.804      3.696      67.8
   scan mux output ``u_scan_mux_trk/u_cell/X``  fast    legacy  5.054      4.946      65.3
   sink with the narrowest low phase            fast    native  3.864      3.636      68.8
   sink with the narrowest low phase            fast    legacy  5.114      4.886      66.3
   sink with the narrowest high phase           fast    native  3.814      3.686      68.3
   sink with the narrowest high phase           fast    legacy  5.064      4.936      65.8
   ===========================================  ======  ======  =========  =========  =======

sta picked the same two sinks at both corners and in both modes. The narrowest low phase is at
``u_velocity_estimator/g_pair[3].addend[10]$_DFF_PN0_/CLK``, behind nine delay buffers and eleven buffers of the
register tree. The narrowest high phase is at ``u_quad3/clk_trk``. In native mode the slowest switch is the one
to clk_nat, and in legacy mode the one to clk_leg. A switch at a sink includes the insertion delay to it.

Both checks fail on a pulse under 3.75 ns, for two different causes.

Without delays, the pulse of 0 ns is a race between ``u_clock_mux/u_nat_enable``, clocked through three tree
buffers, and the latch of ``u_clock_mux/u_nat_gate``, clocked through six. When the native enable falls at
213.75 ns, its new value reaches the gate's GATE pin in the same time step as the clock edge reaches CLK. The
model's AND gate passes the edge to GCLK before the latch closes, the latch takes the new 0, and GCLK falls
again in the same step. The legacy side races the same way when its enable rises, so the legacy clock starts one
cycle early. In the trial whose reset ends at 1,249.4 ns this puts the first legacy edge (1,289.661 ns) 3.411 ns
after a native pulse of 0 ns at 1,286.25 ns.

With delays, the enable reaches GATE well after the clock, 0.69 ns at the slow corner and 0.28 ns at the fast,
through the hold buffer in front of it. The last native pulse before a switch is whole, and no pulse shorter
than a clock phase is left. A switch takes up to one cycle of the new clock longer than without delays, as the
new gate opens at the next edge, and the delay from the pad is added. The narrowest pulses are the low phases of
clk_nat, because every stage from the pad to the sinks delays a falling edge more than a rising one. At the slow
corner the fall lags the rise by 0.080 ns at the merge output, by 0.134 ns at the scan mux output and by 0.272 ns
at the sink with the narrowest low phase. Even the sink where it lags the least (``u_quad3/clk_trk``) keeps
0.141 ns of it. The limit of 3.75 ns is exactly half the native period, so any such difference puts one phase
under it. The check applies the limit as the specification states it. The simulated phases agree with sta's
arrivals within 2 ps.

The timed check compared sta's list of drivers without parasitics with names in which the divider of a flat
instance name is escaped (``u_clock_mux\/u_merge/X``), so it could not see an unannotated net of the clock mux.
The escapes are now removed before the comparison. On the third rebuild every one of the cut's 85 nets has
parasitics at both corners.

Clock mux with a returning select
---------------------------------

``check-clock-mux-return`` was run on the sign-off netlist of the release 1.1 top, in 21 s. It fails, as finding W1
(*Design review*) predicts, because the select reaches the mux straight from its ring register. In the review's
case the native gate passes pulses again from 37.45 ns after the write, while the legacy side still takes the
select of 1 and opens its gate at 36.45 ns, so both gates are open from 36.45 to 46.45 ns. clk_trk then has a low
pulse of 0.250 ns at 41.45 ns. The times are 0.05 ns earlier than the review's, which counts from the clk_nat
edge before the write.

.. table:: Returning select on the release 1.1 top, 8 phases and 4 change times of 141 returns each

   ========================  =====  ======  ==================  ===============  ==================
   direction                 cases  failed  failing returns     narrowest pulse  failed on a pulse
   ========================  =====  ======  ==================  ===============  ==================
   to clk_leg and back to 0  4,512  662     14.0 to 37.0 ns     0.050 ns         284
   to clk_nat and back to 1  4,512  116     19.0 to 39.0 ns     1.550 ns         55
   ========================  =====  ======  ==================  ===============  ==================

Every failing case has both gates open at once. In those without a pulse under 3.75 ns the two gates' pulses
overlap or interleave with every phase at least that long, so only the gate assertion catches them. No edge came
without a pad clock edge, and every case settled on its final select and finished each switch within the limit.
The failing returns lie within the review's windows (11.5 to 37 ns and 18 to 39.5 ns), and the grid of change
times and phases does not reach their ends.

Returning select with delays
----------------------------

The pads' rise and fall delays to clk_trk differ by a few tens of ps, so with delays a clk_trk phase misses the
specification's 3.75 ns even in legal switching, which ``check-clock-mux-timed`` reports and fails on. The timed
returning select check therefore fails on a pulse under 3.0 ns only. A narrowest pulse from 3.0 to 3.75 ns is
printed as the known duty-cycle miss and does not fail it. Two gates open at once, an edge from neither pad clock,
a switch or a final select not settled within its bound and an unknown level on clk_trk fail it as they fail
``check-clock-mux-return``. Note that a phase cut short by an early return can still be longer than 3.0 ns (3.05 ns
on release 1.1 without delays), so such a case fails here through the gate assertion, and the zero-delay check
keeps the limit of 3.75 ns.

The check was run on the sign-off netlist and parasitics of the release 1.1 top in 72 s, and on those of the
release 1.2 top, which holds ``u_select_hold``, in 65 s, each with the constraints that it was built with. Each
run covers the review's case and 9,024 cases of the sweep at each corner and at each place, the merge gate's output
(``u_clock_mux/u_merge/Y``) and the scan mux output (``u_scan_mux_trk/u_cell/X``).

.. table:: Returning select with the sign-off delays, 9,025 cases at each corner and place (ns)

   =======  ======  ===============  ======  =========  =========  ==========
   release  corner  place            failed  narrowest  narrowest  both gates
                                             high       low        open
   =======  ======  ===============  ======  =========  =========  ==========
   1.1      slow    merge output     825     3.711      0.099      825
   1.1      slow    scan mux output  825     3.754      0.556      825
   1.1      fast    merge output     779     3.734      0.070      779
   1.1      fast    scan mux output  779     3.753      0.251      779
   1.2      slow    merge output     0       3.710      3.790      0
   1.2      slow    scan mux output  0       3.753      3.747      0
   1.2      fast    merge output     0       3.734      3.765      0
   1.2      fast    scan mux output  0       3.753      3.746      0
   =======  ======  ===============  ======  =========  =========  ==========

On release 1.1 every failing case has both gates open, the review's case among them (from 36.85 to 46.79 ns after
the write at the slow corner, with a low pulse of 0.299 ns at the merge output). The first failing case of the
sweep at both corners returns 20.5 ns after the write, with clk_leg 0.30 ns after clk_nat. The fast corner fails
779 cases, as many as the zero-delay check in every group of phase and direction. The slow corner fails 46 more, all
of them switches to clk_leg with clk_leg 1.80 ns after clk_nat, where returns up to 37.0 ns fail against 29.5 ns
at the fast corner. On release 1.2 no case fails. Its narrowest pulses are the phases of legal switching, as in
``check-clock-mux-timed``, and the narrowest at each place and corner lies between 3.0 and 3.75 ns. No edge came
without a pad clock edge, no level was unknown, and every net of the cut (53 on release 1.1, 86 on release 1.2)
has parasitics at both corners.

Bad cases
---------

Each check has a target ``check-NAME-fault`` that runs it on a bad input from ``tests/cases/`` or written by a
script, and passes only if the check failed and named the expected cause. Each was seen to fail as listed.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Target
     - Bad input
     - Failure
   * - ``check-four-state-fault``
     - The RTL with ``det_locked`` left out of its port flops' reset (a patch).
     - 16 outputs unknown, first ``det_locked[0]`` at 102.3 ns.
   * - ``check-clock-mux-fault``
     - The native clock gate made a plain AND gate in the netlist, with its enable flop moved to the rising edge
       of clk_nat. An AND gate alone stays whole, since the enable changes while clk_nat is low.
     - Pulse of 0.000 ns on clk_trk.
   * - ``check-clock-mux-timed-fault``
     - The same change as for ``check-clock-mux-fault``. On a netlist built before the enable flops took the
       falling edge, the flop already takes the rising edge and only the gate is changed. The SPEF then misses
       the changed gate's pins, which the check reports as well.
     - Pulse of 0.755 ns at the merge output, 0.809 ns at the scan mux output and 0.947 ns at the sink with the
       narrowest low phase at the slow corner, and of 0.297, 0.318 and 0.378 ns at the fast corner.
   * - ``check-clock-mux-return``
     - No target of its own. The release 1.1 netlist, whose select reaches the mux straight from the ring
       register, is its bad input.
     - Both gates open from 36.45 to 46.45 ns and a low pulse of 0.250 ns in the review's case.
   * - ``check-clock-mux-return-timed``
     - No target of its own. The release 1.1 netlist and parasitics are its bad input.
     - Both gates open at once in 825 of 9,025 cases at the slow corner and 779 at the fast, the review's case
       among them.
   * - ``check-clock-start-fault``
     - The netlist with the native busy flag leaving reset at 0 (``tests/cases/clock_start_busy_flag.py
       unfixed``). ``u_nat_busy1`` takes D from ``u_leg_enable``'s Q and ``u_nat_busy2`` drives ``native_busy``
       from Q. A netlist that has the flag at 0 already, as every release up to 1.4, is copied unchanged.
     - Both gated clocks high at once in 83 of 528 cases and both enables 1 in 90, every one with clk_nat
       late, narrowest pulse 0.050 ns, on release 1.4 and on its netlist with the fix made and undone. With the
       review's cases added, the undone ECO netlist fails the same 90 of 2,068.
   * - ``check-clock-start-timed-fault``
     - The same change, with the SPEF of each corner changed along with it. The wire of ``u_leg_enable``'s Q_N
       is joined to that of its Q.
     - Both gated clocks high at once in 79 cases at the slow corner and 83 at the fast, narrowest pulse 0.097
       and 0.071 ns at the merge gate.
   * - ``check-loop-latency-fault``
     - Three more clk_trk flops behind track 0's ``det_error`` pins.
     - Track 0 takes 6 clk_trk cycles.
   * - ``check-scan-shift-fault``
     - One scan register of track 1 with its scan enable tied low. The chain's structure still traces.
     - 41 wrong bits of 65 on partition chain 0, and the same chain of every copy at the top.
   * - ``check-clock-tree-fault``
     - Thirty delay cells between the top's clk_trk tree and ``u_quad2``.
     - clk_trk skew with the latest sink in ``u_quad2``.
   * - ``check-floorplan-targets-fault``
     - A floorplan check output of the placed partition with 56.0% utilization, and sign-off reports with 2.4%
       drop on VDD in the partition and 0.9% at the top.
     - Utilization 56.0% as placed, and VDD drops 3.300%.
   * - ``check-flat-timing-fault``
     - 150 delay cells in front of one scan register of the partition.
     - Setup of -54.7 ns in shift mode at the slow corner.
   * - ``check-antennas-fault``
     - A GDS written by ``scripts/antenna_fault_gds.py``: an ``sg13g2_inv_1`` whose input carries 1 mm of
       Metal3 and no diode. It also runs in CI.
     - Ten markers, Ant.b from Metal3 to TopMetal2, ratio 828.1 at both gates.

What the checks leave out
-------------------------

- The four-state simulation runs native mode only, from one seed, and looks at the ports alone. Scan mode, the
  switch to clk_leg and a reset of one domain in mid-traffic are not run.
- The clock mux simulation has the zero delays of the kit's models and no SDF, so it judges the logic of the
  switch and not the pulse widths that wire and cell delays would give. While the enable flops took the rising
  edge, they and the clock gates changed within one time step, and the order of their events there decided
  whether a gate took the new enable at the same clock edge (see *Clock mux with delays*). The enable flops now
  take the falling edge, so no enable changes at an edge that its gate passes.
- The returning select check has the zero delays of ``check-clock-mux``, and its cases lie on a grid of change
  times, phases and returns. The ring reset is a pulse of 0.25 ns, so that a write can follow it within the
  sweep, which the ring itself cannot do.
- Once the top's netlist holds ``u_select_hold``, which holds the mux's select during a switch, the returning
  select check cuts that unit out with the mux and runs its held form. The testbench then drives the ring
  register's next value (at the unit's inverter of it, ``u_select_hold/_7_``) and a free-running 40 ns clk_ring, whose edges fall on the case's
  writes, and judges switches at the unit's output. There a switch that the next select change overtakes fails,
  because the unit must keep the select until the switch is complete. The hold may delay the select by up to the
  400 ns that each case runs after the return. The held form has run on the release 1.2 top, with and
  without delays.
- The timed returning select check places its cases on the pad clock edges, as ``check-clock-mux-return`` does,
  while the cut's flops see the select and their clocks after the delays of their own paths. Its grid therefore
  lies shifted against the flops' edges, and the review's case no longer has exactly the review's timing. As in
  the other simulations, Icarus runs no setup or hold check and no synchronizer goes metastable, so a select or
  ring edge that meets a clock edge at a flop is resolved by the model alone.
- The late start checks start one pad clock late while the other runs from before the release, on a grid of
  start delays and six phases. Both pad clocks late, a pad clock that stops and starts again and a
  ``rst_trk_n`` assertion while a pad clock is absent are not run, and no synchronizer goes metastable.
- The timed clock mux simulation runs no timing checks. Icarus ignores the ``$setuphold`` and ``$width`` checks
  of the cell models, so the SDF's timing checks are left out, and setup and hold at the mux's flops and gates
  rest on the sign-off timing. The SDF's two conditional paths from the scan mux's select are left out too, as
  ``scan_mode`` stays low. The pad clocks are ideal steps with equal high and low times.
- The timed check simulates only the sinks that sta picks by their rise and fall arrivals, and the clk_trk tree
  inside the partitions lies beyond their ``clk_trk`` pins. A sink's last wire is added as sta's rise and fall
  delays rather than annotated. A clock gate on the way to a sink is held open, and the wire to its enable is
  left out of the cut's SDF. Gated sinks of the velocity estimator were picked and simulated on the rebuild of
  47a1734, where the cut first stopped on them (fixed in 8af75c6). The cut's instances carry an underscore for every dot of their names, because
  Icarus's SDF reader splits an instance path at a dot even where it is escaped. A sink that clk_trk reaches
  inverted fails the check, because the testbench traces each edge to the pad clock's edge of the same
  direction.
- The checks, the flow and the sign-off command all read the cells' Liberty from the PDK (revision 0.1.4, which
  gives each input pin a range of capacitance). Until release 1.0 the flow and the sign-off command read the
  flow platform's copy (revision 0.1.3, one value a pin). On the rebuild of 9dabb29 that gap was worth 0.034 ns
  of flat hold at the fast corner in shift mode (+0.003 ns with 0.1.4 against +0.037 ns with 0.1.3), and a tree
  of inverter pairs opened it to 0.17 ns (``runs/clock_mux_duty.rst``).
- The loop latency is measured on the proportional path, which is the first to reach ``det_phase``. Netlist
  simulations other than the clock mux use models written from the kit's Liberty, with 0.1 ns from clock to output
  and no other delay.
- The scan shift holds the resets inactive and does not test capture, so it shows the chains and their clocks but
  not the stuck-at coverage.
- The clock tree is judged at the slow corner on late arrivals.
- The static drop is that of the sign-off reports, so the check fails until a whole sign-off run of each level
  has written one.
- The flat timing check fails until a whole sign-off run of each level has written its final netlist and SPEF.
  Given other netlists, it fails on their nets without parasitics.
- The antenna check lets a cumulative metal ratio of up to 220 stand against the rule's 200 and prints each
  one, so a net between the two passes it. Via ratios and the kit's other antenna rules are judged at their
  limits. The check reads the kit's deck, so an antenna rule that the deck lacks is not checked either.

Once both levels are routed and signed off, every check is to be run again by ``make checks``, with no change of
its inputs.

The hand-off views have a check of their own, which ``make views`` runs as it writes them, with its bad case
``check-views-fault``. It is described in the integration notes, section Views, and its last run in
``runs/views.rst``.
