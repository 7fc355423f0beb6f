Late start of a pad clock (release 1.4)
=======================================

Each side of the clock mux is held in reset by its own two reset flops until its pad clock has given them two
rising edges, and its select and busy flags leave reset at 0. On the legacy side that is safe, because the
legacy enable needs ``leg_select`` at 1, and the select and busy synchronizers have the same length, so the
busy flag arrives no later than the select. The native enable needs only ``nat_select`` and ``nat_busy`` at 0.
A clk_nat that starts after the release of ``rst_trk_n`` therefore raises the native enable on the falling edge
after its second reset stage, whatever the select and whatever the legacy gate is doing, and holds it until the
two flags arrive two cycles later. With ``CLOCK_SELECT`` [0] at 1 the hold switches the mux to clk_leg at its
third clk_ring edge after the release, and a clk_nat that starts after that opens the native gate beside the
open legacy gate. This is review finding Y3 (*Design review*), which the interface answers by requiring both
pad clocks to run at the release. No run had stopped a pad clock before.

The checks
----------

``make check-clock-start`` cuts the mux, the hold and the scan clock mux out of the top's netlist, as
``check-clock-mux-return`` does, and simulates 528 cases in Icarus without delays. One pad clock runs from
before the release and the other starts late, with the select at 0 or at 1 through the reset. The late clock's
first edge comes 0.3 ns, half a cycle, 1, 2, 3, 5, 10, 30 or 100 of its cycles or 5,000.3 ns after the release,
0.3 ns before or after the hold's third clk_ring edge, or half a cycle or two cycles and 0.3 ns after it. Further
cases write the other select at the third or tenth clk_ring edge while the late clock is absent, and start it
0.3 ns, 1, 10 or 100 cycles and 0.3 ns after the write. Each of these 88 groups runs at six phases of the
release against the running clock and of clk_ring against the release. ``make check-clock-start-timed`` runs the
same cases at the slow and fast corners with the sign-off SDF, where a pulse between 3.0 and 3.75 ns is the
known duty-cycle miss of ``check-clock-mux-timed`` and is printed without failing. Both judge clk_trk at the
merge gate and at the scan mux output, the two gated clocks and the two enables from the release until the late
clock has run 80 cycles (*Own sign-off checks*, Checks).

The runs used the sign-off outputs of release 1.4 (commit e3e88cb), whose constraints are those of this
checkout. ``REL`` is a checkout of e3e88cb after its ``make signoff``::

   make check-clock-start CLOCK_START_INPUT=$REL/build/signoff/deskew_top/layout/final.v \
     PARTITION_LIB=$REL/build/track_quad/views/track_quad_typ.lib
   make check-clock-start-timed CLOCK_MUX_TIMED_INPUT=$REL/build/signoff/deskew_top/layout/final.v \
     CLOCK_MUX_TIMED_PARASITICS=$REL/build/signoff/deskew_top/parasitics \
     CLOCK_MUX_TIMED_VIEWS=$REL/build/track_quad/views

The zero-delay check takes about 4 s and the timed check about 30 s on four threads.

Release 1.4
-----------

