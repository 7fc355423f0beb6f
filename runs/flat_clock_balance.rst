Flat clock balance and shift-mode port hold
===========================================

Release 1.3 passes the sign-off command at both levels, but the block timed flat misses hold in shift mode at
the fast corner by 0.009 ns, from ``scan_in[18]`` into ``u_reset_ring/stage2``, the first register of chain 18.
This record measures the cause on the release 1.3 databases, gives the change that follows from it, and the
runs that judged the change.

Every figure in the first part comes from ``make flat-clocks`` (``scripts/flat_clocks.tcl``) on the netlists and
extracted parasitics of the release 1.3 run of ``make signoff`` (commit cd3c728), one mode and corner a
session, with the project's constraints. Times are the late arrival of the rising edge at the register clock
pins, with the 5% derates of the constraints. ``FLAT_CLOCKS_ALONE=1`` reads the top alone with the partition's
Liberty models of the flow, as the top's sign-off run reads it.

The failing path on release 1.3
-------------------------------

Flat, shift mode, fast corner::

   Startpoint: scan_in[18] (input port clocked by clk_scan)
   Endpoint: u_reset_ring/stage2$_DFF_PN0_
   reference u_velocity_estimator/g_track[14].intervals[43]$_DFF_PN0_/CLK   early 1.165
   scan_in[18] -> hold9198 (sg13g2_dlygate4sd3_1) -> input8206 (sg13g2_buf_4) -> SCD
   u_reset_ring/stage2$_DFF_PN0_/SCD    required 1.496    actual 1.487    slack -0.009 (VIOLATED)

The top's own sign-off run times the same path at +0.0185 ns. Its reference is
``u_velocity_estimator/quotient[7]``, whose clock arrives at 1.192 ns, and the capture register's clock arrives
at 1.541 ns, behind the ring's tree and the three delay cells on clk_scan ahead of the ring's scan clock mux::

   1.1923 ^ u_velocity_estimator/quotient[7]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
   1.5142   data arrival time
   1.5414 ^ u_reset_ring/stage2$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   1.4957   data required time
   0.0185   slack (MET)

The two readings differ only in the reference register. Flat, the mean arrival of clk_scan also counts the
6,980 partition registers, whose mean arrives earlier than the top's (below), so the reference moves 0.021 to
0.027 ns earlier and the hold slack falls by as much. In both readings this is the only port path in shift mode
with less than 0.05 ns of hold slack, at either corner, and no output has one.

No step of the flow repaired this path. The flow repairs shift-mode hold in one session with the native mode
(``flow/common/shift_mode.tcl``, margin 0.12 ns), where the top's constraints left the ports out of shift mode.
The ECO's shift-mode search reads the routed top alone with a margin of 0.03 ns and read the path above it.

Clock arrivals by level
-----------------------

.. table:: Register clock arrivals in flat timing, release 1.3, slow corner, ns

   ==========  ============  ============  ================================  ========  ========
   clock       level         registers     mean                              earliest  latest
   ==========  ============  ============  ================================  ========  ========
   clk_trk     top           2,541         3.403                             3.150     3.530
   clk_trk     u_quad0 to 3  1,574 each    3.275, 3.251, 3.355, 3.347        3.055     3.459
   clk_fmt     top           1,843         2.901                             2.733     3.202
   clk_fmt     u_quad0 to 3  171 each      2.854, 2.819, 2.889, 2.841        2.673     3.136
   clk_scan    top, shift    4,474         3.159                             2.890     3.862
   clk_scan    u_quad0 to 3  1,745 each    3.024, 2.999, 3.100, 3.087        2.794     3.393
   ==========  ============  ============  ================================  ========  ========

The partitions' clk_trk registers arrive 0.096 ns before the top's on average (0.048 to 0.152 ns by copy), and
their clk_fmt registers 0.050 ns before. Legacy mode gives the same figures.

