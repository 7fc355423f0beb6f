Release 1.5 candidate: spare cells and a metal-only ECO for late pad clocks
===========================================================================

Release 1.4 required both pad clocks to run when ``rst_trk_n`` is released, because a native side that leaves
reset after the legacy gate has opened raises its enable for two clk_nat pulses beside it. The netlist checks of
``runs/clock_start.rst`` show that failure on release 1.4 in 90 of 528 cases, every one with clk_nat starting
after the hold has applied ``CLOCK_SELECT`` [0] = 1. Release 1.5 lays both levels out again from the RTL of
release 1.4 with spare cells (the base), and then fixes the start order as a metal-only change of the routed top
(``doc/spares.rst``).

The fix
-------

The native busy synchronizer leaves reset at 1, so the native side takes the legacy gate as open until it has
sampled the legacy enable (``plan.rst``, Clock selection). Its two flops hold the flag inverted: the first takes
``u_leg_enable``'s Q_N, and the second gives the flag at its own Q_N. The change adds no cell::

   eco_metal: 1 driver swaps, 1 moved loads, 0 added cells under u_clock_mux
   eco_metal: swap u_clock_mux/u_nat_busy2/Q -> u_clock_mux/u_nat_busy2/Q_N
   eco_metal: move u_clock_mux/u_nat_busy1/D from ('u_clock_mux/u_leg_enable', 'Q') to u_clock_mux/u_leg_enable/Q_N
   eco: cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0 spares_used 0 nets_rerouted 3

These lines come from the synthesis of the patched RTL compared with the base's synthesis, so the patch and the
layout change agree by construction. The detailed router reconnected the three nets (``native_busy``,
``legacy_active`` and the new ``eco_u_clock_mux_u_leg_enable_Q_N``) and rewired neighbouring nets around them,
which the sign-off command counts in ``nets_rerouted`` below.

On the same difference applied to release 1.4's routed top, as a trial of the stage, the router finished with
no violation in 4 min 23 s on four threads, and the command's ``frozen`` check found the base layers, ports, pins,
pin order and outline unchanged and 78 nets rewired on Metal1 to Metal5, clock nets near the clock mux among them,
with TopMetal1 unchanged. The configuration therefore keeps TopMetal1 and TopVia1 and lets the lower layers change.

The testbench
-------------

The ``reset_trk`` run now goes on with 32 late starts of either pad clock (``verification.rst``). On the base RTL
the run fails with 121 errors, and every start fails, because the first pulse comes at clk_nat's third edge where
the specification now gives the fifth. Two cases show the merge itself::

   BENCH ERROR at 229907.8 ns: clock start, CLOCK_SELECT [0] at 1, clk_nat 0.30 ns (0.04 cycles) after the release:
   rst_trk_n released at 229048.170 ns, first clk_nat pulse at its rising edge 3 after the release ...
   clk_trk edges at 83166.910 ns (clk_leg) and 83172.770 ns (clk_nat) leave a low phase of at most 0.860 ns

The second line is from the same cases as a run of their own, before they were moved into ``reset_trk`` to keep
the bench within the command's twelve runs. In that form they also failed 32 of 32 on the gate netlist of release
1.4, built the way the command's gate simulation builds it. On the fixed RTL all twelve runs pass, in 23.5 s of
CPU time together. The second dropout in RELOCK raises ``relock_bits`` from 1,289 to 1,359 bits, within 2,048.
The configuration's fault ``clock_start_unfixed`` (the bench must fail on the RTL without the fix) is planted
only by a release run (``--release``), which was not made.

Review
------

The plans were reviewed (findings AB1 to AB7 of ``doc/design_review.rst``), but the review ran beside the build
and ended after the sign-off runs below. It found that a clk_nat starting 15 to 26.25 ns before the hold's first
switch still gives clk_trk a low phase of 1.25 ns (AB1), that two late clocks and a return to clk_nat can open
both gates (AB2), and that the top's spare groups all stand in the north strip (AB4). Neither
``check-clock-start`` nor the bench placed a start in those windows, which is why both passed. The check's cases
were extended to both windows after the run, and it now fails on the candidate's netlist in 359 of 2,068 cases
(``runs/clock_start.rst``, ``signoff/pending``). The candidate is therefore not released as 1.5, and the
interface keeps the two cases out by rule.

