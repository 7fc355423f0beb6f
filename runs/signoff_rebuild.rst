Rebuilds by make signoff
========================

``make signoff SIGNOFF_FLAGS=--record`` rebuilds both levels from a clean checkout to GDS, writes the
partition's views one corner a session, runs the sign-off command on the partition beside the top's build,
then on the top, and ends with the project's own checks. Each run below was made in a fresh clone with an
empty ``build/`` and 8 threads for the flow.

First rebuild, commit 53046a1
-----------------------------

The first rebuild took 125 minutes from synthesis of the partition to the last check. The partition came out
as the fourth build had (the same detailed routing log, pass for pass, and the same figures), and its run
stayed open on its three pending rows. The top is the first build of the flow with the straps that reach the
stubs below the partitions, the ring outputs' hold budget of 0 ns, the clock roots held at the strip's centre
and the buf_4 scan input buffers. Its DRC ran the kit's main rules only, as a release does::

   SIGNOFF OPEN track_quad (not signed off): 25 passed; open: slack, clocks, electrical
   SIGNOFF FAIL deskew_top (not signed off): 26 passed; failed: slack, electrical; open: clocks, levels
   note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

``electrical`` failed only on the pending row of scan_in[17]'s port buffer, which the buf_4 has mended. The
new misses are two fast-corner hold paths and the clk_fmt skew across the levels::

   fail hold/native/fast_1p32V_m40C: -0.004472 ns (at least 0), u_clock_mux/u_nat_enable/Q to u_clock_mux/u_nat_gate/GATE; 1 of 9031 endpoints miss
   CHECK clock-tree FAIL native clk_fmt skew 0.844 ns, over 0.7 ns, latest in u_quad2
   CHECK flat-timing FAIL hold -0.015 ns in native at the fast corner; hold -0.015 ns in legacy at the fast corner; hold -0.043 ns in shift at the fast corner

The clock roots now stand FIRM at the strip's centre, but the mux's enable flops and synchronizers stayed
690 um to the west, where global placement had put the gates. The enable's 700 um wire (112 fF) slowed its
own edge enough that the flow's estimate saw no hold miss at the gate, which the tree reaches through seven
delay buffers. The second path in shift mode runs from u_position_snapshot/request_column[7] (clk_fmt) to the
functional input of rd_column_trk[7] (clk_trk), which the shift mode times because both domains then run on
clk_scan (-0.003 ns in the top's run, -0.043 ns flat).

The clk_fmt skew comes from the top's own registers. They span 2.32 to 2.92 ns, the earliest in the
aligner, while the partitions' clk_fmt sinks span 2.72 to 3.16 ns. The partition's Liberty view gives its
clk_fmt tree 1.02 ns, where the sign-off extraction gives a mean of 1.22 ns, so the top's tree step balanced
the partition pins about 0.2 ns early. Several of the earliest top registers hang on upper-level buffers.

.. table:: Fourth builds against the first rebuild

   ==================================  ==========================  ==========================
   figure                              fourth builds               first rebuild
   ==================================  ==========================  ==========================
   top setup slack, slow               +0.523 ns                   +0.454 ns
   top hold slack, fast                -0.042 ns (output)          -0.004 ns (clock mux gate)
   top clock pin slew, typical         190.5 ps                    172.1 ps
   worst load against 300 fF           323.3 fF (scan_in[17])      274.2 fF (u_aligner)
   top static IR drop                  0.069% and 0.087%           0.073% on each rail
   clk_trk insertion, skew             4.906 ns, 0.502 ns          4.506 ns, 0.512 ns
   clk_fmt insertion, skew             3.288 ns, 0.594 ns          3.162 ns, 0.844 ns
   flat hold, fast                     -0.001 ns                   -0.043 ns (shift)
   top placed cells                    26,771                      26,527
   top DRC, LVS                        clean, clean                clean (main rules), clean
   ==================================  ==========================  ==========================

The clock mux's flops now follow its gates into the row below them (commit 94d6266). The stray clock pins
get leaf buffers of their own at the tree step (commit c8682cf), which also moves the earliest aligner
registers later. The partition's misses are answered by its sixth build (``track_quad_route.rst``).