The top's clock balance brings the partitions' pins to the top registers' mean arrival less the partition's
mean insertion, which it read from the partition's views: 1.475 ns on clk_trk and 1.379 ns on clk_fmt. The
views measured them with ``sg13g2_buf_4`` driving each clock pin, as the hand-off constraints give every port.
The top drives those pins from its own trunk of ``sg13g2_buf_16``, one branch buffer for two pins.

.. table:: Partition clock pins on release 1.3, slow corner, ns

   ===========  ============================  ==============================  ===================
   pin          top alone: arrival, slew      flat: partition's first loads   flat insertion
   ===========  ============================  ==============================  ===================
   u_quad0 trk  1.906, 0.197                  1.945, 0.253                    1.369 from the pin
   u_quad1 trk  1.889, 0.183                  1.929, 0.232                    1.362
   u_quad2 trk  1.967, 0.223                  2.011, 0.290                    1.388
   u_quad3 trk  1.962, 0.217                  2.005, 0.283                    1.385
   u_quad0 fmt  1.573, 0.199                  1.575 to 1.611                  1.281
   u_quad1 fmt  1.549, 0.179                  1.551 to 1.587                  1.270
   u_quad2 fmt  1.596, 0.216                  1.599 to 1.635                  1.293
   u_quad3 fmt  1.564, 0.187                  1.565 to 1.602                  1.277
   ===========  ============================  ==============================  ===================

The insertion from the pin is the flat register mean less the pin's arrival in the top's own reading. It is
about 0.1 ns under the figure that the balance read, because a driving cell's own delay into the pin's load was
counted in the views and is not there at the top. The tree step's estimate also saw the pins late: 1.975 to
1.980 ns on clk_trk, where the routed top gives 1.889 to 1.967 ns. The estimate gives every clock wire the
platform's clock resistance of 2.49 ohm/um, and the router laid the trunk nets on Metal3 (1.54 ohm/um) and
Metal5 (0.68 ohm/um), read from the final DEF. The tree step saw the four pins within 0.005 ns, and once routed
the west branch arrives up to 0.078 ns before the east one. The east branch net of clk_trk has 784 um of wire
against the west's 692 um, and the clk_trk centre net runs 815 um of its 1,603 um on Metal3, where the clk_fmt
centre net runs 1,310 um of 1,330 um on Metal5.

Skew across the levels, from ``check-clock-tree`` on the same run, is 0.475 ns on clk_trk (3.530 ns at the top,
3.055 ns in u_quad1) and 0.529 ns on clk_fmt (3.202 ns at the top, 2.673 ns in u_quad1).

References of the port budgets
------------------------------

The interface specification gives every port time at the port flops, and the chip balances its tree to the
block's. The budgets count from the register nearest the mean arrival of the port's clock, which the hand-off
constraints name as the reference pin.

.. table:: Port references and port flops, release 1.3, slow corner (shift mode at the fast corner), ns

   ==================  =========  ================================  ================================  ===================
   port group          clock      flat reference                    top alone                         port flops, mean
   ==================  =========  ================================  ================================  ===================
   detector inputs     clk_trk    u_quad3 register, 3.333           top estimator register, 3.395     3.371 (208 flops)
   detector outputs    clk_trk    same                              same                              3.374 (176 flops)
   formatter ports     clk_fmt    column merge register, 2.889      column merge register, 2.894      2.814 and 2.812
   ring ports          clk_ring   u_reset_ring/stage2, 1.570        same                              1.550 and 1.580
   scan ports, shift   clk_scan   estimator register, 1.345         column merge register, 1.368      1.317 and 1.364
   ==================  =========  ================================  ================================  ===================

The detector port flops lie in the partitions, between 3.223 and 3.459 ns. Each group's flops lie within
0.08 ns of its reference in both readings.

The change
----------

The partition's views now give its mean register insertion as a table over the transition at the clock pin,
with no driving cell (``flow/common/views.tcl``). Its Liberty models and abstract are unchanged byte for byte,
and so is its database. Only the top's clock balance reads the table.