Both checks fail, every failing case with clk_nat late and both enables 1 at once::

   clk_nat late 100.0 cycles (750.000 ns) after the release, select 1: 6 phases, 6 failed (gated clocks 6,
   enables 6, pulse 5, unknown 0, final 0), narrowest pulse 0.100 ns, both gates open from 11.250 to 26.250 ns
   after the start
     first failing phase 0: ... gated clocks both high once, from 22.500 to 24.900 ns, enables both 1 once,
     from 11.250 to 26.250 ns, after the start; narrowest pulse 0.100 ns (low at the merge gate); ...
   CHECK clock-start FAIL 90 of 528 cases failed (both gated clocks high at once in 83, both enables 1 at once
   in 90, a pulse under 3.75 ns in 69, an unknown level in 0, clk_trk not on the final select's clock in 0), ...

The native enable rises 11.25 ns after clk_nat's first edge and falls at 26.25 ns, so the native gate passes
the clk_nat pulses at 15 and 22.5 ns beside clk_leg's. No case with a late clk_leg fails, and neither does a
clk_nat that starts up to ten cycles (75 ns) after the release, because the native side then runs before the
hold's third clk_ring edge (80.55 to 113.8 ns after the release in these phases) and the switch to clk_leg is an
ordinary one. A write of 1 at the hold's third clk_ring edge is taken with the reset, as a select held at 1
would be. A write of 0 at the tenth edge, with the select at 1 and clk_nat absent, is held by the hold until
clk_nat has run, because the native busy flag reads 0 in reset, so the mux still selects clk_leg when clk_nat
starts. The groups that fail are listed below. Every other group (73 of 88) passes in all three runs, with
narrowest pulses of 3.750 ns (zero delay), 3.712 ns (slow) and 3.734 ns (fast).

.. table:: Groups of six phases that fail on release 1.4 (failed cases and narrowest pulse without delays, at
           the slow and at the fast corner, and the zero-delay window with both gates open, in ns after
           clk_nat's first edge)

   ==========================================  ======  ==========  ===================  ==================
   clk_nat starts                              select  failed      narrowest pulse      both gates open
   ==========================================  ======  ==========  ===================  ==================
   30 cycles (225 ns) after the release        1       6, 6, 6     0.600, 0.584, 0.591  11.25 to 26.25
   100 cycles (750 ns) after the release       1       6, 6, 6     0.100, 0.126, 0.111  11.25 to 26.25
   5,000.3 ns after the release                1       6, 6, 6     0.150, 0.197, 0.151  11.25 to 26.25
   0.3 ns before the third clk_ring edge       1       6, 5, 6     0.400, 0.447, 0.401  16.40 to 26.25
   0.3 ns after the third clk_ring edge        1       6, 6, 6     1.550, 1.554, 1.551  15.80 to 26.25
   4.05 ns after the third clk_ring edge       1       6, 6, 6     0.050, 0.097, 0.071  12.05 to 26.25
   15.3 ns after the third clk_ring edge       1       6, 6, 6     0.550, 0.554, 0.551  11.25 to 26.25
   0.3 ns after a write of 1 at ring edge 3    0       6, 6, 6     1.550, 1.554, 1.551  15.80 to 26.25
   1 cycle and 0.3 ns after that write         0       6, 6, 6     0.550, 0.554, 0.551  11.25 to 26.25
   10 cycles and 0.3 ns after that write       0       6, 6, 6     0.550, 0.554, 0.551  11.25 to 26.25
   100 cycles and 0.3 ns after that write      0       6, 6, 6     0.300, 0.347, 0.301  11.25 to 26.25
   0.3 ns after a write of 0 at ring edge 10   1       6, 6, 6     0.300, 0.347, 0.301  11.25 to 26.25
   1 cycle and 0.3 ns after that write         1       6, 6, 6     0.550, 0.554, 0.551  11.25 to 26.25
   10 cycles and 0.3 ns after that write       1       6, 6, 6     0.550, 0.554, 0.551  11.25 to 26.25
   100 cycles and 0.3 ns after that write      1       6, 6, 6     0.300, 0.347, 0.301  11.25 to 26.25
   ==========================================  ======  ==========  ===================  ==================

With delays both gates are open from 12.09 to 27.06 ns at the slow corner and from 11.59 to 26.58 ns at the
fast corner, and the narrowest pulses are 0.097 and 0.071 ns at the merge gate. One phase of the start 0.3 ns
before the third clk_ring edge passes at the slow corner. In that group the first clk_leg edge that takes the
new select decides the case. If it comes before the native enable rises (12.09 ns after clk_nat's first edge,
slow), the legacy side takes the select without the busy flag and opens its gate. The hold's select reaches the
mux 2.05 ns after the clk_ring edge at the slow corner, so in one phase it misses the clk_leg edge at 1.4 ns
that takes it without delays, and the next edge sees the native enable as well.

The fix
-------

The native busy synchronizer is to leave reset at 1, with the existing flops. ``u_nat_busy1`` takes D from
``u_leg_enable``'s Q_N instead of ``legacy_active``, and ``u_nat_busy2`` drives ``native_busy`` from its Q_N and
leaves Q open. The native side then waits in reset until it has seen the legacy enable at 0 for two cycles.
``tests/cases/clock_start_busy_flag.py`` makes exactly that change in a copy of the release 1.4 netlist, and
with ``--parasitics`` in a copy of its SPEF of each corner, since the timed check has sta write its SDF from
the netlist and the SPEF:

- ``native_busy`` keeps its wire, and its driver becomes ``u_nat_busy2:Q_N``.
- The new net ``u_clock_mux/leg_enable_n`` gets a copy of the branch of the ``legacy_active`` wire from
  ``u_leg_enable`` to ``u_nat_busy1``'s D pin, six resistors and 0.0199 pF at the slow corner, with the
  branch's coupling counted to ground.
- ``legacy_active`` keeps its whole wire with that D pin taken off.

Neither net is on a clock path. sta gives the new pins their delays from the Liberty file (clock to Q_N
0.36 to 0.39 ns at the slow corner at ``u_nat_busy2``), and every net of the cut has parasitics at both corners.
No placement or routing was made for the new connection::

   python3 tests/cases/clock_start_busy_flag.py fixed $REL/build/signoff/deskew_top/layout/final.v \
     build/clock_start_fix build/clock_start_fix/final.v \
     --parasitics $REL/build/signoff/deskew_top/parasitics --parasitics-out build/clock_start_fix/parasitics
   make check-clock-start CLOCK_START_INPUT=build/clock_start_fix/final.v \
     PARTITION_LIB=$REL/build/track_quad/views/track_quad_typ.lib
   make check-clock-start-timed CLOCK_MUX_TIMED_INPUT=build/clock_start_fix/final.v \
     CLOCK_MUX_TIMED_PARASITICS=build/clock_start_fix/parasitics CLOCK_MUX_TIMED_VIEWS=$REL/build/track_quad/views

Both checks pass on the patched netlist::

   slow: known duty-cycle miss, narrowest high pulse 3.712 ns at the merge gate under the specification's 3.75 ns,
   not under 3.00 ns (...)
   slow: known duty-cycle miss, narrowest low pulse 3.745 ns at the scan mux under the specification's 3.75 ns,
   not under 3.00 ns (...)
   CHECK clock-start-timed PASS

.. table:: All 528 cases before and after the fix (narrowest high and low pulse in ns)

   =================  ==========  ======  ===========  ==========  =============  =============
   netlist            run         failed  gated        enables     merge gate     scan mux
                                          clocks high  both 1
   =================  ==========  ======  ===========  ==========  =============  =============
   release 1.4        zero delay  90      83           90          3.750, 0.050   3.750, 0.050
   release 1.4        slow        89      79           89          3.712, 0.097   3.755, 0.454
   release 1.4        fast        90      83           90          3.734, 0.071   3.753, 0.151
   patched            zero delay  0       0            0           3.750, 3.750   3.750, 3.750
   patched            slow        0       0            0           3.712, 3.788   3.755, 3.745
   patched            fast        0       0            0           3.734, 3.766   3.753, 3.747
   =================  ==========  ======  ===========  ==========  =============  =============

The patched netlist's narrowest pulses are those of ``check-clock-mux-timed`` on release 1.4 (3.712 ns high at
the mux output and 3.745 ns low at the scan clock mux, slow). In the groups that failed before, clk_trk now runs
on clk_leg alone and the native gate never opens (narrowest pulse 5.000, 4.965 and 4.985 ns).

The fix costs two clk_nat cycles at every release of ``rst_trk_n``. The native side now waits for its busy flag
to fall, so the first clk_trk pulse comes at the fifth rising edge of clk_nat instead of the third (30 ns after
clk_nat's first edge instead of 15 ns, without delays), and a clk_leg that starts with the release leaves clk_trk
on clk_nat 15 ns later than before. The specification (*Cross-track deskew and dropout resynchronizer*, Clock
selection) gives the third edge.

The other clock mux checks were run on the patched netlist with the same variables. ``check-clock-mux`` passes
(400 switches, the slowest 4.84 clk_leg cycles into native and 5.58 into legacy, as on release 1.4), and
``check-clock-mux-return`` and ``check-clock-mux-return-timed`` pass all 9,025 cases, the timed one at each corner
and place. ``check-clock-mux-timed`` fails on the duty-cycle figures of release 1.4 alone (3.712, 3.745, 3.608
and 3.747 ns at the slow corner).

``make check-clock-start-fault`` and ``make check-clock-start-timed-fault`` undo the change with the same script
(``unfixed``), which joins the two wires again at ``u_leg_enable``. On the patched netlist both fail with the
figures of release 1.4 (90 cases at zero delay, 89 and 90 at the two corners). On the release 1.4 netlist, which
already has the flag at 0, the script copies the netlist and SPEF unchanged and both fail alike.

Other behaviour seen
--------------------

A select written while the clock that it leaves is absent is held until that clock has run, in both netlists.
With clk_leg absent and the select at 1, clk_trk stops at the hold's third clk_ring edge. A write of 0 at the
tenth edge is held, clk_trk stays stopped while clk_nat runs, and it returns to clk_nat 177 to 197 ns after
clk_leg's first edge (without delays). With clk_nat absent and the select at 0, a write of 1 is held the same
way. On the patched netlist a write of 0 with clk_nat absent and the select at 1 is taken at once, because the
native busy flag now reads 1 in reset. clk_trk then stops until clk_nat starts and runs on clk_nat 30 to 45 ns
after its first edge. No such case opens both gates.

Review windows on the release 1.5 candidate
-------------------------------------------

Review findings AB1 and AB2 (*Design review*) name two windows that the 528 cases never place, so two sets of
groups were added to both checks, each with ``CLOCK_SELECT`` [0] at 1 (*Own sign-off checks*, Checks). The
first starts clk_nat 12.55 to 27.55 ns before the hold's third clk_ring edge in steps of 0.25 ns, with clk_leg
delayed by 0 to 9 ns against clk_ring (610 cases). The second stops both pad clocks at the release, writes 0 at
the seventh clk_ring edge, and starts clk_leg 30.1 to 0.1 ns and clk_nat 100.05 to 92.8 ns before the write
(930 cases). The 528 earlier cases and their judgement are unchanged, and their lines are the same as before.

The runs used the candidate's sign-off outputs, the base of commit 7028798 with its metal-only ECO. ``CAND`` is
the checkout whose ``make signoff`` built them::

   make check-clock-start CLOCK_START_INPUT=$CAND/build/signoff/deskew_top/layout/final.v \
     PARTITION_LIB=$CAND/build/track_quad/views/track_quad_typ.lib
   make check-clock-start-timed CLOCK_MUX_TIMED_INPUT=$CAND/build/signoff/deskew_top/layout/final.v \
     CLOCK_MUX_TIMED_PARASITICS=$CAND/build/signoff/deskew_top/parasitics \
     CLOCK_MUX_TIMED_VIEWS=$CAND/build/track_quad/views

The zero-delay check takes about 9 s and the timed check about 1 minute on four threads. The zero-delay check
fails, and only in the new groups::

   CHECK clock-start FAIL 359 of 2068 cases failed (both gated clocks high at once in 210, both enables 1 at once
   in 359, a pulse under 3.75 ns in 198, an unknown level in 0, clk_trk not on the final select's clock in 0),
   first clk_nat late 15.050 ns before the third clk_ring edge, clk_leg delayed 0 to 9 ns, select 1, clk_leg
   delay 1, with both enables 1 at once, a pulse under 3.75 ns, last clk_leg late 20.100 ns before a write of 0
   at clk_ring edge 7, clk_nat 100.050 to 92.800 ns before the write, select 1, clk_nat start 29

The timed check fails at both corners, again only in the new groups::

   CHECK clock-start-timed FAIL slow corner: 363 of 2068 cases failed (both gated clocks high at once in 220,
   both enables 1 at once in 363, a pulse under 3.00 ns in 159, an unknown level in 0, clk_trk not on the final
   select's clock in 0), first clk_nat late 13.800 ns before the third clk_ring edge, clk_leg delayed 0 to 9 ns,
   select 1, clk_leg delay 2, with both enables 1 at once, a pulse under 3.00 ns, last clk_leg late 19.100 ns
   before a write of 0 at clk_ring edge 7, clk_nat 100.050 to 92.800 ns before the write, select 1, clk_nat
   start 29; fast corner: 332 of 2068 cases failed (both gated clocks high at once in 196, both enables 1 at
   once in 332, a pulse under 3.00 ns in 139, ...), first clk_nat late 14.550 ns before the third clk_ring
   edge, ...

.. table:: The new groups on the release 1.5 candidate (failed cases, cases with both gated clocks high, and
           narrowest pulse in ns)

   ===========================================  =====  ==========  ======  ===========  ========
   window                                       cases  run         failed  gated        narrowest
                                                                           clocks high  pulse
   ===========================================  =====  ==========  ======  ===========  ========
   clk_nat before the third clk_ring edge       610    zero delay  64      0            1.650
   clk_nat before the third clk_ring edge       610    slow        48      0            1.409
   clk_nat before the third clk_ring edge       610    fast        42      0            2.152
   both clocks late, write of 0 at ring edge 7  930    zero delay  295     210          0.050
   both clocks late, write of 0 at ring edge 7  930    slow        315     220          0.070
   both clocks late, write of 0 at ring edge 7  930    fast        290     196          0.059
   ===========================================  =====  ==========  ======  ===========  ========

In the first window the two gated clocks never overlap, but both enables are 1 at once (from 30.4 to 33.75 ns after
clk_nat's first edge in the first failing case), and clk_trk is low for as little as 1.65 ns without delays (1.409
ns at the slow corner and 2.152 ns at the fast). Without delays the failing starts lie 15.05 to 18.3 and 22.55 to
25.8 ns before the clk_ring edge, one clk_nat cycle apart, and at the slow corner they lie 1.25 ns closer to it
(13.8 to 16.55 and 21.3 to 24.05 ns). The narrowest pulse depends on where clk_leg rises against that edge, and 30
cases give a pulse under 3.75 ns without delays.

In the second window every case fails when clk_leg starts 20.1 to 26.1 ns before the write, and 18 to 26 of 30 when
it starts 27.1 to 30.1 ns before, so the window reaches beyond the grid. Both gates are open at once in 210 of them,
with pulses down to 0.05 ns. No case with clk_leg starting 19.1 ns or less before the write fails without delays,
and at the slow corner the window reaches 19.1 ns.

``make check-clock-start-fault`` on the candidate's netlist, with the native busy flag put back to leave reset
at 0, still fails as it should, in 90 of 2,068 cases. Every one of them is among the 528, and none of the new
groups fails on that netlist.

Not run
-------

The fix was not made in the RTL of this checkout, synthesized, placed or routed, and neither the bench nor the
sign-off command ran on it. The patched netlist's two connections have copied parasitics, not extracted ones.
Apart from the second window above, the cases start one pad clock late with the other running. A clock that
stops and starts again, a clk_ring reset in the second window and a ``rst_trk_n`` assertion while a clock is
absent were not run, and as in the other mux simulations no synchronizer goes metastable. The timed fault target
was not run with the new groups.

The testbench on the hold's change
----------------------------------

The RTL patch of release 1.5 now also has the hold's legacy busy synchronizer leave reset at 0, so the hold makes its
first switch only once the legacy side has seen the native gate open (*Cross-track deskew and dropout
resynchronizer*, Clock selection). The bench as it stood was run on that patch::

   make eco-source
   signoff run signoff/deskew_top.toml --only bench --out build/b1 -j 4

Eleven runs passed. ``reset_trk`` failed in the 16 late starts with ``CLOCK_SELECT`` [0] at 1::

   BENCH ERROR at 229947.8 ns: clock start, CLOCK_SELECT [0] at 1, clk_nat 0.30 ns (0.04 cycles) after the
   release: clk_trk follows clk_nat at 229208.470 ns, over 2.5 clk_nat cycles after the hold took
   CLOCK_SELECT [0] at 1 at 229187.770 ns
   BENCH ERROR at 230777.9 ns: track 0 det_phase 1014 at clk_trk cycle 30533, the loop equations give 1022
   clock start: 16 of 32 starts failed

The fault was the bench's. It placed the hold's first switch at the third clk_ring edge after the release, as the
earlier text did. In that case the design switched at the fifth edge, 179.6 ns after the release, and its first
clk_leg pulse came 218.7 ns after the release, within the five clk_ring and eight clk_leg cycles (280 ns) that the
interface allows. The half of each start that runs traffic let the model tick on clk_leg from the old switch time while
clk_trk still ran on clk_nat, which gave the ``det_phase`` errors.

The bench now takes the time of the hold's first switch from the pad clock edges that it sees, by the steps of the
specification. The native gate opens on the falling edge before the fifth rising edge of clk_nat, the legacy side has
seen it at its second edge after the two that release its reset, and the hold changes its select on the third clk_ring
edge after that. The latest time counts each first synchronizer stage as a whole cycle. The first clk_leg pulse must
come no sooner than the third clk_leg edge after the earliest switch and no later than 2.5 clk_nat and 3 clk_leg
cycles after the latest, and every start must have the fifth rising edge of clk_nat as its first pulse. With clk_leg
selected the model's ticks wait for the interface's bound from the later of the release and the late clock's start.
Three groups were added to the run. Each case is judged at ``det_phase`` alone, with the pulse, edge order, start,
switch and settling checks of the other starts, and ``CLOCK_SELECT`` is read back after it.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Group
     - Cases
     - Stimulus
   * - start sweep
     - 201
     - ``CLOCK_SELECT`` [0] at 1 and clk_nat starting from 60 ns before to 40 ns after the third clk_ring edge after
       the release, in steps of 0.5 ns. clk_leg rises 0.9, 3.4, 5.9 or 8.4 ns after clk_ring, in turn.
   * - both clocks late
     - 54
     - Both pad clocks stopped at the release with [0] at 1, in either order. In 36 cases the first clock starts
       100.05 or 40.35 ns before a write of 0 and the second from 30.1 ns before to 120.3 ns after it. In 6 the first
       starts 100.05 ns before a clk_ring reset and the second 20.1 ns before to 40.3 ns after it. In 12 both start
       110 to 331 ns before the write, so that it falls around the hold's first switch.
   * - long absence
     - 4
     - One pad clock absent for 25 us with either value of [0] at the release, written to the other value 5 us after
       the release and read back at once, when [1] must read 0.

On the patch all twelve runs pass (``--out build/b2``)::

   clock start: 0 of 32 starts failed
   start sweep: 0 of 201 starts of clk_nat from -60.00 to 40.00 ns of the third clk_ring edge failed
   both clocks late: 0 of 54 cases failed
   long absence: 0 of 4 cases failed

The runs took 31.4 s of simulation together, against 26.3 s before, and ``reset_trk`` simulates 1.36 ms instead of
0.85 ms (9.1 s against 4.0 s, on a machine that other jobs were loading more during the second run).

Faults
~~~~~~

The hold's change was then taken out of the copy, which leaves the candidate's RTL with the native busy flag changed
alone, and both changes were taken out, which leaves the RTL of release 1.4. Neither variant is committed::

   make eco-source && cp rtl/clock_select_hold.sv build/eco/src/rtl/
   signoff run signoff/deskew_top.toml --only bench --out build/b3 -j 4
   make eco-source && cp rtl/clock_mux.sv rtl/clock_select_hold.sv build/eco/src/rtl/
   signoff run signoff/deskew_top.toml --only bench --out build/b4 -j 4

Both fail ``reset_trk`` alone. On the candidate's RTL::

   start sweep: 201 of 201 starts of clk_nat from -60.00 to 40.00 ns of the third clk_ring edge failed
   start sweep:   switch late at -52.00 to 40.00 ns, first in clk_nat -52.00 ns from the third clk_ring edge,
   clk_leg 0.90 ns after clk_ring: the first clk_trk edge seen, at 879188.670 ns, is the rising edge 15 of clk_leg
   after the release, where the first pulse must be the fifth rising edge of clk_nat and the first edge seen its
   tenth
   both clocks late:   held return too soon in 12, first in clk_nat -30.10 ns and clk_leg -100.05 ns from the
   write of 0: clk_trk returns to clk_nat at 1180872.670 ns, 54.950 ns after its first clk_leg edge at
   1180817.720 ns, where a held return waits 80 ns

On the RTL of release 1.4::

   both clocks late:   short pulse in 8, first in clk_nat 0.30 ns and clk_leg -100.05 ns from the write of 0:
   clk_trk edges at 1189797.720 ns (clk_leg) and 1189803.070 ns (clk_nat) leave a low phase of at most 0.350 ns
   long absence:   edge order in 2, first in clk_nat absent for 25 us, CLOCK_SELECT [0] at 1 written to 0 during
   the absence: clk_trk follows clk_leg at 1300556.770 ns, after its return to clk_nat at 1300543.320 ns

.. table:: Failed cases of the ``reset_trk`` run

   ================================  =========  ===========  ================  ============  ====
   RTL and bench                     32 starts  start sweep  both clocks late  long absence  run
   ================================  =========  ===========  ================  ============  ====
   release 1.5 patch, bench before   16         not run      not run           not run       fail
   release 1.5 patch                 0          0            0                 0             pass
   candidate                         16         201          53                2             fail
   release 1.4                       32         201          54                4             fail
   ================================  =========  ===========  ================  ============  ====

On the candidate's RTL the hold switches at the third clk_ring edge whether or not the native gate has opened, and
every start of the sweep fails. The first lines of each kind show a first clk_leg pulse before the earliest switch
that the specification allows and, from 52 ns before that edge on, a clk_trk that starts on clk_leg. The low phase of
review finding AB1 is not seen. It falls among the first five clk_trk edges after the release, which pass the clk_trk
reset synchronizer and the loop's pipeline before ``det_phase`` moves, so the sweep catches AB1 by the start on
clk_leg. With both clocks late, 48 of the candidate's cases fail on the start or switch times and 12 on a held return
that comes too soon, and none has a low phase under 3.75 ns. On the RTL of release 1.4 the first pulse comes at the
third rising edge of clk_nat where clk_nat runs, so the starts with [0] at 0 fail as well. There 8 cases with both
clocks late and one long absence merge clk_leg and clk_nat into low phases under 3.75 ns (the first of them 0.35 and
1.55 ns), besides the two starts that gave 0.86 ns before.

Only rising clk_trk edges from the sixth after each release are seen, so a fault inside the first five shows only
through the edge at which clk_trk is found. The RTL runs without delays and no synchronizer goes metastable, so the
cases near a window's edges are judged against the specification's latest times alone. Coverage, mutants and the
netlist simulations were not run with the new cases.

   netlist                                           zero delay  slow corner  fast corner
   ================================================  ==========  ===========  ===========
   release 1.4's RTL, synthesis of the base flow     90          not run      not run
   release 1.5 base, sign-off netlist                90          87           90
   release 1.5 candidate, ECO netlist                359         363          332
   release 1.5 RTL, synthesis                        0           not run      not run
   release 1.5, ECO netlist of the release run       0           0            0
   ================================================  ==========  ===========  ===========

In the release run the narrowest pulse is 3.750 ns at zero delay, and no case opens both gated clocks or raises
both enables at either corner. The timed check judges the parasitics of every net of the cut that has a load. The
ECO leaves three nets of the select hold without loads (the outputs of the two inverters and of the reset bypass
gate that the hold no longer reads), which carry no wire and are listed in the check's log as not judged. With the
wire of a loaded net of the cut (``native_busy``) taken out of both SPEF files, the check fails as before.
=======
The testbench on the shift-mode reset and the release taken as a write
----------------------------------------------------------------------

The RTL patch now ties the ``scan_mode`` input of the hold's reset synchronizer to 0, so a release of ``rst_trk_n``
in shift mode restarts the hold with the mux. The interface now takes the release as a write at the hold's fifth
clk_ring edge, and a write or clk_ring reset within ten clk_ring cycles of the release, with both pad clocks running,
must be settled within ten clk_ring and eight clk_leg cycles of the release (480 ns). The bench as it stood was run on
this patch::

   make eco-source
   signoff run signoff/deskew_top.toml --only bench --out build/b1 -j 4

All twelve runs passed, with 33.2 s of simulation (533 s with the build). No run failed, so no check was changed. The
write after a clk_trk reset in the ``legacy`` run is still held to five clk_ring and eight clk_leg cycles of the
release, which the patch meets (first clk_leg edge 5.18 clk_ring cycles after the release).

Two groups of cases were added, both judged at ``det_phase`` by the checks of the late starts (every edge on a pad
clock, no low phase under 3.75 ns, the first pulse at the fifth rising edge of clk_nat, clk_leg only from the hold's
first switch, and the settling on the last select). ``judge_late`` takes the index of the first clk_nat edge that
``det_phase`` must show, which is the tenth after a release in the functional modes.

.. list-table::
   :header-rows: 1
   :widths: 16 10 8 66

   * - Group
     - Run
     - Cases
     - Stimulus
   * - release return
     - ``legacy``
     - 80
     - ``CLOCK_SELECT`` [0] at 1 through a clk_trk reset, with clk_trk on clk_leg before it. At each of 40 phases the
       release lies 0.625 to 39.375 ns after a clk_ring edge and clk_nat and clk_leg first rise 0.3 to 7.175 and
       0.775 to 9.525 ns after it. A write of 0 is taken at the first clk_ring edge 200 ns or more after the release,
       or a clk_ring reset comes 1 ns after the clk_ring edge of the hold's first switch, which the pad clock edges
       give. clk_trk must also be back on clk_nat within 480 ns of the release.
   * - scan restart
     - ``ring``
     - 24
     - At the end of the scan phase, with clk_scan moved onto the clk_ring edges and clk_trk on clk_leg through the
       hold, ``rst_trk_n`` is asserted for 56 ns and shift mode is left 20.45 to 57.95 ns after the release, 19.2 ns
       after a clk_scan edge. At each of 8 phases ``CLOCK_SELECT`` [0] is held at 1, written to 0 at the first
       clk_scan edge after the release, or returned to 0 by a clk_ring reset at the exit. One clk_scan edge lies
       between the release and the exit, so the clk_trk domain is in reset from the exit to the next clk_trk edge,
       and ``det_phase`` shows clk_trk from the fifth edge after the exit.

On the patch all twelve runs pass (``--out build/b2``), with 27.6 s of simulation on a machine that other jobs were
loading less. The ``legacy`` run simulates 1.86 ms instead of 1.70 ms and the ``ring`` run 415 us instead of 375 us::

   release return: 0 of 80 cases failed
   release return: clk_trk back on clk_nat 334.050 to 398.425 ns after the release, within 480 ns
   scan restart: 0 of 24 cases failed

In the release returns the hold makes its first switch 160.6 to 199.4 ns after the release, at its fifth clk_ring
edge, and the writes are taken 200.6 to 239.4 ns after the release. Both kinds of return give the same settling times.

Faults
~~~~~~

The scan tie was taken out of the patched copy, and separately the fault ``hold_start_unfixed`` was put in. Neither
variant is committed::

   make eco-source && sed -i "s/\.scan_mode   (1'b0)/.scan_mode   (scan_mode)/" build/eco/src/rtl/clock_select_hold.sv
   signoff run signoff/deskew_top.toml --only bench --out build/b3 -j 4
   make eco-source && patch -s -p1 -d build/eco/src < tests/cases/hold_start_unfixed.patch
   signoff run signoff/deskew_top.toml --only bench --out build/b4 -j 4

Without the tie only the ``ring`` run fails, in 19 of the 24 restarts::

   scan restart: 19 of 24 cases failed
   scan restart:   switch late in 19, first in CLOCK_SELECT [0] held at 1, shift mode left 20.450 ns after the
   release, clk_nat 0.300 ns and clk_leg 0.775 ns after it: the first clk_trk edge seen, at 376494.320 ns, is the
   rising edge 10 of clk_nat after the release, where the first pulse must be the fifth rising edge of clk_nat and
   the first edge seen its rising edge 9 after the release

The hold is then out of reset in shift mode and keeps ``applied`` at 1 through the pulse, and it is reset only at the
exit, where its own synchronizer has taken one clk_scan edge. The mux restarts on clk_leg and is sent back to clk_nat
at the exit. Every held select and every clk_ring reset fails, and so do the writes of 0 with the exit 47.3 ns or
more after the release. The bench with its earlier cases passed all twelve runs on this variant (``--out build/b5``).
For this variant alone a probe bound to the mux in a separate simulation of the same cases, not committed, saw both
enables at 1 and both gated clocks high in 8 of the failing cases, 12.4 to 18.6 ns after the exit or, for two writes
of 0, 5.2 and 7.0 ns before it. Those pulses come before the exit or within the first four clk_trk edges after it,
which ``det_phase`` does not show, so the bench fails these cases on the edge at which clk_trk is found, and no short
phase is seen.

With ``hold_start_unfixed`` the ``legacy``, ``reset_trk`` and ``ring`` runs fail. All 80 release returns and the 8
held selects of the scan restarts fail on a first clk_leg pulse before the hold's earliest first switch allows it::

   release return: 80 of 80 cases failed
   release return:   edge order in 80, first in write of 0, phase 0 (...): clk_trk's first clk_leg pulse at
   1682029.170 ns comes before 1682089.170 ns, the fifth rising edge of clk_leg or the third after the earliest first
   switch of the hold at 1682067.770 ns
   scan restart: 8 of 24 cases failed
   clock start: 16 of 32 starts failed
   start sweep: 201 of 201 starts of clk_nat from -60.00 to 40.00 ns of the third clk_ring edge failed
   both clocks late: 53 of 54 cases failed
   long absence: 2 of 4 cases failed

.. table:: Failed cases of the new groups (release returns of 80, scan restarts of 24)

   ===================================  ==============  =============  =================================
   RTL and bench                        release return  scan restart   runs failed
   ===================================  ==============  =============  =================================
   patch, bench before                  not run         not run        none
   patch                                0               0              none
   patch without the scan tie, before   not run         not run        none
   patch without the scan tie           0               19             ``ring``
   ``hold_start_unfixed``               80              8              ``legacy``, ``reset_trk``, ``ring``
   ===================================  ==============  =============  =================================

Not run
~~~~~~~

The bench runs the RTL without delays, and no synchronizer goes metastable. A release in shift mode with two or more
clk_scan edges before the exit, and an exit with clk_scan low, were not run. Coverage, mutants and the netlist
simulations were not run with the new cases.

Release 1.5
-----------

The same checks ran on the synthesis of the patched RTL before the layout, as a flat netlist written by
``scripts/netlist.py`` from the flow's synthesis, and then on the sign-off netlist and parasitics of the release
run (``runs/release_1_5.rst``). The synthesis of release 1.4's RTL, with the spares' base flow, still fails 90 of
the 2,068 cases at zero delay, all in the first 528::

   cases: 2068, failed: 90
   narrowest low pulse 0.050 ns at the merge gate: clk_nat late 4.050 ns after the third clk_ring edge, select 1, phase 2

.. table:: Failed cases of ``check-clock-start`` and ``check-clock-start-timed``, 2,068 cases

   ================================================  ==========  ===========  ====