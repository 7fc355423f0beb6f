deskew_top: port buffers, clock roots and the shift-mode scan clock
===================================================================

The fourth top build answers the misses of the third one's sign-off run. It was built from synthesis to GDS
with the flow of commit a3225d4 on the partition's fourth build (``track_quad_route.rst``), whose views were
written from its routed database with extracted parasitics, one corner a session.

.. table:: Changes and the misses that asked for them

   ==============================================  ==================================================================
   change                                          miss of the third build
   ==============================================  ==================================================================
   partitions five rows above the core's edge,     384 detector ports without a buffer (``port_buffers``)
   detector port buffers kept in the two rows
   a buf_4 beside each of the 944 partition        2.973 ns slew on two cfg_rdata nets driven by a partition pin
   outputs off the south edge
   or2_2 for the clock mux's merge, mux2_2 for     clk_trk insertion 5.33 ns across the levels, 1.0 ns edges at the
   the scan muxes, clk_trk scan mux beside the     merge
   merge
   three delay cells on clk_scan ahead of the      shift-mode port registers of the ring 1.75 ns from the mean
   ring's scan mux                                 arrival, against 1.2 ns
   0.4 ns setup and 20% slew margins in repair     -0.125 ns on the estimator's step to first path
   0.12 ns hold margin                             -0.011 ns output hold on ring_out_data[0]
   ==============================================  ==================================================================

The flow took an hour from synthesis to GDS on eight threads. Placement buffered the 944 partition outputs,
the tree step added 890 hold buffers in the native mode and the shift-mode session 400 more. Global routing
ended with no overflow after 27 antenna diodes, and detailed routing with no violation and no antenna after
three rounds of diodes::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

.. table:: Worst slack in the flow's own reading, native mode, both corners in one session, ns

   ======================  =======================  ==========================  =========
   stage, corner           setup, paths from        setup, every other path     hold
                           ``scan_en``
   ======================  =======================  ==========================  =========
   global route, slow      -0.385                   +0.407                      +0.302
   global route, fast      +1.854                   +2.141                      +0.118
   extracted, slow         -0.294                   +0.705                      +0.240
   extracted, fast         +1.937                   +2.275                      +0.013
   ======================  =======================  ==========================  =========

The native mode holds ``scan_en`` at 0, so the paths from it are not timed there. The routed top holds
26,771 standard cells before fill (536,727 um2). After extraction ``ring_out_data[0]`` keeps only 13 ps of
its 0.12 ns hold margin, so the hold chain that repair built on it at the tree step still extracts faster
than its estimate.

Sign-off run
------------

Its whole sign-off run (``signoff run signoff/deskew_top.toml --record``) judged every mode at the slow,
typical and fast corners in three hours, two of them in the kit's DRC decks. It passed 25 checks, DRC, LVS,
``routing``, ``bench``, ``crossings``, ``sdc`` and ``ir`` among them, and failed ``electrical``, ``slack`` and
``clocks``; ``levels`` stays open while the partition is not signed off, and ``gatesim`` failed only on the
pending row of the third build's miss, which it found mended (the testbench now judges the power-on reset once
it has acted)::

   SIGNOFF FAIL deskew_top (not signed off): 25 passed; failed: gatesim, slack, clocks, electrical; open: levels

.. table:: Misses of the third build and of the fourth

   =================================  =============================================  ==============================================
   item                               third build                                    fourth build
   =================================  =============================================  ==============================================
   port buffers                       384 detector ports without one                 none
   slew                               2.973 ns on two cfg_rdata nets                 none
   setup, native, slow                -0.125 ns, estimator                           +0.523 ns
   output hold, fast                  -0.011 ns, ring_out_data[0]                    -0.042 ns, ring_out_data[0]
   shift-mode port skew               1.75 ns at the ring against 1.2 ns             none
   gate simulation                    every run from the random start of seed 2      none
   capacitance                        none                                           323.3 fF on scan_in[17]'s buf_1, against 300
   clock pin slew, typical            none                                           190.5 ps on 3 of 4,481 pins, against 150
   DRC                                not ended                                      none
   =================================  =============================================  ==============================================

The output hold miss comes from the -3.0 ns hold budget that the ring's outputs had for the shift mode's
clock skew, which the delay cells have removed. With the constraints of commit f8feced, which return it to
0 ns, a slack-only run on the same database passes every item, with +0.197 ns of output hold at the fast
corner. The three stray clock pins hang on a level-5 clk_fmt buffer 950 um away. One DRC deck's log lists five
minimum-area markers (M4.d at the same place near the north edge of every partition copy, M3.d once over
u_quad2), all inside the partitions, which the check takes as checked by their own run, whose decks found none.
The static drop was 0.07% on VDD and 0.09% on VSS, and worst hold at the registers +0.065 ns at the fast
corner.

Clock roots at the strip's centre, to the tree step
---------------------------------------------------

Review finding U3 showed that the tree step had moved the clk_trk scan mux 716 um from the merge, and that the
merge stood at x = 764.6 instead of below the clock pins. The flow now places the clock mux's two gates, the
merge and the three scan muxes in one row at the strip's centre, 26 um below the core's north edge, and keeps
them FIRM, and it gives the scan inputs buf_4 port buffers (review U5). A build of that flow to the tree step
kept them there. The own clock-tree check on its tree-step database, with placement estimates at the top and
the partition's extracted fourth build, gave:

.. table:: Clock figures at the tree step, native mode, slow corner, ns (estimates at the top)

   ===============================  ====================  ====================
   flow                             clk_trk insertion,    clk_fmt insertion,
                                    skew                  skew
   ===============================  ====================  ====================
   fourth build (commit a3225d4)    5.011, 0.494          3.444, 0.676
   clock roots at the centre        4.554, 0.511          3.123, 0.715
   the same with clock wire repair  4.574, 0.704          3.321, 0.991
   ===============================  ====================  ====================

The fourth build's sign-off reading of the same figures was 4.906 and 0.502 ns for clk_trk and 3.288 and 0.594
ns for clk_fmt, so the estimates at the tree step run up to 0.1 ns over it. The roots at the centre take 0.46 ns
off clk_trk's insertion, whose margin to 5.1 ns was 0.19 ns. A repair of clock wires over 300 um
(``repair_clock_nets``, 117 buffers on 63 nets), tried for the three stray clock pins, unbalanced the tree and
is not kept. This flow has not been routed.
