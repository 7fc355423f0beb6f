deskew_top: route and GDS with the routed partition's views
============================================================

The top was built from synthesis to GDS with the views of the partition's second build (runs
``track_quad_route.rst``), written from its routed database with extracted parasitics, one corner a session.
The flow was that of commit cc6bd70, with the routing hooks of commit d6beb24 (``deskew_top_route.rst``):
hold repaired after the tree with 0.08 ns of margin, both in the native mode and in the session that reads
shift mode beside it, antenna cells beside the partitions' pins before global routing, and detailed routing on
eight threads.

Global routing ended with no overflow after its extra iterations; TopMetal1 carried 275 of its 51,366
resources, since the partitions block Metal1 to Metal5 and the top's signals stay in the north strip and the
side regions. Detailed routing reached no violation, and the antenna repair took two more rounds (24
violations and 51 diodes, then 3 and 6) in 53 minutes in all::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The flow's stage for the final report was started through ``make final-deskew_top`` and began the global route
again, because a routing hook had been committed after the route (ORFS rebuilds by file date); it was stopped,
and the final report and the GDS were written from the routed database with ``do-finish`` and
``do-gds-merged``.

.. table:: Worst slack after extraction, native constraints of the flow, both corners in one session, ns

   =========  =======================  ==========================  =========
   corner     setup, paths from        setup, every other path     hold
              ``scan_en``
   =========  =======================  ==========================  =========
   slow       -0.392                   +0.320                      +0.204
   fast       +1.878                   +2.317                      +0.040
   =========  =======================  ==========================  =========

The native mode holds ``scan_en`` at 0, so the paths from it are not timed there. The routed top holds 25,326
standard cells before fill (514,885 um2) beside the four partitions. Its whole sign-off run is recorded in the
runs table when it ends.

Its whole sign-off run passed 23 checks and failed ``electrical``, ``slack`` (setup -0.125 ns at the slow
corner on one estimator path, output hold -0.011 ns at the fast corner on ``ring_out_data[0]``), ``gatesim``
(every run of the final netlist from the random start of seed 2) and ``clocks`` (clk_scan port skew 1.75 ns
at the ring's registers in shift mode). The static drop was 0.13% on VDD and 0.07% on VSS. Of its DRC decks,
the front-end, well and back-end ones had found nothing and the others were still running when the session's
runs were stopped, so ``drc``, ``levels`` and the figures of its report
were not written. Each failure stands in the pending list.
