Release 1.1 rebuilds
====================

Release 1.1 moves every timing reader onto the PDK's own Liberty of the standard cells, revision 0.1.4, where
release 1.0 had read the flow platform's copy, revision 0.1.3. Revision 0.1.4 gives each input pin a range of
capacitance, and its cell footprints are renamed (``a21o`` for ``AO21``, ``buf`` for ``BU``). The same rebuild
carries the partition's insertion read from its own views, the top's GDS merge through the partition's shell,
and the views read as the chip will. The RTL is that of release 1.0. Four clean rebuilds were started, each
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty ``build/``.

First candidate, commit 44964f2
-------------------------------

The first candidate ran to its end in 93 minutes and failed at both levels::

   SIGNOFF FAIL track_quad (not signed off): 28 passed; failed: electrical
     fail slew/native/slow_1p08V_125C: 6 pins over; worst u_track1/u_writer/write_data[11]$_DFF_PN0_/D 2.545 ns (at most 2.507)
   SIGNOFF FAIL deskew_top (not signed off): 28 passed; failed: slack, levels
     fail hold/shift/fast_1p32V_m40C: -0.012785 ns (at least 0), ring_in_data[0] to u_register_ring/in_data[0]$_DFF_PN0_/D
   CHECK flat-timing FAIL hold -0.066 ns in shift at the slow corner; hold -0.025 ns in shift at the fast corner

The partition's six pins lie on two nets that two cells of ``u_track1``'s dropout sequencer drive to the
queue writer, each with an antenna diode. Their extracted load stayed under the capacitance limit, which is
all that the ECO stage looked for, while the slew at the far end broke the limit under the new pin
capacitances. The ECO stage now names the driver of every net over its slew limit on the same extracted wires
(commit c1bcd3b). On this candidate's routed partition it named both drivers, beside ``data_ready`` for load.

The top's miss and the three flat ones are the ring's input ports in shift mode. The flow's reading of shift
mode leaves every port to the native mode, because a session of two corners places the reference pin of the
ports' budgets wrongly, so no step of the flow had repaired them. The ECO stage now reads shift mode alone at
the fast corner, as sign-off does, and adds its endpoints within ``ECO_HOLD_MARGIN`` to the hold list (commit
49aba6e). On this candidate's routed top it named the seven ring input flops (worst -0.04 ns in that session)
and nothing in the partition.

Second and third candidates
---------------------------

The second candidate (c1bcd3b) was stopped in the partition's route, when the reading of the top's models
found that both levels wrote their models with the constraints' 20 fF output load counted in
(``runs/deskew_top_models.rst``). Both levels' constraints now leave that load out of timing views, which
changes the partition's models that the top's flow reads. The third (9143865) was stopped in the top's
placement for the shift-mode ECO above.

Fourth candidate, the release rebuild of 28600b8
------------------------------------------------

Commit 28600b8 carries the design and flow of 49aba6e; the commits between them change documents, the views
scripts and the checks, and no input of a flow stage. A fifth clone of 49aba6e had already passed both levels
before the build folder was lost with its machine. ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
of 28600b8 with an empty ``build/`` took 73 minutes (4,406 s) and gave::

   SIGNOFF PASS track_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS deskew_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   CHECK clock-mux-timed FAIL mux output u_clock_mux/u_merge/Y, slow corner: pulse of 3.711 ns on clk_trk, under 3.75 ns; scan mux output u_scan_mux_trk/u_cell/X, slow corner: pulse of 3.746 ns on clk_trk, under 3.75 ns; sink u_velocity_estimator/low_in[42]$_DFF_PN0_/CLK, slow corner: pulse of 3.611 ns on clk_trk, under 3.75 ns; ...
   checks failed: clock-mux-timed

The other seven checks passed. The recorded ``runs/signoff.csv`` is the same, figure for figure, as that of
the clone of 49aba6e. The top's clock balance read 1.375 ns (clk_trk) and 1.261 ns (clk_fmt) from the
partition's views. ``make views`` on the same databases reports the top's GDS with no cell defined twice::

   gds deskew_top: 0 cells defined more than once
   CHECK views-gds PASS

