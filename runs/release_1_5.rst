Release 1.5: spare cells and a metal-only ECO for late pad clocks
=================================================================

Release 1.4 required both pad clocks to run when ``rst_trk_n`` is released, because a native side that leaves
reset after the legacy gate has opened raises its enable for two clk_nat pulses beside it. The netlist checks of
``clock_start.rst`` show that failure on release 1.4 in 90 of 528 cases. Release 1.5 lays both levels out again
from the RTL of release 1.4 with spare cells (the base), and then fixes the start order as a metal-only change of
the routed top (``doc/spares.rst``). It took two rounds.

The candidate
-------------

The first base (design files of commit 7028798) and its ECO changed the clock mux alone: the native busy
synchronizer left reset at 1. Both levels, the base and the ECO passed the sign-off command, but the review of
the plans, which ran beside the build, found a clk_nat start just before the hold's first switch that still
gave clk_trk a low phase of 1.25 ns (review finding AB1), a return to clk_nat with both clocks late that opened
both gates (AB2), and a spare grid whose top groups all stood in the north strip (AB4). The late start check,
extended to those windows, failed 359 of 2,068 cases on the candidate's ECO netlist. The candidate was not
released. Its sign-off figures are in the table below and in earlier versions of this record.

The change
----------

- Base. The spare grid cuts each core into equal squares of at most the pitch and puts each square's group at the
  free place nearest its centre (``doc/spares.rst``). The top now has 78 grid groups, in the north strip, the east
  region and the rows of port buffers, and the partition, whose pitch of 215 um comes from its utilization budget,
  has 13.
- Clock mux, as in the candidate. The native busy synchronizer leaves reset at 1.
- Select hold. Its legacy busy synchronizer leaves reset at 0, so its first switch waits until the legacy side has
  seen the native gate open (AB1 and AB2), and its reset synchronizer is no longer bypassed in shift mode, so a
  clk_trk reset in shift mode restarts it with the mux (review finding AC3).

The hold is synthesized logic, so ``eco_metal.py`` compares it by function (``doc/spares.rst``). The release run's
ECO stage wrote::

   eco_metal: u_select_hold/u_sync_legacy_busy/data_out changes its reset value and is stored the other way
   eco_metal: u_select_hold/u_sync_legacy_busy/stage1 changes its reset value and is stored the other way
   eco_metal: 1 driver swaps, 8 moved loads, 0 added cells under u_clock_mux
   eco_metal: swap u_clock_mux/u_nat_busy2/Q -> u_clock_mux/u_nat_busy2/Q_N
   eco_metal: move u_clock_mux/u_nat_busy1/D from ('u_clock_mux/u_leg_enable', 'Q') to u_clock_mux/u_leg_enable/Q_N
   eco_metal: move u_select_hold/_8_/A from None to u_select_hold/u_sync_legacy_busy/data_out$_DFF_PN1_/Q
   eco_metal: move u_select_hold/select_legacy$_DFFE_PN0P_/RESET_B from None to u_select_hold/u_reset/stage2$_DFF_PN0_/Q
   eco_metal: move u_select_hold/u_sync_legacy_busy/stage1$_DFF_PN1_/D from None to u_clock_mux/u_leg_busy2/Q

and four more moves of the hold's reset pins to ``u_reset/stage2``. The two flops of the legacy busy synchronizer
keep their places and store the flag the other way. The hold's logic, which read the second flop through an
inverter, now reads the flop itself, and the first flop takes ``legacy_busy`` without its inverter. The two
inverters and the bypass gate of the hold's reset stay in place and drive nothing. No spare was needed, so the
spare path of the ECO stage is still unexercised (review finding AB5). The stage's ``metal_eco.txt`` gives 0 cells
added, removed, resized or moved, 0 spares used and 9 nets reconnected, and the router finished with no violation.

The testbench
-------------

The bench's ``reset_trk``, ``legacy`` and ``ring`` runs gained late starts swept across the hold's old first
edge, both clocks late around a write or a clk_ring reset, long absences, returns to clk_nat around the hold's
first switch and restarts by ``rst_trk_n`` in shift mode (``clock_start.rst``). All twelve runs pass on the
patched RTL, and the candidate's and release 1.4's RTL fail them. The configuration's faults
``clock_start_unfixed`` and ``hold_start_unfixed`` plant the two old forms, and ``select_hold_bypass`` the form
of release 1.1. The top's release run (``signoff run signoff/deskew_top.toml --release``, in the release clone at
commit 977a123, after the runs below) planted them. The bench failed on each, 6, 24 and 46 errors in the ``ring``
run among others, and passed on the clean copy, and the run ended in SIGNOFF PASS with 33 checks, ``faults`` and
``record`` among them::

   PASS  faults       3 of 3 items passed, 1352 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS deskew_top: 33 passed; not applicable: rebuilt

Review
------

