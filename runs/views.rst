Hand-off views of the third rebuild
===================================

``make views`` wrote the views of both levels from the final databases of the third rebuild, the design of
commit 7dee2d0 (``runs/signoff_rebuild.rst``), in a copy of that rebuild's build folder. The scripts were
those of commit ad465f7, on two threads. The run took 17.5 minutes, 2 for the partition and 15.5 for the top,
and every view passed its check::

   CHECK views PASS track_quad native
   CHECK views PASS track_quad legacy
   CHECK views PASS track_quad shift
   CHECK views-gds PASS
   CHECK views PASS deskew_top native
   CHECK views PASS deskew_top legacy
   CHECK views PASS deskew_top shift
   gds deskew_top: 4 instances of track_quad, 125115 shapes and 60 child cells in its cell, 125115 and 60 in its own GDS
   gds deskew_top: note: 217 cells below track_quad hold each shape twice
   CHECK views-gds PASS

.. table:: Views written

   ===========  ==============================================  ===============================
   view         track_quad                                      deskew_top
   ===========  ==============================================  ===============================
   GDS          20.1 MB                                         67.6 MB
   abstract     68 kB, 408 signal pins                          101 kB, 544 signal pins
   models       3 of 366 kB, 126 setup and 126 hold arcs        9 of 447 kB, 241 setup and 237
                                                                hold arcs
   netlists     2.7 MB and 3.1 MB, 14,651 instances             5.0 MB and 5.8 MB, 26,474
                                                                instances
   SPEF         3 of 15.1 MB                                    3 of 33.1 MB
   SDC          176, 176 and 160 kB                             247, 247 and 253 kB
   insertion                                                    14 kB, 3 modes and 3 corners
   ===========  ==============================================  ===============================

The check reads each level's abstract, netlists, models and parasitics of all corners and one mode's SDC in an
OpenROAD session for each mode, and the GDS in KLayout. ``make check-views-fault`` took det_error[5] out of a
copy of the partition's abstract, and the check failed on it::

   views FAIL track_quad_slow.lib and track_quad.lef differ in pins: {det_error[5]}
   views FAIL track_quad.v and track_quad.lef differ in ports: {det_error[5]}
   CHECK views FAIL track_quad native: track_quad_slow.lib and track_quad.lef differ in pins: {det_error[5]}
   check-views-fault: the missing pin was caught

What the first runs found
-------------------------

The top's first models were written like the partition's, from its database with each partition as its
Liberty model. The native model had no arc on any of the 384 detector ports, because ``clk_trk`` is a clock
generated on the clock mux's output and ``write_timing_model`` relates arcs only to clocks on ports. Its
clk_fmt insertion also came out with a minimum of 2.156 ns over a maximum of 1.800 ns. The top's models are
now written with both levels read flat and ``clk_trk`` removed for the session, so the registers behind the
mux are timed from ``clk_nat`` or ``clk_leg`` through it.

The first check of the partition failed on more than 1,000 warnings of sta while it read the SPEF
(``[WARNING STA-1648] ... instance ANTENNA_24:A not found``). The netlists had been written leaving out every
cell on the flow's list of physical cells, which holds the antenna diodes, so the 81 diodes that the
parasitics name were missing. Now only cells without signal pins, the fill cells, are left out, and both netlists of each level
are byte for byte those that its sign-off run exported from the same database. The next check failed on
``track_quad_slow.lib and track_quad.lef differ in pins: VDD VSS``, because ``write_timing_model`` lists the
supply ports as plain inputs. The views script now takes them out of every model, the flow's views of the
partition included.

.. table:: Before and after, native model of the top and netlist of the partition at the slow corner

   ================================================  ==============  ==============
   figure                                            first run       this run
   ================================================  ==============  ==============
   detector ports of the top's model with arcs       0 of 384        384 of 384
   setup arcs in the top's model                     20              241
   clk_fmt insertion in the top's model, min / max   2.156 / 1.800   2.156 / 2.962
   antenna diodes in the partition's netlist         0 of 81         81 of 81
   supply pins listed as inputs in every model       2               0
   ================================================  ==============  ==============