The full DRC deck ran on the top's GDS of this rebuild, beside the top's sign-off run::

   signoff run signoff/deskew_top.toml -D decks=full --only drc -j 4 --out build/full-deck
   PASS  drc          3 of 3 items passed, 3949 s
           note: black boxes, not checked inside: track_quad (passed in build/signoff/track_quad/report.json)

It found no marker. The partition's own run applies the kit's extra rules (its configuration keeps the
default), so the whole deck has covered both levels of this GDS.

Flow against sign-off
---------------------

``make slack-gap-LEVEL`` on this rebuild's final databases (ns; setup at the slow corner, hold at the fast one,
native mode):

.. table:: Flow and sign-off slack

   ==========  ===============  ==================  ===================  ==================
   level       flow's reading   ``scan_en`` low     and sign-off's SPEF  sign-off command
   ==========  ===============  ==================  ===================  ==================
   track_quad  -0.006 / +0.094  +0.295 / +0.094     +0.147 / +0.088      +0.128 / +0.088
   deskew_top  -1.227 / +0.061  +0.681 / +0.061     +0.196 / +0.056      +0.196 / +0.031
   ==========  ===============  ==================  ===================  ==================

The flow's negative setup is ``scan_en``'s native path to scan enable pins, which sign-off holds by case
analysis, and the rest of the setup gap is the flow's own extraction against sign-off's. Aligned, the
partition reads 19 ps over sign-off and the top the same figure. The top's sign-off hold of +0.031 ns is a
shift-mode path at the ports, which this native reading does not include; the ECO stage reads shift mode
alone for it. The margins set against the old gap were kept: the partition's ``HOLD_SLACK_MARGIN`` of
0.08 ns and the top's 0.12 ns leave +0.088 and +0.031 ns at sign-off, and no lower figure was tried on this
rebuild.

The release bars ran on the same databases, each level with its own ``--out``::

   SIGNOFF PASS track_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS deskew_top: 31 passed; not applicable: frozen, rebuilt, faults

``make views`` on the same databases ended with exit 0, every view of both levels passing its check. The
chip stand-in and the models check were not run again on these views.

A second rebuild on a new machine
---------------------------------

The build folder of the release rebuild was lost with its machine, so the design was rebuilt once more from a
clean clone of commit b2dae98. Its design files and flow are those of 28600b8; the commits between them change
documents and the partition's abstract stamp, which now hashes ``flow/common/abstract.tcl`` as well. ``make
signoff SIGNOFF_FLAGS=--record`` took 95 minutes and gave the same verdicts::

   SIGNOFF PASS track_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS deskew_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   checks failed: clock-mux-timed

The recorded ``runs/signoff.csv`` is the same as that of the release rebuild, figure for figure, and so is
every figure of the own checks that the README and *Own sign-off checks* give. ``make views`` built and
checked every view (17 minutes, no cell defined twice in the top's GDS). On those views:

.. table:: Runs on the views of the release 1.1 design

   =================================  ======  ==========================================================
   run                                result  figures
   =================================  ======  ==========================================================
   ``make standin-deskew_top``        PASS    544 of 544 ports routed, 0 router markers, 682 TopVia2 on
                                              49 VDD straps and 720 on 48 VSS straps
   ``make check-models-deskew_top``   FAIL    input setup +0.298 ns, input hold -0.261 ns, output min
                                              +0.110 ns, insertion -0.203 ns, slow corner, hand-off SDC
   the same, without derates and      FAIL    output min +0.141 ns on 2,653 of 2,673 output checks;
   driving cells                              every other figure within 1.2 ps
   ``make gds-picture-deskew_top``    done    the README's layout picture
   =================================  ======  ==========================================================

The models check found one difference that the views of 1.0 did not show: the models' clock-to-output arcs come
from the late analysis alone, and revision 0.1.4's pin capacitance ranges make the early arrival of the flat
block faster without any derate (``runs/deskew_top_models.rst``). It is stated in ``signoff/pending`` and in
the integration notes.

The coverage and mutant figures of this rebuild are those of the README: 99.4% of lines and 98.7% of branches
at the top, 99.2% and 98.1% in the partition, and 29 of 30 and 15 of 20 mutants caught at the top, 28 of 30
and 18 of 20 in the partition.