The hold's change and the ECO script's functional comparison were reviewed before the release run ended
(findings AC1 to AC5 of ``doc/design_review.rst``). The review found that the bench still expected the old first
switch (AC1, mended before the run), that bounds counted from the release no longer held (AC2, the interface now
counts the release as a write at the hold's fifth clk_ring edge), that a clk_trk reset in shift mode could open
both gates (AC3, mended in the patch before the ECO stage ran), and two ways in which the ECO script could write a
wrong edit without stopping (AC4, AC5, both mended before the ECO stage ran).

How the run was made
--------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 665aee2 with an empty build folder. While
the top's base was being routed, the clone was brought to commit b207b4a, which changes the ECO patch, the ECO
scripts, the bench patch and documents but no input of the base's stages, so the ECO stages ran from b207b4a. The
run's checks ``check-clock-start-timed`` and ``check-clock-mux-return-timed`` failed on the three nets of the hold
that now drive nothing and have no wire. The checks were changed to leave such nets out and list them, and both
were run again and passed. The bench's last cases (AC2, AC3) then landed, and ``make eco-source
signoff-deskew_top SIGNOFF_FLAGS=--record`` judged the ECO again at commit 977a123, whose stamps found every
stage of both levels current. The clone first sat in a folder without the locked files, so the partition's and
the base's runs give ``lock`` as not applicable. The ECO's runs compared the lock and passed it, and ``signoff run
... --only lock`` passed for the partition and the base once the locked files were in reach.

Results
-------

.. list-table:: Sign-off runs of release 1.4, the candidate and release 1.5
   :header-rows: 1

   * - Figure
     - Release 1.4 (e3e88cb)
     - Candidate (7028798)
     - Base of 1.5 (665aee2)
     - Release 1.5 (ECO)
   * - ``track_quad`` verdict, power
     - PASS 29, 18.32 mW
     - PASS 29, 18.30 mW
     - PASS 28, 18.32 mW
     - the base's partition
   * - ``deskew_top`` verdict, power
     - PASS 30, 99.12 mW
     - PASS 31, 99.48 mW
     - PASS 29, 98.84 mW
     - PASS 31 (``lock`` and ``frozen`` run), 98.84 mW
   * - Setup slack, slow corner: partition, top
     - +0.251, +0.197 ns
     - +0.284, +0.165 ns
     - +0.273, +0.185 ns
     - +0.273, +0.185 ns
   * - Hold slack, fast corner: partition, top
     - +0.046, +0.024 ns
     - +0.049, +0.034 ns
     - +0.050, +0.029 ns
     - +0.050, +0.028 ns
   * - Cell area: partition, top
     - 231,644, 558,356 um2
     - 232,706, 563,877 um2
     - 232,969, 564,371 um2
     - 232,969, 564,371 um2
   * - Partition utilization as placed
     - 52.4%
     - 52.8%
     - 52.8%
     - 52.8%
   * - ``frozen`` of the ECO
     -
     - 0 cells changed, 69 nets rerouted
     -
     - base layers, ports, pins, pin order, outline, TopMetal1 and TopVia1 unchanged; 0 cells added, removed,
       resized or moved; 94 nets rerouted
   * - Late starts failing (``check-clock-start``, zero delay; slow and fast corners), 2,068 cases
     - 90 of the first 528
     - 359; 363, 332
     - 90; 87, 90
     - 0; 0, 0
   * - Flat timing, slow setup and worst hold
     - +0.185, +0.033 ns
     - +0.165, +0.034 ns
     - not run
     - +0.185, +0.028 ns (shift, slow)
   * - clk_trk insertion and skew; clk_fmt insertion and skew
     - 3.585, 0.428; 3.295, 0.554 ns
     - 3.733, 0.391; 3.277, 0.528 ns
     - not run
     - 3.766, 0.464; 3.225, 0.521 ns
   * - Narrowest clk_trk phase, slow corner: mux output, scan mux, worst sink (``check-clock-mux-timed``)
     - 3.712, 3.745, 3.608 ns
     - 3.711, 3.745, 3.592 ns
     - not run
     - 3.708, 3.745, 3.594 ns
   * - Static IR drop, worst rail: partition, top
     - 0.094%, 0.101%
     - 0.097%, 0.114%
     - 0.095%, 0.094%
     - 0.095%, 0.094%

The top's setup slack rose from +0.165 to +0.185 ns against the candidate and its clk_trk skew across the levels
from 0.391 to 0.464 ns, both within their limits. The top's base and its ECO time alike, as expected of
reconnected nets on clock domain crossings and a clk_ring reset. Eleven of the project's twelve checks pass on the
release run. ``check-clock-mux-timed`` fails as in every release (``signoff/pending``).

Views
-----

``make views`` on the ECO's top and the partition passed, and the chip stand-in routed 544 of 544 ports with no
marker. ``make check-models-deskew_top`` fails in input setup at 6 ports and in input hold at 12, by up to
+0.033 and -0.039 ns at ``scan_in[14]`` (native, fast), whose net carries a long wire (the candidate: 0.025 ns).
``make check-models-track_quad`` fails by up to 0.054 ns (the candidate: 0.079 ns, release 1.4 within 0.030 ns)::

   largest native fast insertion max: -0.0390 ns at clk_trk fall (flat 0.7305, model 0.6915, 4 compared)
   largest native fast output max: -0.0536 ns at cfg_rdata[10] (rising_edge to clk_trk) (flat 1.4226, model 1.3690, 280 compared)

The ports timed against clk_trk follow the pin's insertion. Why the clk_trk pin's insertion differs between the
model and the flat reading was not looked into. Both rows stay in ``signoff/pending``.

The kit's full DRC deck on the ECO's GDS passed (``signoff run signoff/deskew_top.toml -D decks=full --only
drc``, 5,488 s on four jobs, the partitions as black boxes, density not checked). The mutant draws of seeds 2
and 3 on the release's testbench are in ``mutant_draws.rst``.

What was not run
----------------

- A release run of the partition.
- A spare taken by the ECO stage: the change needed none.
- A pad clock that stops while clk_trk runs on it, and a synchronizer that goes metastable, in any simulation.
