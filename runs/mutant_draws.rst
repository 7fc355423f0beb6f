Mutant draws 2 and 3 on release 1.4's RTL
=========================================

The mutants check was run with seeds 2 and 3 at both levels (``signoff run signoff/LEVEL.toml --only
lock,design,bench,mutants -j 2 --seed N``) at commit 3fc2d8c, whose RTL, testbench and ``design.json`` are those
of releases 1.3 and 1.4. The bench passed in every run.

.. table:: Draws 2 and 3

   ============  ====  ================  ==============  ======================================
   level         draw  all modules       control logic   sign-off verdict
   ============  ====  ================  ==============  ======================================
   track_quad    2     27 of 30 (90%)    20 of 20        pass
   track_quad    3     27 of 30 (90%)    17 of 20 (85%)  pass
   deskew_top    2     27 of 30 (90%)    18 of 20 (90%)  pass
   deskew_top    3     25 of 30 (83%)    16 of 20 (80%)  fail, under the bar of 85% of all modules
   ============  ====  ================  ==============  ======================================

The top's draw 3 caught 26 of 30 on the RTL of commit 1b9f404 (``runs/deskew_top_mutants.rst``). The clock
select hold added since then brings a new survivor, ``u_select_hold.u_reset.stage2`` never reset, which draw 2
also drew::

   note: survivor 19 (all): rtl/reset_synchronizer.sv:11: u_select_hold.u_reset.stage2 is never reset

Every survivor was read against the specification. Of the 24, 20 change nothing at the top's ports: lost resets
of registers that are written while their domain is still in reset or before any read, changes at a partition
port that the top never passes on (``rd_data`` after a clk_fmt reset, a redundant scan-mode reset gate), and
conditions that the other terms already decide. Three were tried with a changed testbench on the draw's netlist
with the sign-off command's own Verilator build, and the changed bench passed on the unmutated RTL:

.. list-table:: Survivors tried with a changed testbench
   :header-rows: 1

   * - survivor
     - check added to the run
     - result
   * - track_quad draw 3, No. 26: RELOCK left out of the states in which the flywheel counts
     - ``dropout_phases``: each track drops out again while it waits in RELOCK, and must relock on the predicted sync
     - fails: track 0 ``det_locked`` is 0 at clk_trk cycle 19822 where the model gives 1
   * - deskew_top draw 2, No. 22, and draw 3, No. 19: the select hold's reset synchronizer
     - ``legacy``: a ``rst_trk_n`` pulse of 4 ns or 2 ns between two clk_ring edges with clk_leg selected
     - passes, every clk_trk edge as on the unmutated RTL
   * - track_quad draw 2, No. 27: the first interval after a relock is not measured
     - ``dropout_phases``: ``VELOCITY_TRACKS`` read after a single-track relock
     - passes

The testbench is the locked copy, so the check that catches No. 26 is not added in this release, and all 24
stay survivors. With that check the ``dropout_phases`` figure ``relock_bits`` rose from 1,289 to 1,359 bits,
within the 2,048 bits of the specification. The reduced form of that change, without the two checks that did not
catch, was not built or run, and the 20 survivors judged invisible were not simulated.

Draws 2 and 3 on the testbench of the release 1.5 candidate
-----------------------------------------------------------

The same draws were run again with the testbench of ``eco/clock_start_bench.patch``, whose ``dropout_phases`` run
drops every track out again while it waits in RELOCK, on the RTL with ``eco/clock_start.patch`` applied (a clone
of commit 4c15b6b with both patches on its working files; the top with ``-D release=1_5_base``, which reads those
files).

.. table:: Draws 2 and 3 on the candidate's testbench

   ============  ====  ================  ==============  =======
   level         draw  all modules       control logic   verdict
   ============  ====  ================  ==============  =======
   track_quad    2     27 of 30 (90%)    20 of 20        pass
   track_quad    3     28 of 30 (93%)    17 of 20 (85%)  pass
   deskew_top    2     27 of 30 (90%)    18 of 20 (90%)  pass
   deskew_top    3     26 of 30 (87%)    16 of 20 (80%)  pass
   ============  ====  ================  ==============  =======

Draw 3 rises from 27 to 28 of 30. Its survivors among all modules are No. 23 (``u_track2.u_sequencer.position``
never reset) and No. 24 (``u_track3.u_writer.live_taken`` never reset), and in control logic No. 96, 97 and 99.
Draw 2 leaves No. 6 (``u_read_port.data_ready`` stuck at 1), No. 17 and No. 27. The top's draw 3 now catches 26 of 30, over the bar of 85% where release 1.4's testbench caught 25.
The select hold's reset synchronizer (``u_select_hold.u_reset.stage2`` never reset) survives both top draws again.
The survivors were not compared one by one with those of the release 1.4 draws.

Draws 2 and 3 on the testbench of release 1.5
---------------------------------------------

The same draws were run again with the release's testbench, whose ``reset_trk``, ``legacy`` and ``ring`` runs
gained the late starts and restarts of ``clock_start.rst``, on the RTL with ``eco/clock_start.patch`` applied (a
clone of commit 977a123 with both patches on its working files; the top with ``-D release=1_5_base``).

.. table:: Draws 2 and 3 on the release's testbench

   ============  ====  ================  ==============  =======
   level         draw  all modules       control logic   verdict
   ============  ====  ================  ==============  =======
   track_quad    2     27 of 30 (90%)    20 of 20        pass
   track_quad    3     28 of 30 (93%)    17 of 20 (85%)  pass
   deskew_top    2     27 of 30 (90%)    18 of 20 (90%)  pass
   deskew_top    3     26 of 30 (87%)    16 of 20 (80%)  pass
   ============  ====  ================  ==============  =======

The counts equal those on the candidate's testbench. The select hold's reset synchronizer
(``u_select_hold.u_reset.stage2`` never reset) survives both top draws again. Its first stage is still reset, so
the mutant delays the hold's reset by one clk_ring edge, and no run asserts ``rst_trk_n`` for less than a
clk_ring cycle while the hold holds clk_leg. The other survivors were not compared one by one with those of the
candidate's draws.
