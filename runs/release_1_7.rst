Release 1.7: partition utilization and the clk_trk duty cycle
=============================================================

Release 1.6 mended five functional faults, and its layout missed two figures that release 1.5 had met or
listed. The partition placed at 54.5% against the specification's 52% within the check's point, and the
narrowest clk_trk phase at the tree's worst sink fell from 3.594 to 3.588 ns. Release 1.7 lays out release
1.6's RTL again, unchanged, with both causes mended in the flow. The top's first layout then missed setup at
one endpoint and one load limit at sign-off, and the top's ECO stage now sizes drivers up on extracted wires.

Partition utilization
---------------------

The mends added a kept word, its clock gate and the reported count's logic to each track, about 7,700 um2 of
synthesized cells in an outline frozen at RTL freeze. The flow's ABC script maps for delay and then buffers and
upsizes (``map``, ``buffer``, ``upsize``), which sizes every module as if it held the loop's one-cycle path.
Probes from the same RTL, synthesized and placed with the partition's flow and read with the floorplan check and
the flow's timing script (native mode, slow corner):

.. list-table:: Mapping probes of the partition
   :header-rows: 1
   :widths: 52 16 16 16

   * - Mapping
     - Utilization as placed
     - Setup after placement
     - Setup after the tree
   * - The flow's script throughout (release 1.6)
     - 54.5%
     - +0.618 ns
     - +0.214 ns
   * - The flow's script without its buffering and sizing
     - 53.9%
     - +0.003 ns
     - +0.069 ns
   * - Area mapping throughout (``map -a``)
     - 52.8%
     - -1.483 ns
     - not run
   * - Area mapping throughout (``&nf``)
     - 51.4%
     - -1.691 ns
     - not run
   * - ``&nf`` with a delay target of 4 or 5 ns
     - 51.6%
     - -1.092 ns
     - -1.723 ns
   * - The flow's script on the sequencer and the loop filter, ``&nf`` elsewhere
     - 52.5%
     - not read
     - -0.048 ns
   * - The flow's script on the sequencer, ``&nf`` elsewhere
     - 52.1%
     - not read
     - +0.159 ns

Every miss under area mapping is the path from the loop's integrator through the flywheel to the frame
number, 34 to 60 cells deep, and ABC's delay target does not hold it, because ABC times the gates without
wires. The flow therefore maps ``dropout_sequencer`` with the flow's script and every other module with
``flow/common/area_mapping.abc`` (``flow/common/synth.tcl`` calls ABC twice with the module selections).

The first layout with the sequencer alone on the flow's script (commit 7b135ab) failed the partition's setup at
sign-off by 0.370 ns, on five port paths whose flow timing had read +0.063 ns or more::

   Startpoint: rst_trk_n (input port clocked by clk_trk)
   Endpoint: u_registers/g_track[3].u_losses_gate/u_cell
     1   37.4190    0.3201    0.3194    7.1762 ^ u_registers/_0616_/Y (sg13g2_nor2b_2)
     1   89.5365    0.8898    0.8492    8.0254 v u_registers/_0617_/Y (sg13g2_o21ai_1)
                    0.8907    0.0247    8.0501 v u_registers/g_track[3].u_losses_gate/u_cell/GATE (sg13g2_slgcp_1)
                                       -0.3698   slack (VIOLATED)

The area-mapped gates are weaker, and on long wires the flow's estimate and sign-off's extraction, which reads
the slow corner with 1.12 times the capacitance, drift apart: an ``sg13g2_o21ai_1`` drove the LOSSES clock
gate's enable through 89 fF, and in a writer an ``sg13g2_inv_1`` drove 183 fF. The track registers, whose
enables are reached from ``rst_trk_n`` with half a cycle, went back to the flow's script, and the partition's
repair keeps 0.4 ns of setup in hand, as the top's does for the same reason (commit f87b9e8). The tree step then
ended at +0.403 ns, and placement was unchanged at 52.1%.

clk_trk duty cycle
------------------

The tree builder holds the top's clk_trk register tree back behind a line of eleven ``sg13g2_buf_16`` that
balances it against the partitions. Every ``sg13g2_buf_16`` stage delays a falling edge about 7 ps more than a
rising one at the slow corner, and on the path to the estimator's registers the line and the tree's levels
added 0.162 ns of fall less rise, so the low phase there was 3.588 ns. Each stage of the line now becomes a pair
of ``sg13g2_inv_8`` at its place (``flow/deskew_top/clock_balance.tcl``), whose two stages delay the two edges
nearly alike. On release 1.6's placed top the tree step with the pairs gave 0.092 ns of fall less rise at the
worst top register, against 0.165 ns before (sta, slow corner, placement parasitics).

Top ECO on extracted wires
--------------------------

The top laid out from f87b9e8 failed its sign-off run on two items::

   fail setup/native/slow_1p08V_125C: -0.049296 ns (at least 0), u_quad3/cfg_rdata[1] to u_bridge_trk/read_data[1]$_DFFE_PP_/D; 1 of 9614 endpoints miss, by 0.0493 ns in all
   fail capacitance/native/slow_1p08V_125C: 1 pins over; worst input9927/X 305.1 fF (at most 300)

