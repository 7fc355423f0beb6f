deskew_top: first clock tree trial
==================================

The top was taken past placement once, to see its constraints after the tree. The partitions were timed by
views written from the placed partition, that is with ideal clocks inside. The tree builder found::

   [INFO CTS-0011]  Clock net "clock_trk" for macros has 21 sinks.
   [INFO CTS-0011]  Clock net "clock_trk_regs" for registers has 605 sinks.
   [INFO CTS-0011]  Clock net "clock_fmt" for macros has 8 sinks.
   [INFO CTS-0011]  Clock net "clock_fmt_regs" for registers has 666 sinks.

so it put the partitions' clock pins on a separate macro tree. Timing repair after the tree then read::

   [INFO RSZ-0099] Repairing 3061 out of 3061 (100.00%) violating endpoints...
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -5.847 |      -57.7 |    -3172.2 |   3061 | u_quad1/scan_en
   [INFO RSZ-0046] Found 1263 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -3.445 | -802.776 | u_velocity_estimator/g_track[4].intervals[8]$_DFF_PN0_/D

and was stopped after half an hour, still near -4.0 ns of setup slack and -3.2 ns of hold slack.

The partition views carried no clock latency of their own, and the tree reached the partition pins on a path
of its own with no regard for the 1.4 ns that the partition's tree adds behind each pin. The clock edges at
the partitions' registers and at the top's registers were therefore several ns apart, which shows as setup
misses into the partitions and hold misses from them.

The top's tree therefore waits for views written after the partition's own tree (``VIEW_SOURCE=4_cts``),
which carry that latency in their arcs, and for a tree that reaches the partition pins earlier than the top's
registers by the partition's insertion, as the plan's clock tree sets out. Neither is built yet, so the top's
figures in the run table stop at placement.
