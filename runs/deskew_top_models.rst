Timing models of the top read as a cell
=======================================

``make check-models-deskew_top`` reads each of the top's nine Liberty models (``deskew_top_<mode>_<corner>.lib``)
as one cell in a wrapper whose ports carry the block's port names, and times the same ports flat on both
levels' hand-off netlists and parasitics. Both sessions read one port SDC, derived from the mode's hand-off SDC.
In it ``clk_trk`` is replaced by the pad clock that it is generated from, as the model writer does, and every port
delay counts from the clock pin with its reference register's arrival added, midway between early and late at
that corner. The flat session also reads the one constraint on a pin inside the block, the case analysis on the
idle input of the clock mux's merge gate. The check compares, port by port, the required time at every input
(setup and hold), the arrival at every output (max and min) and each clock pin's insertion (min and max, rise
and fall). A difference over 20 ps fails it.

The views were those of release 1.0 (commit dadf9df), copied into this build folder. The cells were timed with
the flow platform's Liberty revision 0.1.3, which the views were written with (``CELL_LIB_DIR`` in
``mk/views.mk`` set to the platform's ``lib`` folder). The scripts were those of this branch, with sta on two
threads and two sessions at once. One full run of nine modes and corners took 4 min 13 s.

Outputs counted the driver twice
--------------------------------

The first run failed on every output. With derates and driving cells left out of both sessions
(``MODEL_LEAVE_OUT="set_timing_derate set_driving_cell"``), inputs and insertion agreed within 0.1 ps, but every
output of the native slow model was 0.09 to 0.11 ns late::

   largest native slow input setup: -0.0001 ns at ring_in_data[3] (flat 39.0336, model 39.0335, 242 compared)
   largest native slow output max: +0.1057 ns at fmt_column[2] (flat 3.7992, model 3.9049, 297 compared)

