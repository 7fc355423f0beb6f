Own sign-off checks
===================

The sign-off command judges function, logic, timing per level and layout. The targets of the specification
(*Cross-track deskew and dropout resynchronizer*) that it does not measure are held by seven checks of the project's
own, in ``scripts/`` with their make targets in ``mk/checks.mk``. ``make checks`` runs all seven. Each check prints one line for each measured item and ends with ``CHECK NAME PASS`` or
``CHECK NAME FAIL`` and the reason, and exits non-zero on a failure. A missing input, tool or report section, a crash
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
       seven kit cells that the RTL instantiates, written from their Liberty functions. The testbench drives framed
       detector streams on all 16 tracks, a dropout on track 5, a random ``fmt_ready`` and three ring reads for
       3,200 clk_nat cycles, and samples every output each nanosecond from 100 ns after the resets fall.
     - No X or Z on ``det_locked``, ``det_phase``, ``fmt_valid``, ``ring_out_valid`` and ``scan_out``, nor on
       ``fmt_data``, ``fmt_erasure`` and ``fmt_column`` while ``fmt_valid`` is 1 or on ``ring_out_data`` while
       ``ring_out_valid`` is 1. At least one beat and one ring byte must have been sent.
     - ``FOUR_STATE_ROOT``, the folder of ``design.json`` and the RTL it lists
   * - ``check-clock-mux``
     - ``u_clock_mux`` and ``u_scan_mux_trk`` are cut out of the top's netlist by instance path, with the buffers
       that the flow put on their inputs, and simulated in Icarus with the kit's Verilog of their cells. Fifty
       trials restart clk_leg at a random phase and switch ``select_legacy`` eight times each at random times.
       The narrowest high and low pulse on clk_trk and the time from the select change to the new clock's first
       edge on clk_trk are measured.
     - No pulse under 3.75 ns. Each switch complete within eight clk_leg cycles (80 ns). No edge of the old clock
       after the switch.
     - ``CLOCK_MUX_INPUT``, a netlist or database of ``deskew_top``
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
     - The floorplan check (``scripts/check_floorplan.tcl``) is run on each level's database, and its figures for
       utilization, channels and outline are judged here. The static drop of each rail is read from the ``ir``
       items of both levels' sign-off reports and added.
     - Partition utilization 52% within 3 points, channels between partitions at most 25 um, outline 2.0 times as
       wide as tall within 0.1, and partition plus top drop at most 3.0% on each rail.
     - ``FLOORPLAN_PARTITION_ODB``, ``FLOORPLAN_TOP_ODB``, ``IR_PARTITION_REPORT``, ``IR_TOP_REPORT``
   * - ``check-flat-timing``
     - OpenSTA with both levels' final netlists and each partition copy's SPEF read by ``read_spef -path``, in
       native, legacy and shift mode at the slow corner (maximum RC) and the fast corner (minimum RC).
     - Setup and hold slack not negative in every mode and corner.
     - ``FLAT_TOP``, ``FLAT_PARTITION``, ``FLAT_TOP_PARASITICS``, ``FLAT_PARTITION_PARASITICS``

The partition's utilization band of 3 points and the outline's of 0.1 are those of the floorplan check. The
clock mux and loop latency limits are those of *Interface* (sections *Registers* and *Detector interface*).

Last results
------------

The results below come from the ``make checks`` that ``make signoff`` ran at the end of the third rebuild, in a
clean clone of commit ``7dee2d0``, on the sign-off netlists and parasitics of both levels
(``runs/signoff_rebuild.rst``).

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Target
     - Result
     - Figures
   * - ``check-four-state``
     - PASS
     - No output unknown in 24,348 samples. 1,237 beats and 15 ring bytes were checked.
   * - ``check-clock-mux``
     - FAIL
     - 400 switches on the final top netlist. Narrowest high pulse 0.000 ns at 213.750 ns, narrowest low pulse
       3.411 ns at 1,289.661 ns, slowest switch 57.8 ns (5.78 clk_leg cycles). No edge of the old clock after a
       switch and no unknown level.
   * - ``check-loop-latency``
     - PASS
     - 3 clk_trk cycles on every track of the final partition netlist.
   * - ``check-scan-shift``
     - PASS
     - Partition netlist with 4 chains of 1,737 registers, top netlist with 19 chains of 11,401 registers,
       16 of them shifted. Every scan register on a chain, no bit wrong.
   * - ``check-clock-tree``
     - FAIL
     - clk_trk: insertion 4.020 ns, skew 0.488 ns. clk_fmt: insertion 3.190 ns (``u_quad2``'s SRAM clocks), skew
       0.848 ns from ``u_aligner/group_leader[6]`` at 2.342 ns. Native and legacy, slow corner, every net annotated.
   * - ``check-floorplan-targets``
     - FAIL
     - Routed partition utilization 60.5% (241,734 um2 of cells in 399,584 um2) against 52%. Channels of
       19.68 um, outline 2.00, static drop 0.205% on VDD and 0.183% on VSS across the levels.
   * - ``check-flat-timing``
     - PASS
     - Every net annotated at both corners. Worst setup +0.042 ns (native, slow), worst hold +0.040 ns in the
       functional modes and +0.008 ns in shift mode, both at the fast corner.

The flat timing check before commit f943e4c switched sta's path divider to the SPEF's before reading it, so
19,213 nets of the top and 11,474 of each partition copy had no parasitics. Its figures of the third builds
(hold -0.214 ns at the slow corner) rested on that reading. The check now fails on any net without parasitics.

Bad cases
---------

Each check has a target ``check-NAME-fault`` that runs it on a bad input from ``tests/cases/`` and passes only if
the check failed and named the expected cause. Each was seen to fail as listed.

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
     - The native clock gate made a plain AND gate in the netlist.
     - Pulse of 0.000 ns on clk_trk.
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
     - Sign-off reports with 2.4% drop on VDD in the partition and 0.9% at the top.
     - VDD drops 3.300%.
   * - ``check-flat-timing-fault``
     - 150 delay cells in front of one scan register of the partition.
     - Setup of -54.7 ns in shift mode at the slow corner.

What the checks leave out
-------------------------

- The four-state simulation runs native mode only, from one seed, and looks at the ports alone. Scan mode, the
  switch to clk_leg and a reset of one domain in mid-traffic are not run.
- The clock mux simulation has the zero delays of the kit's models and no SDF, so it judges the logic of the
  switch and not the pulse widths that wire and cell delays would give.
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

Once both levels are routed and signed off, every check is to be run again by ``make checks``, with no change of
its inputs.