.. table:: Partition insertion from the pin, slow corner, ns

   ==========  =====  =====  =====  =====  =====  =====  =====  =====
   transition  0.05   0.10   0.15   0.20   0.25   0.30   0.40   0.50
   ==========  =====  =====  =====  =====  =====  =====  =====  =====
   clk_trk     1.285  1.309  1.329  1.348  1.367  1.381  1.408  1.434
   clk_fmt     1.201  1.225  1.246  1.265  1.284  1.300  1.326  1.352
   ==========  =====  =====  =====  =====  =====  =====  =====  =====

The clock balance adds, for each partition pin, the table's insertion at the pin's own transition to its
arrival, and lengthens the delay line until the four partitions' mean is no more than 0.05 ns short of the top
registers' mean. A stage moves the pins by 0.099 to 0.112 ns at the tree step, so the resolution at the tree
step's estimate is about half a stage, 0.05 ns. The hand-off views are written as before, from the hand-off
constraints with ``sg13g2_buf_4`` driving each port.

A session of shift mode alone now picks the register that the scan ports count from, after the wires are
estimated, and the two-mode hold repair gives the ring ports and chain 18's scan ports their shift-mode delays
from it. A first version gave every port its shift-mode delays. On that trial the repair put a 0.622 ns delay
cell on ``fmt_ready``, whose native setup to ``u_column_merge/column_taken`` fell from +0.539 to -0.067 ns,
because once shift mode is read the session's native scenes report no path (review finding AA1). The ports
with native budgets on clk_trk and clk_fmt keep their shift-mode hold to the sign-off reading. The change was
reviewed on that trial before the second version (findings AA1 to AA6 of ``doc/design_review.rst``).

Trials
------

Both trials started from the release 1.3 databases with the new views and rebuilt the top from its tree step.
Flat figures come from ``scripts/check_flat_timing.py`` and ``make flat-clocks`` on the partition's release 1.3
netlist and parasitics and the top's database, with placement-estimated parasitics at the tree step and
OpenRCX extraction (capacitance times 1.12 slow, 0.88 fast, as the ECO stage reads it) after routing. The same
extraction on release 1.3's final top gives the flat check's figures of its release run to the picosecond.

.. code-block:: text

   clock balance: clk_fmt trunk with 4 delay stages, pins 1.624 1.625 1.629 1.630 ns, transitions 0.245 0.246 0.245 0.246 ns, partitions' mean 2.909 ns, top registers' mean 2.984 ns
   clock balance: clk_fmt trunk with 5 delay stages, pins 1.724 1.724 1.728 1.729 ns, transitions 0.245 0.246 0.245 0.246 ns, partitions' mean 3.008 ns, top registers' mean 2.984 ns
   clock balance: clk_trk trunk with 2 delay stages, pins 1.975 1.975 1.979 1.980 ns, transitions 0.263 0.264 0.263 0.264 ns, partitions' mean 3.348 ns, top registers' mean 3.405 ns
   clock balance: clk_trk trunk with 3 delay stages, pins 2.074 2.075 2.078 2.079 ns, transitions 0.263 0.264 0.263 0.264 ns, partitions' mean 3.447 ns, top registers' mean 3.405 ns
   shift reference: u_aligner/moved[14]$_DFF_PN0_/CLK, -0.005 ns from clk_scan's mean arrival of 3.030 ns at the slow corner
   shift reference: u_aligner/moved[14]$_DFF_PN0_/CLK, 0.006 ns from clk_scan's mean arrival of 1.410 ns at the fast corner

Each trunk gets one stage more than in release 1.3 (3 on clk_trk, 5 on clk_fmt).

.. table:: Partitions' mean register arrival less the top's, flat, slow corner, ns

   =====================================  ========  ========
   database                               clk_trk   clk_fmt
   =====================================  ========  ========
   release 1.3, tree step                 -0.014    -0.039
   release 1.3, final                     -0.096    -0.050
   first trial, tree step                 +0.087    +0.060
   first trial, routed, before the ECO    +0.033    +0.108
   =====================================  ========  ========

