deskew_top: route with the fitted Metal5 capacitance
====================================================

The first route of the top (``deskew_top_route.rst``) was clean in the router's checker, but extraction
showed setup, slew and capacitance misses on long north-strip nets, because the platform gives Metal5 less
than half of its extracted capacitance. This run repeated global and detailed routing from the same database
after the tree (flow of commit d6beb24, four threads), with the step before global routing setting:

.. table:: Settings of the global-route step

   ===================================  ==============  ==============
   setting                              first route     this run
   ===================================  ==============  ==============
   Metal5 capacitance, fF/um            0.086           0.209
   ``CAP_MARGIN``, %                    none            20
   ``SLEW_MARGIN``, %                   none            20
   ===================================  ==============  ==============

Only the repair at global routing reads these values. Detailed routing ignores them, and the final report
reads the extracted parasitics.

Global route
------------

The router's first pass and its four extra iterations gave the same figures as before, zero overflow on
every layer. The repair after it now found what extraction had found::

   [INFO RSZ-0034] Found 16 slew violations.
   [INFO RSZ-0036] Found 38 capacitance violations.
   [INFO RSZ-0038] Inserted 42 buffers in 41 nets.
   [INFO RSZ-0094] Found 261 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 15 hold buffers.

It left every pin at least 23% inside its slew limit and 20% inside its capacitance limit. Antenna repair
added 128 jumpers and 8 diodes. The step took 7 min 11 s.

Detailed route
--------------

Detailed routing reached zero violations in its fourth iteration, after 1,478 s::

   [INFO DRT-0199]   Number of violations = 10022.
   [INFO DRT-0199]   Number of violations = 1712.
   [INFO DRT-0199]   Number of violations = 1276.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

Antenna repair took two rounds (52 and 25 diodes), each followed by a detailed route that ended at zero
violations, and the last check found no antenna violation. The step took 50 min 32 s. Fill placed 234,621
cells, and the extracted design has no slew or capacitance miss (0.33 ns of slew and 0.04 pF of
capacitance to spare at the worst pins).

Timing
------

The flow's own reading, from the step's own session with both corners loaded and ``scan_en`` free:

.. table:: Worst slack by corner, native constraints of the flow, ns

   ==============  ======  ==========  ============  ==========  ==============  =========
   stage           corner  worst       violating     from        other           hold
                           setup       endpoints     scan_en     setup
   ==============  ======  ==========  ============  ==========  ==============  =========
   global route    slow    -0.818      41            41          +0.012          +0.188
   global route    fast    +1.476      0             0           +2.136          +0.032
   detailed route  slow    -0.748      6             6           +0.663          +0.187
   detailed route  fast    +1.563      0             0           +2.135          -0.006
   ==============  ======  ==========  ============  ==========  ==============  =========

The native mode's own constraints, which hold ``scan_en`` at 0, were read on the extracted parasitics with
one corner loaded a session, as the sign-off command does:

.. table:: Native mode on the extracted parasitics, ns

   ======  =================  =================  =================  =================
   run     slow setup         slow hold          fast setup         fast hold
   ======  =================  =================  =================  =================
   first   -0.236 (clk_trk)   +0.197 (clk_fmt)   +2.161 (clk_trk)   +0.030 (clk_ring)
   this    +0.689 (clk_trk)   +0.187 (clk_trk)   +2.143 (clk_trk)   -0.002 (clk_ring)
   ======  =================  =================  =================  =================

The setup misses of the first route are gone. The total negative setup slack of the first route was
-0.396 ns, and it is 0 now. One hold miss remains at the fast corner::

   u_register_ring/ring_out_data[6]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)      0.150    0.575
   hold8744/X ... hold8703/X (ten sg13g2_dlygate4sd3_1 and the output buffer)  3.480
   output external delay                                                3.000    3.482
   slack -0.002

The ring outputs carry 3.0 ns of hold margin for shift mode, so their hold repair builds chains of ten
delay cells. The chain's wires changed its slack from +0.032 ns at global routing to -0.006 ns in the flow's
reading after extraction, so a hold margin of 0.03 ns at global routing is not enough here. The next run
gave the global-route step a hold margin of 0.08 ns (``deskew_top_route_hold.rst``).

.. table:: Cells and wire of the two routes

   ======  ============  ========  ===========  ==============  ============  =========
   run     std cells     diodes    area um2     wire mm         vias          fill
   ======  ============  ========  ===========  ==============  ============  =========
   first   24,869        1,662     504,445      2,157           187,820       234,885
   this    24,907        1,664     505,407      2,159           187,986       234,621
   ======  ============  ========  ===========  ==============  ============  =========

Standard cells count buffers, ties and diodes, and leave out fill. Logic cells stay at 18,080.

Not checked
-----------

The sign-off command's layout checks were not run on these databases, because its configuration reads the
top from the project's own build folder, which this work does not write. The stricter antenna deck of the
kit was not run either, because it needs the top's GDS merged with the partition's, and the partition's
only GDS is of its new floorplan, whose pins no longer match the views that this top was placed with. The
legacy and shift modes were not read after routing.