The model's table for ``det_phase[0]`` gave 3.596 ns at 1 fF, the flat arrival with the 20 fF load. The
constraints set that load on every output, and the timer keeps an output net's reduced parasitics with the load
that it first saw, so a ``set_load 0`` before ``write_timing_model`` changed no value of the model
(``report_dcalc`` still gave ``Ceff=0.0205`` on the port's buffer). ``write_timing_model`` then added the
driver's delay at the chip's load on top. The constraints now set the output load only outside the timing
views, as they already did the driving cell, and the nine models were written again by
``make views-liberty-deskew_top``. Only output tables changed.

What remains is the derates and the driving cell
------------------------------------------------

With derates and driving cells left out of both sessions, the models written again agree with flat timing within
3 ps on every port, mode and corner, and the check passes::

   largest output min: +0.0029 ns at det_locked[6] (rising_edge to clk_nat) in native at slow
   largest insertion max: +0.0001 ns at clk_fmt rise in native at fast
   CHECK models PASS

With the hand-off SDC whole, the check fails. ``write_timing_model`` always sets the SDC's derates aside, so
the models hold arcs without derates. The chip's 5% cell derates stretch the output arcs as they stretch the flat
paths, but no derate applies to a setup or hold arc, which holds the data delay less the clock insertion. The
setup and hold arcs are therefore optimistic by 5% of the insertion plus the data delay, up to 0.27 ns at the
slow corner. The models are also written without a driving cell, so they take an ideal edge at every pin. The
hand-off SDC drives every input with ``sg13g2_buf_4``, whose slower edge adds up to 0.04 ns to the first cell
inside the block. A run with only the derates left out (``MODEL_LEAVE_OUT=set_timing_derate``) gives that part
alone, up to -0.040 ns on inputs, -0.036 ns on outputs and -0.050 ns on insertion.

The same two causes explain the insertion that the models carry. For ``clk_nat`` in native at the slow corner,
the model's ``max_clock_tree_path`` is 3.173 ns on the rising edge. The flat table of ``make views`` gives 3.435
ns, the latest sink with the 5% late derate (3.33 ns), the driving cell's own delay at the pin (0.068 ns) and its
slower edge (0.035 ns). Without derates and driving cells both give the same figure within 0.1 ps. The models'
figure is the nominal insertion from an ideal edge at the pin, and the table is the derated arrival behind the
hand-off driver.

.. table:: Largest difference, model less flat, in ns, hand-off SDC whole, release 1.0 views

   ============  ============  ===========  ==========  ==========  =============  =============
   mode, corner  input setup   input hold   output max  output min  insertion min  insertion max
   ============  ============  ===========  ==========  ==========  =============  =============
   native slow   +0.248        -0.266       -0.037      -0.030      +0.111         -0.196
   native typ    +0.155        -0.170       -0.017      -0.014      +0.072         -0.117
   native fast   +0.107        -0.125       -0.009      -0.008      +0.051         -0.075
   legacy slow   +0.248        -0.266       -0.037      -0.029      +0.111         -0.195
   legacy typ    +0.154        -0.171       -0.017      -0.014      +0.072         -0.119
   legacy fast   +0.106        -0.127       -0.009      -0.008      +0.051         -0.077
   shift slow    +0.267        -0.243       -0.023      -0.019      +0.116         -0.188
   shift typ     +0.165        -0.160       -0.012      -0.010      +0.077         -0.115
   shift fast    +0.109        -0.122       -0.007      -0.005      +0.054         -0.075
   ============  ============  ===========  ==========  ==========  =============  =============

A positive input setup difference means that the model lets data arrive later than the flat design does, and a
negative input hold difference that it lets data leave earlier. Both are optimistic. The largest figures are at
``fmt_ready`` (setup, shift slow), ``scan_in[16]`` (hold, native slow), ``scan_out[16]`` (outputs, native slow)
and ``clk_nat`` falling (insertion, native slow).

.. table:: Largest difference over all modes and corners, in ns

   =============  ================  ==================  ===========================  ====================
   kind           release 1.0       written again       written again, no derates    written again, no
                  models            (this branch)       (buf_4 drivers kept)         derates or drivers
   =============  ================  ==================  ===========================  ====================
   input setup    +0.267            +0.267              -0.037                       -0.0001
   input hold     -0.266            -0.266              -0.040                       -0.0001
   output max     +0.089            -0.037              -0.036                       -0.001
   output min     +0.069            -0.030              -0.032                       +0.003
   insertion min  +0.116            +0.116              -0.050                       +0.000
   insertion max  -0.196            -0.196              -0.050                       +0.0001
   =============  ================  ==================  ===========================  ====================

The first column was read with an earlier form of the check, which took the models' insertion from sta's clock
latency report and so left out ``clk_leg`` in native and ``clk_nat`` in legacy, whose only sinks are the clock
mux's own registers. The check now adds each model's clock tree paths to the arrival at its clock pins.

``make check-models-fault`` moves the setup arc of ``det_error[5]`` in a copy of the native slow model by
100 ps and times it without derates and driving cells. The check fails and names the arc::

   over native slow input setup det_error[5] (setup_rising to clk_nat): model 8.9783 ns, flat 9.0783 ns, -0.1000 ns
   CHECK models FAIL input setup differs by more than 0.020 ns at 1 ports, by -0.100 ns at det_error[5] (setup_rising to clk_nat) in native at slow
   check-models-fault: the moved arc was caught

Models of release 1.1
---------------------

``make check-models-deskew_top`` ran on the views that ``make views`` wrote in a clean rebuild of commit b2dae98,
whose design files and flow are those of release 1.1 (``runs/release_1_1.rst``). These models and the flat
reading take the cells' Liberty revision 0.1.4 from the PDK. Each full run took about 5 minutes. With the
hand-off SDC whole the check fails, as on the views of 1.0::

   largest input setup: +0.2978 ns at fmt_ready (setup_rising to clk_scan) in shift at slow
   largest input hold: -0.2613 ns at scan_in[16] (hold_rising to clk_nat) in native at slow
   largest output max: -0.0414 ns at scan_out[9] (rising_edge to clk_nat) in native at slow
   largest output min: +0.1103 ns at scan_out[13] (rising_edge to clk_leg) in legacy at slow
   largest insertion min: +0.1125 ns at clk_scan fall in shift at slow
   largest insertion max: -0.2028 ns at clk_nat fall in native at slow

With derates and driving cells left out of both sessions, inputs, output max and insertion agree within 1.2 ps,
but the output min does not::

   largest output max: -0.0012 ns at scan_out[9] (rising_edge to clk_nat) in native at slow
   largest output min: +0.1408 ns at scan_out[13] (rising_edge to clk_nat) in native at slow
   CHECK models FAIL output min differs by more than 0.020 ns at 2653 ports, by +0.141 ns at scan_out[13] (rising_edge to clk_nat) in native at slow

The difference is on nearly every output, +0.06 to +0.14 ns by mode and corner, and always late. Revision 0.1.4
gives each input pin a range of capacitance, so the early analysis loads every net with the low end of the
range and the late analysis with the high end, and the two arrivals differ with no derate at all. The flat
reading of ``det_locked[0]`` in native at the slow corner, without derates, shows it on one path::

   min: 0.1238 pF on clkbuf_5_5_0_clk_trk_regs/X, clock pin at 2.8816 ns, det_locked[0] at 3.6747 ns
   max: 0.1421 pF on clkbuf_5_5_0_clk_trk_regs/X, clock pin at 2.9942 ns, det_locked[0] at 3.8412 ns

``write_timing_model`` writes a clock-to-output arc from the late analysis only, one table a transition, so the
model gives 3.8048 ns as the earliest arrival (its faster transition), 0.130 ns after the flat one. The setup and
hold arcs are written from the late and the early analysis in turn, which is why inputs agree. Under revision
0.1.3, which has one capacitance a pin, the two analyses gave the same arrival and the output min agreed within
3 ps (table above). The models of 1.1 are therefore optimistic on output hold by up to 0.141 ns at the slow
corner, 0.099 ns typical and 0.079 ns fast. This stands in ``signoff/pending`` with the derates. Models written
from the early analysis, as a second library for hold, would remove it, and ``write_timing_model`` has no
option for that.

Models that hold the block's OCV
--------------------------------

The models are now written with the three missing things in them, and read by the chip as two libraries a mode
and corner. The run below used the views of the rebuild of b2dae98 (the release 1.1 design) with the scripts of
this branch, sta on eight threads for the models and two sessions of four threads for the check.

- Derates. ``write_timing_model`` sets the SDC's derates aside, so ``flow/common/views_ocv.py`` writes
  run-time copies of the cells' and the SRAM's Liberty with every ``cell_rise`` and ``cell_fall`` table scaled
  by the top's early and late derates (0.95 and 1.05, read from ``constraints/deskew_top/common.sdc``), and of
  both levels' parasitics with every resistance scaled by the same factors, which scales each Elmore wire
  delay. One sta scene reads the early copies as its min side and the late ones as its max side
  (``define_scene -liberty_min -liberty_max -spef_min -spef_max``). Before the models were written from it,
  the native slow constraints were read flat in that scene without derates, and in the usual session with
  them. Worst setup slack was +0.20 ns derated and +0.19 ns in the scene, worst hold slack +0.27 and +0.26 ns
  (the report's resolution is 10 ps), and the clock arrival at 2,001 registers agreed within 5.4 ps.
- Early clock-to-output arcs. A second scene, whose max side reads the early copies with every input pin at
  the low end of its capacitance range, writes a model whose clock-to-output arcs are the early arrivals.
  ``deskew_top_<mode>_<corner>_early.lib`` is the late model with those arcs in place, and serves min
  analysis. Its setup, hold and clock tree arcs are those of the late model, which already come from the
  early analysis where a hold check needs it.
- The driver's edge. A session of its own reads the constraints with their driving cells at each corner and
  records the slew that ``sg13g2_buf_4`` gives each of the 247 inputs. The model sessions set that slew on each
  input, so the arcs see the driver's edge without its delay.

The check now reads the late and the early model as the max and min sides of one scene, and sets the derate of
the model's cell to 1.0, as the chip must. It compares the slack at each input, which counts the driving cell's
delay into the pin, where it compared the required time, which left that delay out. The bad case was run
again with the whole hand-off SDC and still names the moved arc (-0.098 ns at ``det_error[5]``).

The first full run of the new models, which still compared required times, put three inputs over the limit,
``scan_in[12]`` to ``scan_in[14]`` in every mode, by up to 0.057 ns on setup and 0.039 ns on hold::

   over native slow input setup scan_in[14] (setup_rising to clk_nat): model 8.4083 ns, flat 8.4566 ns, -0.0483 ns

Each of these nets carries 0.19 pF of wire from its pin to a buffer about 1.3 mm away. The flat block puts
that wire into the driving cell's delay (0.247 ns at ``scan_in[14]``, with no delay on the wire after it). The
model session, which has no driver, added an Elmore delay from an ideal edge at the pin on top. The chip times
its driver into the model's pin capacitance, which holds the wire. The model sessions therefore set the wire
delay of every input net to zero (``set_assigned_delay -net``), so that the arcs begin at the net's loads.
Comparing slacks alone, without that change, still gave -0.048 ns at ``scan_in[14]`` in native at the slow
corner, and with it +0.010 ns. The second full run gave the figures below.

.. table:: Largest difference, model less flat slack or arrival, in ns, hand-off SDC whole

   ============  ===========  ==========  ==========  ==========  =============  =============
   mode, corner  input setup  input hold  output max  output min  insertion min  insertion max
   ============  ===========  ==========  ==========  ==========  =============  =============
   native slow   +0.010       -0.014      +0.009      +0.011      +0.008         +0.004
   native typ    +0.016       -0.021      +0.009      +0.007      +0.005         +0.003
   native fast   +0.021       -0.025      +0.007      +0.004      +0.003         +0.002
   legacy slow   +0.010       -0.014      +0.009      +0.011      +0.008         +0.004
   legacy typ    +0.016       -0.021      +0.009      +0.007      +0.005         +0.003
   legacy fast   +0.020       -0.025      +0.007      +0.004      +0.003         +0.002
   shift slow    -0.007       -0.014      +0.009      -0.006      +0.008         +0.002
   shift typ     +0.012       -0.021      +0.009      -0.005      -0.007         +0.003
   shift fast    +0.017       -0.025      +0.007      -0.005      -0.004         +0.002
   ============  ===========  ==========  ==========  ==========  =============  =============

For inputs a positive difference is optimistic, and for outputs a positive one is late. Every input figure
is ``scan_in[14]``. The check still fails, on that input alone::

   largest input setup: +0.0205 ns at scan_in[14] (setup_rising to clk_nat) in native at fast
   largest input hold: -0.0251 ns at scan_in[14] (hold_rising to clk_nat) in native at fast
   largest output min: +0.0114 ns at det_phase[79] (rising_edge to clk_leg) in legacy at slow
   CHECK models FAIL input hold differs by more than 0.020 ns at 6 ports, by -0.025 ns at scan_in[14] (hold_rising to clk_nat) in native at fast; input setup differs by more than 0.020 ns at 2 ports, by +0.021 ns at scan_in[14] (setup_rising to clk_nat) in native at fast

The model session times the driving cell of ``scan_in[14]`` into the pin's lumped capacitance, and the flat
reading into 0.19 pF of distributed wire (at the slow corner its late delay is 0.215 ns in the model session
and 0.247 ns flat). The difference grows at the typical and fast corners, where the model's hold slack is up to
0.025 ns less than the flat one, which is pessimistic, and its setup slack 0.0205 ns more at the fast corner,
0.5 ps over the limit at a corner that the specification does not time setup at. Every other port of every mode and corner agrees within 0.020 ns, and
the largest difference of any output or clock pin is 0.011 ns, where it was 0.30 ns on the models of 1.1.

.. table:: Largest difference over all modes and corners, in ns

   =============  ===================  =====================
   kind           release 1.1 models   models with the OCV
   =============  ===================  =====================
   input setup    +0.298               +0.021
   input hold     -0.261               -0.025
   output max     -0.041               +0.009
   output min     +0.110               +0.011
   insertion min  +0.113               +0.008
   insertion max  -0.203               +0.004
   =============  ===================  =====================

The release 1.1 figures compare required times, and the second column compares slacks. Writing the models took
11 min 13 s on eight threads, the check 2 min 44 s.

A whole ``make views`` of commit 9a4346a on the same databases, two threads a session as the Makefile sets, wrote
and checked every view of both levels in 21 min 34 s (exit 0), and the check then gave the figures above to the
tenth of a picosecond in 3 min 15 s. ``make check-models-fault`` still names the moved arc, and the chip
stand-in passes on the same abstract.

Not checked
-----------

- ``scan_in[14]`` stays over the limit by up to 5 ps, and the check fails and stands in ``signoff/pending``.
- The partition views that the top's flow and sign-off run read are unchanged. They are written without
  derates and with clock-to-output arcs from the late analysis alone, and ``check-flat-timing`` times both
  levels flat. The partition's hand-off models are now written as the top's are (``runs/track_quad_models.rst``).
- The scaled copies fold the derates into cell delays and Elmore wire delays. Slews, timing checks and the
  effective capacitance seen by each driver are not derated in the flat reading either, and the scene and the
  derated reading were compared at the native slow corner only, before the models were written.
- The early model's hold and clock tree arcs are those of the late model. Its setup arcs are not used in min
  analysis and were not judged.
- Only positive-unate clock tree paths were compared. The models' negative-unate paths (the clock mux's
  falling-edge registers, about 0.35 ns) and their slew and capacitance limits were not.
- The models were judged against the hand-off driving cell. A chip driver much weaker or stronger than
  ``sg13g2_buf_4`` gives each pin another slew, and the arcs do not change with it.
- The derived port SDC's slacks were not compared with those of the hand-off SDC read flat, which counts from
  the reference register's early or late arrival and gets clock reconvergence credit on the common tree.
- The run on the views of 1.0 read neither the top's abstract nor the PDK's Liberty revision 0.1.4. The run on
  the views of 1.1 read revision 0.1.4.