The configuration read path leaves the partition through its ``sg13g2_buf_1`` output buffer of ``cfg_rdata[1]``
and crosses the north strip through repeaters of ``sg13g2_buf_1`` and ``sg13g2_buf_2`` that drive 207 to
223 fF each. ``check-flat-timing`` read the same path at -0.250 ns, where the partition's output buffer alone
takes 0.948 ns. The flow's final setup figure of the top (-0.85 ns) is set by paths from ``scan_en``, which
sign-off holds by case analysis, so the flow gave no reading of this one. The port buffer of
``ring_in_data[0]``, an ``sg13g2_buf_1`` with a 1.2 mm wire to its register, drove 201 fF on the flow's
extraction before the ECO's edits and 278 fF after them, once the hold cells of its neighbours were routed
beside it. The ECO stage's first round had not named it, and its second round names loads but repairs hold
only.

``flow/deskew_top/eco_sizing.tcl`` (commit c97f3ca) now reads the routed top before the ECO's edits, in a
session of its own, in native mode at the slow corner with ``scan_en`` held as sign-off holds it, on wires
extracted with the ECO's 15% capacitance margin. Every driver above 75% of its load limit gets the next size of
its function, so that coupling from the ECO's own routes cannot take it over the limit. On the worst path of
each endpoint under 0.3 ns of setup, every cell that drives more than 40 fF for each unit of its drive gets the
next size as well, in rounds kept only while the worst of those endpoints gains. The top's ECO swaps the
masters, legalizes the resized cells with the new ones and routes their nets again. A driver that the load
round buffers keeps its size. Its log on release 1.7's routed top::

   eco: 16 endpoints under 0.3 ns of setup slack
   eco: setup round 1, worst of the endpoints 0.033 to 0.133 ns
   eco: setup round 2 gains nothing (0.133 ns), its sizes are dropped
   eco: 66 cells to size up
   eco: 62 cells sized up

The load rule sized 46 drivers, among them ``input9927`` and the repeater ``place8701`` to ``sg13g2_buf_2``,
which took ``u_bridge_trk/read_data[1]`` from -0.155 ns to more than 0.3 ns in this reading. The setup round
then sized 20 cells on the paths of the 16 endpoints left, 15 of them in the column merge's skid buffer paths
and the rest on the read paths of ``read_data[2]`` and ``read_data[3]``, ``place8702`` (``sg13g2_buf_4`` on
379 fF) to ``sg13g2_buf_8`` among them. Four of the named drivers were buffered by the load round instead. In sta with the sign-off
run's netlist, parasitics and constraints, ``replace_cell`` of three cells of the path had first shown the
gain, +1.667 ns, before any legalization or rerouting.

The top's sign-off run then passed every item but the two pending rows of the misses, which it reported as
nothing failing under them. With the rows removed, the recording run gave SIGNOFF PASS::

   PASS  slack        64 of 64 items passed
   PASS  electrical   29 of 29 items passed
   SIGNOFF PASS deskew_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup is now +0.269 ns at ``u_aligner/g_window[10].track_distance[11]`` (native and legacy, slow), the
heaviest load is 233.5 fF at ``input9929/X``, and the workload power is unchanged at 102.97 mW.
``check-flat-timing`` passes with +0.119 ns of setup and +0.033 ns of hold.

How the run was made
--------------------

Both levels were laid out with ``make final-track_quad``, ``make abstract-track_quad`` and ``make
final-deskew_top`` on eight threads, the partition from commit f87b9e8 and the top from the same files.
``make signoff-track_quad`` and ``make signoff-deskew_top`` ran with ``SIGNOFF_FLAGS=--record``, the partition's
first. A first attempt that gave both ``--record`` and ``--release`` in one run stopped at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the recording runs were made first. The first layout's partition run was stopped once its timing checks had
failed, and its top layout, which read that partition's views, was stopped with it. The partition's release run
(``signoff run signoff/track_quad.toml -j 6 --release``) followed its recording run.

After the top's ECO change (commit c97f3ca), ``make final-deskew_top`` redid the top's ECO and finish stages
alone, since the stamps of every earlier stage and of the partition were unchanged (26 minutes). The top's
recording run was made twice, first with the two pending rows still in place, then without them, and the
top's release run (``signoff run signoff/deskew_top.toml -j 8 --release``) followed, twice (see below). ``make checks``, ``make
views-deskew_top``, ``make standin-deskew_top`` and ``make check-models-deskew_top`` ran on the results of the
top's recording run, and ``make check-models-track_quad`` on those of the partition's. The kit's full DRC deck
(``signoff run signoff/deskew_top.toml -D decks=full --only drc -j 4``) ran on the top's GDS after the ECO.

Results
-------

The last column gives the release: the partition from f87b9e8 and the top from c97f3ca. The column before it
gives the top's layout from f87b9e8 before its ECO sizing, whose partition is the release's.