Results
-------

.. list-table:: Sign-off runs of ``make signoff SIGNOFF_FLAGS=--record`` in the working build folder at the
   design files of commit 7028798 (the base's own run is ``make signoff-base``, made inside it)
   :header-rows: 1

   * - Figure
     - Release 1.4 (e3e88cb)
     - Base
     - Release 1.5 (ECO)
   * - ``track_quad`` verdict, power
     - PASS 29, 18.32 mW
     - PASS 29, 18.30 mW
     - the base's partition
   * - ``deskew_top`` verdict, power
     - PASS 30, 99.12 mW
     - PASS 30, 99.48 mW
     - PASS 31 (``frozen`` added), 99.48 mW
   * - Setup slack, slow corner: partition, top
     - +0.251, +0.197 ns
     - +0.284, +0.165 ns
     - +0.284, +0.165 ns
   * - Hold slack, fast corner: partition, top
     - +0.046, +0.024 ns
     - +0.049, +0.036 ns
     - +0.049, +0.034 ns
   * - Cell area: partition, top
     - 231,644, 558,356 um2
     - 232,710, 563,880 um2
     - 232,706, 563,877 um2
   * - ``frozen`` of the ECO
     -
     -
     - base layers, ports, pins, pin order, outline, TopMetal1 and TopVia1 unchanged; 0 cells added, removed,
       resized or moved; 69 nets rerouted
   * - Late starts failing (``check-clock-start``, zero delay; slow corner)
     - 90, 87 of 528
     - 90, 87 of 528
     - 0, 0 of 528
   * - Flat timing, slow setup and fast hold
     - +0.185, +0.033 ns
     - not run
     - +0.165, +0.034 ns (shift)
   * - clk_trk and clk_fmt skew across the levels
     - 0.428, 0.554 ns
     - not run
     - 0.391, 0.528 ns
   * - Worst clk_trk phase at a sink, slow corner (``check-clock-mux-timed``)
     - 3.608 ns
     - not run
     - 3.592 ns

The base and the ECO time alike, as expected of three reconnected nets on clock domain crossings: the top's
worst setup moved from +0.1651 to +0.1645 ns and its worst hold from +0.0360 to +0.0344 ns, and the power stayed
at 99.48 mW. The release 1.4 column of the late starts is ``runs/clock_start.rst``. The base's figures are
``make check-clock-start`` and ``make check-clock-start-timed`` on ``build/signoff/deskew_top_base``'s netlist
and parasitics. The spares moved the partition's placed utilization from 52.4% to 52.8%.

Views
-----

``make views`` on the ECO's top and the partition passed, and the chip stand-in routed 544 of 544 ports with no
marker. ``make check-models-deskew_top`` fails at 9 scan inputs in input hold, by up to -0.025 ns at
``scan_in[13]`` (native, fast), pessimistic in the model (release 1.4: 0.048 ns). ``make
check-models-track_quad`` fails by up to 0.079 ns, where release 1.4 agreed within 0.030 ns::

   largest native fast insertion max: -0.0677 ns at clk_trk fall (flat 0.7834, model 0.7157, 4 compared)
   largest native fast output max: -0.0792 ns at cfg_rdata[10] (rising_edge to clk_trk) (flat 1.4323, model 1.3531, 280 compared)

The ports timed against clk_trk follow the pin's insertion. Why the clk_trk pin's insertion now differs more
between the model and the flat reading was not looked into. Both rows stay in ``signoff/pending``.

The kit's full DRC deck on the ECO's GDS passed (``signoff run signoff/deskew_top.toml -D decks=full --only
drc``, 5,990 s on four jobs, the partitions as black boxes, density not checked). The mutant draws of seeds 2 and
3 on the candidate's testbench are in ``mutant_draws.rst``.

What was not run
----------------

- The configuration's faults, which only a release run (``--release``) plants.
- A repeat of the whole run in a fresh clone of commit 7028798. It was started and stopped for machine time
  while the partition was being routed.
