deskew_top: hold in shift mode
==============================

After the top's tree (run deskew_top clock tree 2), shift mode missed hold on paths between the top's three
clock domains. Four answers were tried on that database, each judged with the mode's own constraints at both
corners.

Plain tree
----------

::

   shift  clk_scan  min  wns   -2.387 tns    -84.486 endpoints 9720     (slow)
   shift  clk_scan  min  wns   -1.278 tns    -56.330 endpoints 9720     (fast)
   u_bridge_fmt/u_request_sync/stage1$_DFF_PN0_/D (sg13g2_dfrbpq_1)    5.15    2.77   -2.39 (VIOLATED)

The tree builder balanced each clock against the partitions' insertion, which gave mean register arrivals of
4.08 ns (clk_trk), 3.34 ns (clk_fmt) and 1.29 ns (clk_ring). In shift mode all three come from ``clk_scan``,
so a crossing from the ring into the clk_fmt registers is a path on one clock with about 2 ns of skew.

Delay at the roots
------------------

Delay cells (``sg13g2_dlygate4sd3_1``) after the clk_fmt and clk_ring scan muxes brought the means together::

   clock balance: clk_fmt mean arrival 4.261 ns after 2 delay cells, clk_trk at 4.089 ns
   clock balance: clk_ring mean arrival 4.079 ns after 5 delay cells, clk_trk at 4.089 ns
   shift  clk_scan  min  wns   -1.154 tns   -498.242 endpoints 9720     (slow)
   shift  clk_scan  min  wns   -0.610 tns   -276.436 endpoints 9720     (fast)

The worst misses moved to the position snapshot's gated registers feeding the aligner, whose own branches
differ by about 1 ns. Equal means do not give equal branches, and more paths came near zero, so this was not
kept.

Hold repair in shift mode alone
-------------------------------

A session with only the shift constraints repaired hold::

   [INFO RSZ-0046] Found 842 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1294 hold buffers.
   shift  clk_scan  min  wns    0.030                                   (fast)
   native clk_fmt   max  wns   -0.846 tns    -18.754 endpoints 5909     (slow)

It put delay cells on ``fmt_ready``'s path to the formatter output flops, which has 4.7 ns in the functional
modes, because that session knew nothing of the functional budgets. This was not kept.

A clock for each domain in shift mode
-------------------------------------

With a clock generated on each scan mux output (``clk_scan_trk``, ``clk_scan_fmt``, ``clk_scan_ring``) and the
functional crossings bounded between them as in the other modes, shift mode met hold with no repair::

   shift  clk_scan_fmt min  wns    0.208 tns      0.000 endpoints 3419
   shift  clk_scan_trk min  wns    0.132 tns      0.000 endpoints 5727

The sign-off command's early run then failed the constraints, because the locked limits name only
``clk_scan`` in shift mode::

   fail uncertainty/shift: clk_scan_fmt, clk_scan_ring, clk_scan_trk: no [[timing.clock]] gives uncertainty_ns (the SDC has [hold, setup] = [0.05, 1.0])

The shift constraints keep the one clock ``clk_scan`` that the limits name.

Hold repair over both modes
---------------------------

OpenROAD reads a second mode with ``read_sdc -mode``, and ``define_scene`` gives it its corners. A session
after the tree step now reads the flow's native constraints and the shift constraints beside them and repairs
hold over all four scenes, so the repair sees the native setup budgets while it adds delay for shift mode.
The scenes must exist before the first parasitic estimate, or OpenROAD stops on an assertion
(``stl_vector.h:1130 ... Assertion '__n < this->size()' failed``), so the step has a session of its own. The
shift constraints leave their ports to the native mode there (``flow_shift``), because with two modes a port
delay can take no reference pin from ``at_mean_arrival``, and the remaining port misses were closed by hold
margins in the native constraints:

- the partition's detector inputs, -0.3 ns, for the top's shift mode, which counts them from the mean of all
  three trees, up to 0.3 ns before the partitions' clk_trk pins;
- the top's ring outputs and ``scan_out[18]``, -3.0 ns, which shift mode counts from that same mean, up to
  2.8 ns after the ring tree's own;
- the top's ``scan_in[16]`` and ``scan_in[17]``, -0.3 ns, after a later run with the partition's fifth views
  missed hold on the first register of chain 17 (``u_reset_fmt/stage2$_DFF_PN0_/SCD``, -0.100 ns at the slow
  corner), which that mean reaches 0.4 ns early.

::

   [INFO RSZ-0046] Found 203 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 303 hold buffers.

.. table:: Worst slack of the top after the tree and the two-mode hold repair, placement parasitics, ns

   ======  =========  ==========  =========  ==========
   mode    slow WNS   slow hold   fast WNS   fast hold
   ======  =========  ==========  =========  ==========
   native  +0.665     +0.087      +1.971     +0.031
   legacy  +0.704     +0.087      +2.878     +0.031
   shift   +6.256     +0.087      +6.998     +0.030
   ======  =========  ==========  =========  ==========

The native mode kept its setup slack (+0.646 ns before, +0.665 ns after on clk_trk). The sign-off command's
early run passes every mode's constraints on this database (commit 2ec8e5c).

With the partition's fifth views and the scan input margins, the top reads:

.. table:: Worst slack of the top after the tree, with the partition's fifth views, ns

   ======  =========  ==========  =========  ==========
   mode    slow WNS   slow hold   fast WNS   fast hold
   ======  =========  ==========  =========  ==========
   native  +0.395     +0.094      +1.941     +0.031
   legacy  +0.827     +0.094      +2.857     +0.031
   shift   +5.867     +0.094      +6.805     +0.030
   ======  =========  ==========  =========  ==========

The sign-off command's early run passes every mode's constraints on that database too.
