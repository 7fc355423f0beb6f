deskew_top: clock tree against views from the partition's tree
==============================================================

After the first trial, the partition's views were written from its database after the tree
(``VIEW_SOURCE=4_cts``). Their arcs then carry the partition's own insertion, for example::

   pin("rd_data[0]") ... related_pin : "clk_fmt"; ... values("2.23610, ...")

The top was synthesized again with them (the RTL now at aa266ea, with ``INTERVALS`` at 8), placed and taken
through the tree. The tree step ended in three minutes::

   [INFO RSZ-0099] Repairing 2378 out of 2378 (100.00%) violating endpoints...
       final |       5 |     182 |       15 |      0 |     0 |    +0.0% |   -0.780 |       -0.8 |      -31.9 |    105 | u_quad2/scan_en
   [INFO RSZ-0032] Inserted 131 hold buffers.

The misses that remain in the flow's own reading are on ``scan_en``, which the native and legacy modes hold
at 0. The tree balances each clock against the partitions' insertion, so the top's registers see a mean
arrival of 4.08 ns on clk_trk, 3.34 ns on clk_fmt and 1.29 ns on clk_ring at the slow corner, within the
5.1 ns limit.

.. table:: Worst slack of the top after the tree, placement parasitics, ns

   ======  =========  ==========  =========  ==========
   mode    slow WNS   slow hold   fast WNS   fast hold
   ======  =========  ==========  =========  ==========
   native  +0.572     +0.048      +1.868     +0.030
   legacy  +1.032     +0.048      +2.956     +0.030
   shift   +5.524     -2.387      +6.640     -1.278
   ======  =========  ==========  =========  ==========

Shift mode misses hold::

   u_bridge_fmt/u_request_sync/stage1$_DFF_PN0_/D (sg13g2_dfrbpq_1)    5.15    2.77   -2.39 (VIOLATED)
   u_bridge_fmt/access_address[15]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    5.00    3.00   -1.99 (VIOLATED)

In shift mode ``clk_scan`` drives all three of the top's trees, which the tree builder made 4.08, 3.34 and
1.29 ns long, so every functional crossing from the ring to the clk_fmt or clk_trk registers becomes a path
on one clock with up to 2.8 ns of skew. The D pins of scan flip-flops are not captured while ``scan_en``
is high, but the kit's Liberty gives their hold checks no condition on ``SCE``, so they are timed all the
same. The answers tried are recorded in ``deskew_top_shift_hold.rst``. Shift-mode hold at the top is open.
