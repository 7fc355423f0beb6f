Timing models of the partition read as a cell
=============================================

The partition's hand-off models (``track_quad_<corner>.lib``) were written by ``write_timing_model`` on the
final database, as the partition views that the top's flow reads still are, without derates and with
clock-to-output arcs from the late analysis alone. They are now written as the top's models are
(``runs/deskew_top_models.rst``): in sta from the partition's hand-off netlist and parasitics, in a scene of
derate-scaled Liberty and parasitics, with an early twin (``track_quad_<corner>_early.lib``) for min analysis, at
the slew that ``sg13g2_buf_4`` gives each input, and with the input nets' wire delays set to zero. There is one
pair a corner for every mode, written from the native constraints with ``scan_en`` left free.

``make check-models-track_quad`` reads each pair as a cell in a wrapper and times the partition's hand-off netlist
and parasitics flat, with the port constraints derived from the partition's hand-off SDC of each mode, and
compares them port by port with a limit of 20 ps, as the top's check does. The run used the views of the
rebuild of b2dae98 (the release 1.1 design), sta on four threads and two sessions at once, and took 29 s after
45 s of writing. A whole ``make views`` of commit 9a4346a gave the same figures, and the partition's abstract,
now written with its layout views, is byte for byte the one that the model sessions on the database wrote
before. The check first read ``clk_scan``, which the shift constraints put on both clock pins, from one
pin only. It now keeps the earliest and latest sink over every pin of a clock, for both levels.

.. table:: Largest difference, model less flat slack or arrival, in ns

   ============  ===========  ==========  ==========  ==========  =============  =============
   mode, corner  input setup  input hold  output max  output min  insertion min  insertion max
   ============  ===========  ==========  ==========  ==========  =============  =============
   native slow   +0.025       -0.021      +0.020      +0.025      +0.022         +0.026
   native typ    +0.022       -0.020      +0.017      +0.021      +0.019         +0.022
   native fast   +0.020       -0.018      -0.020      +0.019      -0.013         +0.018
   legacy slow   +0.025       -0.021      +0.020      +0.025      +0.022         +0.026
   legacy typ    +0.022       -0.020      +0.017      +0.021      +0.019         +0.022
   legacy fast   +0.020       -0.018      -0.020      +0.019      -0.013         +0.018
   shift slow    +0.025       -0.021      +0.020      +0.025      +0.022         +0.004
   shift typ     +0.022       -0.020      +0.017      +0.021      +0.019         +0.003
   shift fast    +0.020       -0.018      -0.020      +0.019      -0.013         -0.002
   ============  ===========  ==========  ==========  ==========  =============  =============

The check fails. Every difference over 20 ps is at the ``clk_fmt`` pin or follows from it: ``rd_address``,
``rd_enable`` and ``scan_out[3]``, timed against clk_fmt. The ``clk_fmt`` net carries 0.096 pF of wire from the
pin to the tree's two first buffers, and the hand-off driver gives it a slew of 0.22 ns at the slow corner. The
model takes that slew at the pin and no wire delay after it, and the flat reading computes the driver's delay
to the far end of the wire, so the two give the first buffers different edges. The model's clk_fmt insertion is
up to 0.026 ns late. Its inputs' setup slack and its outputs' earliest arrival are therefore optimistic by up to
0.025 ns, and its inputs' hold slack and its outputs' latest arrival pessimistic.

In shift mode ``rst_trk_n`` and ``rst_fmt_n`` are timed in the model session only. The shift constraints set
``scan_mode`` high, which bypasses the partition's resets, and the model written from the native constraints
keeps their arcs.

Two other repairs were tried and taken out. Without the input nets' wire delays set to zero, the native slow pair
differed by up to 0.035 ns on outputs and 0.031 ns on inputs. With the flat slews also set on the input nets'
loads (``set_assigned_transition``), the clk_fmt figures moved to the other side, -0.034 ns on outputs and
-0.028 ns on inputs.

Not checked
-----------

- The views that the top's flow and sign-off run read (``build/track_quad/views``) are unchanged, and are
  still written without derates and with late clock-to-output arcs. ``check-flat-timing`` times both levels
  flat.
- The shift-mode reset arcs and the clk_fmt pin are explained, not fixed, and stand in ``signoff/pending``.
