Release 1.8: the top's scan inputs buffered at their pins
=========================================================

Release 1.7's top timing models differed from flat timing of both levels' views by up to 0.060 ns, at
``scan_in[12]`` to ``scan_in[14]``. Release 1.8 is release 1.7's layout, the partition unchanged from commit
f87b9e8 and the top's placement, tree and routes built from release 1.7's files, with three additions to the
top's ECO stage: a buffer at the pin of each timed input whose first load lies far away, a buffer beside each
weak gate on a near-critical path, and a wider load margin.

The input wires
---------------

``make check-models-deskew_top`` on the views of release 1.7 failed on three ports alone::

   over native fast input setup scan_in[12] (setup_rising to clk_nat): model 2.6278 ns, flat 2.5762 ns, +0.0516 ns
   over native fast input hold scan_in[12] (hold_rising to clk_nat): model 0.4578 ns, flat 0.5176 ns, -0.0598 ns
   CHECK models FAIL input setup differs by more than 0.020 ns at 12 ports, by +0.052 ns at scan_in[12] (setup_rising to clk_nat) in native at fast; input hold differs by more than 0.020 ns at 18 ports, by -0.060 ns at scan_in[12] (hold_rising to clk_nat) in native at fast

Each of these pins stands at the centre of the north edge, and its net ran 1,230 um east to an ``sg13g2_buf_8``
(``wire2397`` to ``wire2399``) that timing-driven global placement had inserted before the top's own step
called ``buffer_ports``. ``buffer_ports`` passes over a net that ends at such a repeater, so these three inputs
had no buffer at the pin. The model session times the chip's driver into the pin's lumped capacitance with no
wire delay after it, and the flat reading times it into 1.2 mm of distributed wire, so the two part most at the
fast corner, where the wire's share of the delay is largest. Every other input's first cell stood within 33 um
of its pin. ``scan_en`` (580 um) and ``scan_mode`` (1,950 um) also lacked one, but both are held constant in
every mode that the chip times and carry no arcs.

A first layout with placement's port step buffering every such input
---------------------------------------------------------------------

The first mend put an ``sg13g2_buf_4`` at the pin of each input whose loads lay more than 50 um away, in the
top's port step after global placement (commit a4a6980), five inputs with ``scan_en`` and ``scan_mode``. The
models of that layout passed (largest input differences -0.0074 ns on setup and -0.0098 ns on hold). The
layout downstream of the step changed, however. The ECO's extracted reading found a new worst endpoint, the
clk_trk to clk_fmt position path into ``u_aligner/g_window[10].track_distance[11]`` at -0.088 ns, through two
gates that have no larger size::

     1    0.019    0.089    0.137    1.578 v u_aligner/_07032_/Y (sg13g2_nor2_2)
     1    0.066    1.009    0.855    2.434 ^ u_aligner/_07037_/Y (sg13g2_o21ai_1)
     1    0.059    0.699    0.937    3.371 v u_aligner/_07038_/Y (sg13g2_a22oi_1)
   eco: setup round 1 gains nothing (-0.088 ns), its sizes are dropped

The ECO's setup rule now buffers such gates (commit 1e20559): a gate on the worst path of an endpoint under
0.3 ns that has no larger size and drives more than 40 fF for each unit of its drive gets an
``sg13g2_buf_8`` beside it that takes its loads. Six were buffered, and the same reading of the final database
gave +0.103 ns at its worst endpoint. The top's sign-off run then failed on one load and on its power goal::

   FAIL  electrical   25 of 28 items passed, 2599 s
           fail capacitance/native/slow_1p08V_125C: 1 pins over; worst input9930/X 304.2 fF (at most 300)
   FAIL  goals        3 of 4 items passed, 0 s
           fail power_mw: 103.76 (at most 103.2)
   figures: ... cell_area_um2=5.9399e+05 wire_length_um=2.4649e+06 power_mw=103.76 ... setup_slack_ns=0.22951 hold_slack_ns=0.032321