Comparisons
-----------

The partition's abstract is byte for byte the one that the top's flow and sign-off run read. Its hand-off
models come from the same script and database as the flow's, which read the flow's nominal parasitics at
every corner. With each corner's own parasitics the slow arcs are up to 0.18 ns longer, the fast ones up to
0.08 ns shorter, and the typical ones the same. The SPEF of both levels agree with the sign-off runs' own
extraction net by net within 0.001%, and the GDS are the files whose hashes the sign-off runs recorded.

The flat insertion gives clk_trk 3.975 ns at the latest sink and clk_fmt 3.164 ns at the slow corner, where
``check-clock-tree`` of the rebuild recorded 4.020 ns and 3.190 ns. The same script on the sign-off run's own
netlists and parasitics, with the project's native constraints in place of the hand-off SDC, gives 3.975 ns
and 3.164 ns here as well, so the hand-off SDC times the tree as the project's constraints do. What moved the
recorded figures by 45 and 26 ps was not found.

The top's models carry an insertion on each clock pin that differs from the flat table, 3.66 ns on the rising
edge of ``clk_nat`` in native at the slow corner against 3.98 ns, and the integration notes give the table as
the figure to balance to.

Not checked
-----------

- The models' arcs were not compared with flat timing of the same port paths, and no run of this repository
  has read the top's abstract or models.
- The netlist with supply pins has not been through an LVS of its own, and the copied GDS were not run through
  DRC again.
- The partition's hand-off SDC were read only by the check, the top's by the check and the flat insertion.
- ``make abstract-track_quad`` was not run as a target on this build folder, because its prerequisite
  ``final-track_quad`` would rebuild the copy, whose flow SDC names the folder that it was made in. Its views
  script was run at the slow and fast corners into a scratch folder, and wrote the same abstract byte for
  byte and the same models less the two supply pins.
- The views of the third rebuild were not written from a database after an ECO. Those of the rebuilds of
  9dabb29 and dadf9df were, from the final databases that follow the ECO stage.

Views of the rebuild of 9dabb29
-------------------------------

``make views`` ran again in the clean clone of commit 9dabb29 after its ``make signoff``, on its final
databases, and every view of both levels passed its check (exit 0). Its flat insertion table gives the
clock figures in ``doc/integration.rst``. The top's GDS still holds 217 cells' shapes twice::

   gds deskew_top: note: 217 cells below track_quad hold each shape twice
   CHECK views-gds PASS

Views of release 1.0
--------------------

``make views`` ran in the clean clone of release commit dadf9df after its ``make signoff``, on its final
databases, and every view of both levels passed its check (exit 0). Each LEF, Liberty model and the flat
insertion table is the same file as from the rebuild of 9dabb29, and the hand-off SDC differ only in their
date line, so the clock figures in ``doc/integration.rst`` stand. The top's GDS still holds 217 cells' shapes
twice.

Views of release 1.1
--------------------

``make views`` ran in the clean clone of release commit 28600b8 after its ``make signoff``, and again in a clean
clone of commit b2dae98, whose design files and flow are the same, on a new machine (``runs/release_1_1.rst``).
Both ended with exit 0 and every view of both levels passing its check. The top's GDS merge now reads the
partition through a shell of its GDS, and the check counts the cells defined more than once::

   gds deskew_top: 65 cells placed in the top cell, 0 of them empty
   gds deskew_top: 0 shapes on TopMetal2
   gds deskew_top: 0 cells defined more than once
   gds deskew_top: 4 instances of track_quad, 123565 shapes and 60 child cells in its cell, 123565 and 60 in its own GDS
   CHECK views-gds PASS

The second build took 17 minutes. Its flat insertion table gives the clock figures in
``doc/integration.rst``, the same as those of ``check-clock-tree`` on the sign-off run's netlists. The chip
stand-in (``runs/deskew_top_standin.rst``) and the models check (``runs/deskew_top_models.rst``) read its
views.
