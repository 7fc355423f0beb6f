Clock mux duty cycle
====================

The specification asks that clk_trk show no pulse under 3.75 ns in netlist simulation. That is exactly half
the native period, so any difference between the delays of a rising and a falling edge from the pad to a
point of clk_trk puts one of its two phases under the limit. The timed check (``check-clock-mux-timed``)
measures both phases with the sign-off SDF at the slow and fast corners, at the mux output where clk_trk is
defined, at the scan clock mux, and at the tree's sinks where the fall lags or leads the rise most.

On the third rebuild every stage delayed a falling edge more than a rising one: at the slow corner the fall
lagged by 0.080 ns at the merge output, 0.134 ns at the scan mux and 0.272 ns at the worst sink, so the low
phase of clk_nat came out at 3.671, 3.617 and 3.479 ns there (3.717, 3.696 and 3.636 ns fast).

Attempts
--------

1. Merge and gate cells chosen for matched edges (``runs/clock_mux_phase.rst``). The OR merge became inverters
   into a NAND (``sg13g2_inv_8`` and ``sg13g2_nand2_2``), whose two inverting stages delay the two edges nearly
   alike: in sta on the third rebuild's loads the fall lag at the merge output went from +0.053 to -0.027 ns
   (slow) and from +0.020 to -0.012 ns (fast). A larger inverter would overcorrect and slow the gate's edge.
2. The pre-mux clock paths built by script (``flow/deskew_top/clock_balance.tcl``). The tree builder had
   reached each gate through six delay buffers from the pad, each with its own fall lag. Each gate now takes
   its pad clock through one pair of ``sg13g2_inv_4`` beside it, and the six buffers are gone.

3. clk_trk's tree from inverter pairs (commit 47a1734, taken out again in dadf9df). The tree builder takes
   buffers only, so the tree step replaced every buffer below clk_trk's scan clock mux by two inverters and
   sized the first of each pair by measurement. It is described below with its result.

Result
------

The clean rebuild of 9dabb29 carries both attempts. Its timed check (slow corner, rise and fall delays from the
clk_nat pad, within 6 ps of sta)::

   pass slow, u_clock_mux/u_merge/Y: clk_nat to clk_trk rise 0.522 to 0.522 ns over 3098 edges in simulation, 0.521 ns by sta (max)
   pass slow, u_clock_mux/u_merge/Y: clk_nat to clk_trk fall 0.482 to 0.482 ns over 3086 edges in simulation, 0.482 ns by sta (max)
   pass slow, u_scan_mux_trk/u_cell/X: clk_nat to clk_trk rise 0.926 to 0.926 ns over 3097 edges in simulation, 0.925 ns by sta (max)
   pass slow, u_scan_mux_trk/u_cell/X: clk_nat to clk_trk fall 0.931 to 0.931 ns over 3083 edges in simulation, 0.930 ns by sta (max)
   pass slow, u_velocity_estimator/low_in[21]$_DFF_PN0_/CLK: clk_nat to clk_trk rise 3.216 to 3.216 ns over 3089 edges in simulation, 3.210 ns by sta (max)
   pass slow, u_velocity_estimator/low_in[21]$_DFF_PN0_/CLK: clk_nat to clk_trk fall 3.355 to 3.355 ns over 3073 edges in simulation, 3.349 ns by sta (max)

.. table:: Narrowest clk_trk pulse in the native mode

   ========================  =================================  =================================
   place                     third rebuild, slow / fast         rebuild of 9dabb29, slow / fast
   ========================  =================================  =================================
   mux output                3.671 / 3.717 ns, low              3.710 / 3.733 ns, high
   scan clock mux output     3.617 / 3.696 ns, low              3.745 / 3.747 ns, low
   worst sink of the tree    3.479 / 3.636 ns, low              3.611 / 3.690 ns, low
   ========================  =================================  =================================

The merge now passes a falling edge 40 ps sooner than a rising one, more than the 27 ps that sta gave on the
third rebuild's loads, so the miss at the mux output moved to the high phase. At the scan clock mux the two
edges come out 5 ps apart. The tree's buffers add 0.139 ns of fall lag on the way to the worst sink. Switches
take at most 4.84 clk_leg cycles in the zero-delay simulation, which now passes. The check stays failing and
its row stays in ``signoff/pending``.

Third attempt, inverter pairs
-----------------------------

Tracing the rebuild of 9dabb29 with sta showed where the sinks' lag comes from. At the slow corner each
``sg13g2_buf_16`` adds about 9 ps of fall lag, and the estimator's worst sink lies behind 20 of them (nine delay
buffers that balance the top against the partitions, then the register tree). A chain of ten stages driving
10 fF each in the kit's slow Liberty gives these lags a stage:

.. table:: Fall less rise delay a stage, ten stages, 10 fF of wire each, slow corner

   ==========================  ===========  ================
   stage                       lag, ps      delay a stage, ns
   ==========================  ===========  ================
   ``buf_16``                  +8.4         0.100
   ``buf_8``                   +7.7         0.105
   ``inv_8`` then ``inv_16``   +5.9         0.090
   ``inv_16`` then ``inv_16``  +0.3         0.084
   ``inv_8`` then ``inv_8``    +0.3         0.086
   ==========================  ===========  ================