``input9930`` is the port buffer of ``ring_in_data[3]``, an ``sg13g2_buf_1`` on a 1.25 mm wire to the
register ring. The ECO's reading gave it 221.8 fF (74% of its limit, under the rule's 75%), and the hold cells
of the ECO's second round, on the neighbouring ``ring_in_data[0]`` and ``ring_in_valid`` nets, were routed
after that reading and coupled about 88 fF more onto it. The cells grew by 8,731 um2 to 593,993 um2 and the
power by 0.79 mW against release 1.7's layout, through the flow's repair of a placement that now held five
more cells (in that layout ``scan_en``'s tree alone held 872 buffers). Which repairs made up the growth was not
found, because release 1.7's database was no longer at hand to compare.

The layout of release 1.8
-------------------------

The port step is release 1.7's again, so placement, the tree and the routes are built from release 1.7's
files, and the buffers are added by the top's ECO stage on the routed database, where only new and resized
cells move and only their nets are routed again (``flow/deskew_top/eco.tcl``). An input other than a clock,
``scan_en`` and ``scan_mode`` whose loads lie more than 50 um from its pin gets an ``sg13g2_buf_8`` at the pin. The load rule
of ``flow/deskew_top/eco_sizing.tcl`` also sizes up every driver within 100 fF of its limit, since the ECO's
later routes add coupling that its reading does not see.

The ECO's reading put the configuration read path into ``u_bridge_trk/read_data[2]`` at +0.033 ns after the
load sizes, and its setup round took the worst of its endpoints to +0.133 ns::

   eco:   u_bridge_trk/read_data[2]$_DFFE_PP_/D 0.033
   eco: setup round 1, worst of the endpoints 0.033 to 0.133 ns
   eco: scan_in[12] reached a load 1229 um away and is buffered at its pin

It sized 85 cells, buffered 4 drivers near their load limit (``ring_in_data[3]``'s port buffer among them), 6
weak gates and 3 scan inputs, split 2 clock leaves and added 26 hold cells. The top's sign-off run
(``make signoff-deskew_top SIGNOFF_FLAGS=--record``) passed::

   PASS  electrical   28 of 28 items passed, 2613 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... cell_area_um2=5.8551e+05 wire_length_um=2.4469e+06 power_mw=102.97 ... setup_slack_ns=0.38033 hold_slack_ns=0.034763
   SIGNOFF PASS deskew_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The heaviest load is 233.5 fF at ``input9929/X``, the clock pin slew 104.4 ps and the static drop 0.083% on
VDD and 0.102% on VSS, as in release 1.7. ``make check-models-deskew_top`` on the views of this layout
passes::

   largest input setup: +0.0079 ns at scan_in[0] (setup_rising to clk_nat) in native at slow
   largest input hold: -0.0084 ns at scan_in[1] (hold_rising to clk_nat) in native at typ
   largest output min: +0.0188 ns at scan_out[8] (rising_edge to clk_nat) in native at slow
   largest native fast input hold: -0.0078 ns at scan_in[12] (hold_rising to clk_nat) (flat 0.4676, model 0.4598, 239 compared)
   CHECK models PASS

.. list-table:: Release 1.7 and release 1.8
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.7
     - First layout (a4a6980, 1e20559)
     - Release 1.8
   * - ``deskew_top`` verdict, power
     - PASS 30, 102.97 mW
     - FAIL (capacitance, power), 103.76 mW
     - PASS 30, 102.97 mW
   * - Top's release run
     - PASS 32
     - not run
     - PASS 32
   * - Setup slack, slow corner: top, flat
     - +0.269, +0.119 ns
     - +0.230 ns, flat not run
     - +0.380, +0.119 ns
   * - Hold slack, fast corner: top, flat
     - +0.033, +0.033 ns
     - +0.032 ns, flat not run
     - +0.035, +0.035 ns
   * - Top: cell area, heaviest load
     - 585,262 um2, 233.5 fF
     - 593,993 um2, 304.2 fF
     - 585,505 um2, 233.5 fF
   * - Top's models, largest difference from flat timing
     - 0.060 ns at ``scan_in[12]``
     - 0.0170 ns
     - 0.0188 ns
   * - clk_trk insertion and skew; clk_fmt insertion and skew
     - 3.812, 0.462; 3.314, 0.537 ns
     - not run
     - 3.812, 0.468; 3.304, 0.524 ns
   * - Narrowest clk_trk phase, slow corner: mux output, scan mux, worst sink
     - 3.711, 3.742, 3.650 ns
     - not run
     - 3.712, 3.741, 3.649 ns

``check-clock-mux-timed`` still fails, now at two estimator sinks 1 ps under release 1.7's worst::

   sink u_velocity_estimator/g_track[0].intervals[40]$_DFF_PN0_/CLK, slow corner: pulse of 3.649 ns on clk_trk, under 3.75 ns

Which change of this release moved these sinks was not found. Eleven of the project's twelve checks pass,
``check-flat-timing`` with +0.119 ns of setup (native, slow) and +0.035 ns of hold (shift, fast). The kit's full
DRC deck passed on the top's GDS in 3,511 s on three jobs, with the partitions as black boxes::

   PASS  drc          3 of 3 items passed, 3511 s

``make views-deskew_top`` passed on the top's final database, and the chip stand-in routed 544 of 544 ports
with no marker. The partition's views and ``make check-models-track_quad`` (0.0202 ns at ``cfg_rdata[12]``)
are those of release 1.7, whose partition files this release keeps.

The top's release run (``signoff run signoff/deskew_top.toml -j 5 --release``, its own output folder) ran
beside the recording run and caught the eight planted faults of the release configuration::

   PASS  faults       8 of 8 items passed, 1670 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS deskew_top: 32 passed; not applicable: frozen, rebuilt

What was not run
----------------

- The mutant draws of seeds 2 and 3.
- The partition's sign-off run was made again in the first ``make signoff`` of this release, with the same
  figures as release 1.7's record (PASS 29); its release run was not made again, since none of its files
  changed.
- A review of the ECO changes. None changes the architecture, the RTL or a constraint.