.. list-table:: Sign-off runs of release 1.6 and 1.7
   :header-rows: 1

   * - Figure
     - Release 1.6 (52f3d2c)
     - First mapping (7b135ab)
     - Top before its sizing (f87b9e8)
     - Release 1.7
   * - ``track_quad`` verdict, power
     - PASS 29, 18.67 mW
     - FAIL (setup), stopped after the timing checks
     - PASS 29, 18.32 mW
     - PASS 29, 18.32 mW
   * - ``deskew_top`` verdict, power
     - PASS 30, 100.76 mW
     - not run
     - FAIL (setup, capacitance), 102.97 mW
     - PASS 30, 102.97 mW
   * - Release runs (``--release``): partition, top
     - not run
     - not run
     - PASS 30, not run
     - PASS 30, PASS 32
   * - Setup slack, slow corner: partition, top, flat
     - +0.164, +0.079, +0.079 ns
     - -0.370 ns, partition
     - +0.119, -0.049, -0.250 ns
     - +0.119, +0.269, +0.119 ns
   * - Hold slack, fast corner: partition, top, flat
     - +0.047, +0.044, +0.042 ns
     - +0.060 ns, partition
     - +0.028, +0.031, +0.031 ns
     - +0.028, +0.033, +0.033 ns
   * - Partition: synthesized cells, cell area, utilization as placed
     - 12,033, 240,669 um2, 54.5%
     - 52.1% as placed
     - 10,056, 231,048 um2, 52.1%
     - 10,056, 231,048 um2, 52.1%
   * - Top: cell area, heaviest load
     - 576,959 um2
     -
     - 584,943 um2, 305.1 fF
     - 585,262 um2, 233.5 fF
   * - clk_trk insertion and skew; clk_fmt insertion and skew
     - 3.762, 0.486; 3.216, 0.579 ns
     -
     - 3.815, 0.473; 3.307, 0.555 ns
     - 3.812, 0.462; 3.314, 0.537 ns
   * - Narrowest clk_trk phase, slow corner: mux output, scan mux, worst sink
     - 3.711, 3.740, 3.588 ns
     -
     - 3.711, 3.742, 3.650 ns
     - 3.711, 3.742, 3.650 ns
   * - Static IR drop, worst rail: partition, top
     - 0.090%, 0.080%
     -
     - 0.101%, 0.102%
     - 0.101%, 0.102%
   * - Coverage of lines and branches: top, partition
     - 99.7%, 99.0%; 99.3%, 98.2%
     -
     - 99.7%, 99.0%; 99.25%, 98.2%
     - 99.7%, 99.0%; 99.25%, 98.2%
   * - Mutants caught: top, partition
     - 29 of 30, 15 of 20; 28 of 30, 18 of 20
     -
     - 29 of 30, 15 of 20; 28 of 30, 18 of 20
     - 29 of 30, 15 of 20; 28 of 30, 18 of 20

``check-floorplan-targets`` failed on release 1.6 and passes now::

   FAIL track_quad utilization as placed 54.5% (217739 um2 of cells in 399584 um2), 52% within 1 point
   pass track_quad utilization as placed 52.1% (208184 um2 of cells in 399584 um2), 52% within 1 point

``check-clock-mux-timed`` still fails against 3.75 ns, with the worst sink at 3.650 ns (slow corner)::

   sink u_velocity_estimator/g_track[4].intervals[10]$_DFF_PN0_/CLK, slow corner: pulse of 3.650 ns on clk_trk, under 3.75 ns

Eleven of the project's twelve checks pass on the release, ``check-flat-timing`` among them, which failed
before the top's sizing. ``make views-deskew_top`` passed, and the chip stand-in routed 544 of 544 ports with no
marker. ``make check-models-track_quad`` differs by at most 0.0202 ns (``cfg_rdata[12]``, output max, fast
corner), and ``make check-models-deskew_top`` by up to 0.060 ns at ``scan_in[12]`` (input hold, fast corner),
as before the sizing. The kit's full DRC deck passed on the top's GDS after the ECO in 3,427 s on four jobs,
with the partitions as black boxes that their own run had passed::

   PASS  drc          3 of 3 items passed, 3427 s
   deck pass ran 862 KLayout rules

The partition's release run passed with the record's figures::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS track_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's first release run planted one of its eight faults and stopped the other seven, whose patches did not
open with the line that names them deliberate test bugs. Every other item passed, the comparison with the
record among them::

   ERROR faults       1 of 8 items passed, 1050 s
           error clock_start_unfixed: tests/cases/clock_start_unfixed.patch must say in its first lines that it is a deliberate test bug
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL deskew_top (not signed off): 31 passed; failed: faults; not applicable: frozen, rebuilt

Each of the seven patches now opens with that line (commit 74811a1), with its diff unchanged, and the second
release run gave::

   PASS  faults       8 of 8 items passed, 934 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS deskew_top: 32 passed; not applicable: frozen, rebuilt

What was not run
----------------

- The mutant draws of seeds 2 and 3.
- A review of the three flow changes. None changes the architecture, the RTL or a constraint.