From the tree step to routing the top's clk_fmt registers came 0.09 ns earlier in both release 1.3 and the trial
(2.993 ns at the tree step, 2.901 and 2.905 ns routed), where the trunk's pins moved by -0.05 ns in release 1.3 and hardly at all in the
trial. So clk_trk lands within the tree step's resolution, and clk_fmt lands about one stage late. At the fast
corner the trial's partitions arrive 0.048 ns (clk_fmt) and 0.021 ns (clk_trk) after the top's registers.

The second trial, with the ports of the flow's shift reading cut to the clk_ring ones, gave flat setup
+0.185 ns and hold +0.046 ns native, and shift-mode hold +0.004 ns at ``ring_in_data[4]`` on the top's extraction
(the sign-off parasitics later gave +0.033 ns). Its ring input paths show why the repair at the tree step
leaves them: the estimate there gave their long nets about 0.9 ns more delay than the routed wires, so their
shift-mode hold read +0.33 ns at the tree step and -0.26 ns before the ECO, which repaired them to its margin of
0.03 ns.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of e3e88cb whose ``build/`` began empty. The
partition's database came out equal to release 1.3's by content hash (its GDS differs only in the date stamps
of its structures, and its synthesized netlist in the source paths). The partition's sign-off run passed. The
top's sign-off run stopped at once with::

   SIGNOFF ERROR: build/signoff/deskew_top holds files that signoff did not write; give another --out

because a process of an earlier, aborted run of the same clone path had written into that folder. The folder
was emptied, and ``make signoff-deskew_top SIGNOFF_FLAGS=--record`` and ``make checks`` ran in the same clone,
with every flow stage current by its stamps. The run took 76 minutes to the end of the checks that could run,
and the top's sign-off and the checks 27 minutes more.

.. code-block:: text

   SIGNOFF PASS track_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS deskew_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   CHECK flat-timing PASS
   CHECK clock-tree PASS
   CHECK clock-mux-timed FAIL ... sink u_velocity_estimator/high_in[24]$_DFF_PN0_/CLK, slow corner: pulse of 3.608 ns ...
   checks failed: clock-mux-timed

.. table:: Release 1.3 and release 1.4, slow corner unless named, ns

   ====================================================  ======================  ======================
   figure                                                release 1.3             release 1.4
   ====================================================  ======================  ======================
   flat setup, worst mode                                +0.257                  +0.185
   flat hold, worst mode, fast corner                    -0.009 (shift)          +0.033 (shift)
   top's own hold, fast corner                           +0.019                  +0.024
   worst shift-mode port hold, top and flat              +0.019 and -0.009       +0.024 and +0.033
   partitions' mean less the top's, clk_trk              -0.096                  +0.043
   partitions' mean less the top's, clk_fmt              -0.050                  +0.106
   clk_trk insertion and skew across the levels          3.530 and 0.475         3.585 and 0.428
   clk_fmt insertion and skew across the levels          3.202 and 0.529         3.295 and 0.554
   top's workload power, mW                              99.05                   99.12
   ====================================================  ======================  ======================

The release run's register arrivals equal the second trial's to the picosecond. clk_trk lands
within the balance step's resolution, 0.05 ns at the tree step's estimate. clk_fmt lands one stage late,
because from the tree step to routing the top's own clk_fmt registers came 0.09 ns earlier while the trunk's
pins did not, as the first trial showed. That is a change of the estimate, not of the insertion that the top
read, and no correction was tried on the routed database. In flat shift mode the reference at the fast corner is
now a partition register, 1.383 ns against the top registers' mean of 1.368 ns, and every port path keeps at
least 0.033 ns of hold.

Not run on release 1.4: the top's full DRC deck, and ``make hold-need-deskew_top`` with the shift reference.