Two equal inverters cancel because each edge meets one rising and one falling output under the same load for
the drive. In the tree the loads differ from stage to stage, so the change (``flow/deskew_top/clock_balance.tcl``
at 47a1734) replaced each of the 702 buffers below the scan clock mux by two inverters, the second of the
buffer's size, and then sized the first one level of the tree at a time from the root. Each size from ``inv_2``
to ``inv_16`` was tried on the level, and each pair kept the size that brought the fall less rise delay from the
pad to its output nearest zero at the worse of the two corners. The trunk's delay line could now go ahead of
the top's tree as well, since the pairs moved the top's registers earlier. The review of the change (findings
X1 to X3 in ``doc/design_review.rst``) showed that an earlier form, which sized each pair on its own lag, left
the sinks spread from -0.050 to +0.008 ns, and that the ECO's leaf copy would overload a pair's middle net.
Both were fixed before the rebuild, and the review also showed that no sizing can hold every point within the
check's 1 ps.

The tree step of the clean rebuild of 47a1734 logged::

   clock balance: clk_trk first inverters by size inv_2 47, inv_8 453, inv_16 177, inv_4 25 over 20 levels
   clock balance: clk_trk pins 1.849 1.842 1.845 1.838 ns with the pairs sized, target 1.834 ns
   clock balance: clk_trk slow fall less rise delay +0.009 ns at the scan clock mux, +0.012 to +0.022 ns at the sinks
   clock balance: clk_trk fast fall less rise delay -0.024 ns at the scan clock mux, -0.023 to -0.016 ns at the sinks

The rebuild (``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone, the check scripts of 94f0a92 pulled in
before the checks ran) gave SIGNOFF PASS at both levels and this timed check::

   CHECK clock-mux-timed FAIL mux output u_clock_mux/u_merge/Y, slow corner: pulse of 3.714 ns on clk_trk, under 3.75 ns; scan mux output u_scan_mux_trk/u_cell/X, slow corner: pulse of 3.733 ns on clk_trk, under 3.75 ns; sink u_velocity_estimator/g_track[9].intervals[67]$_DFF_PN0_/CLK, slow corner: pulse of 3.726 ns on clk_trk, under 3.75 ns; ...

.. table:: Narrowest clk_trk pulse in the native mode with inverter pairs

   ========================  =================================  =================================
   place                     rebuild of 9dabb29, slow / fast    rebuild of 47a1734, slow / fast
   ========================  =================================  =================================
   mux output                3.710 / 3.733 ns, high             3.714 / 3.735 ns, high
   scan clock mux output     3.745 / 3.747 ns, low              3.733 / 3.743 ns, low
   worst sink of the tree    3.611 / 3.690 ns, low              3.726 / 3.743 ns, low
   ========================  =================================  =================================

The sinks came within 24 ps of the limit, but the narrowest pulse stays at the merge, which the pairs do not
touch, and the pairs' load moved the scan clock mux 12 ps further off. The rest of the rebuild cost more:

.. table:: Rebuilds of 9dabb29 and 47a1734

   ====================================  ======================  ======================
   figure                                9dabb29 (buffers)       47a1734 (pairs)
   ====================================  ======================  ======================
   top setup slack, slow                 +0.526 ns               +0.319 ns
   top hold slack, fast                  +0.048 ns               +0.048 ns
   top cell area                         539,850 um2             551,270 um2
   clk_trk insertion, skew               3.491 ns, 0.403 ns      3.521 ns, 0.468 ns
   flat setup, slow                      +0.389 ns               +0.032 ns
   flat hold, fast                       +0.003 ns (shift)       -0.129 ns (native)
   ====================================  ======================  ======================

The flat check failed on hold in every mode at both corners, 112 endpoints in native mode at the fast corner,
worst ``u_velocity_estimator/g_track[0].intervals[4]`` to the scan data pin of ``velocity[17]``. The flat check
reads the kit's Liberty files from the PDK (revision 0.1.4), which give each input pin a range of
capacitance, and sta takes the low end on early paths and the high end on late ones. The flow and the
sign-off command read the copies in the flow's platform (revision 0.1.3), with one value a pin. An inverter
pair puts two inputs where a buffer put one, and ``inv_16`` has 41 fF of input against 16 fF for ``buf_16``, so
the ranges took 0.22 ns off that path's hold slack, which is +0.090 ns in the top's own session with revision
0.1.3. Rerun with revision 0.1.3, the same
flat session gives +0.037 ns of hold in native mode at the fast corner for both rebuilds, and with revision
0.1.4 the rebuild of 9dabb29 gives +0.025 ns there.

The pairs were taken out again (dadf9df): they buy 4 ps at the mux output, which sets the narrowest pulse,
and leave the block's hold dependent on the Liberty revision. The miss stays listed with the figures of the
release rebuild of dadf9df, which are those of the rebuild of 9dabb29. After three attempts it rests on two causes: the merge's own edge difference,
and the specification's limit at exactly half the period, which leaves no room for any difference between
rise and fall delay.
