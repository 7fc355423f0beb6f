deskew_top: route with a larger hold margin
===========================================

The second route (``deskew_top_route_capacitance.rst``) missed hold at the fast corner by 2 ps on
``ring_out_data[6]``, whose 3.0 ns hold margin for shift mode is met by a chain of ten delay cells. This
run repeated it with the flow of commit b2c0390, which gave the repair at global routing a hold margin of
0.08 ns in place of the flow's 0.03.

Global routing again ended with no overflow. Repair inserted 84 hold buffers (15 before) and left the fast
corner at +0.080 ns of hold in the flow's reading. Detailed routing reached zero violations in its fourth
iteration (9,968, 1,681, 1,382, 12, 0) after 1,052 s, and antenna repair took three rounds (52, 39 and 4
diodes) to a clean check. The step took 41 min 25 s. Its CPU time was 5.4 times its elapsed time, against
3.6 in the two earlier routes, although the hook pinned four threads, and the cause was not found.

.. table:: Native mode on the extracted parasitics, one corner a session, ns

   ======  =================  =================  =================  =================
   run     slow setup         slow hold          fast setup         fast hold
   ======  =================  =================  =================  =================
   second  +0.689 (clk_trk)   +0.187 (clk_trk)   +2.143 (clk_trk)   -0.002 (clk_ring)
   this    +0.655 (clk_trk)   +0.200 (clk_trk)   +2.134 (clk_trk)   -0.010 (clk_ring)
   ======  =================  =================  =================  =================

The miss stays, on the same chain with the same cells::

   hold8700/X (sg13g2_dlygate4sd3_1)   0.078 pF   0.367 ns
   output external delay                          3.000    3.482
   slack -0.010

The repair added no cell to this chain, so its slack at global routing was above 0.08 ns, and the extracted
chain is at least 0.09 ns faster than the global-route estimate made it. A margin covers such an error only if
it is larger than the error on every path, which would add delay cells over the whole design. The extracted
design also breaks the fanout limit once, on ``net7905`` (17 loads, 11 of them diodes from the flow's
antenna repair after detailed routing). The margin was taken out again, and the second route stays the best
database. The remaining hold miss needs a hold repair on the extracted parasitics, for example in an ECO
step after detailed routing, or a hold margin on the ring outputs that the chain's own error does not take
away.
