deskew_top: chip stand-in on the abstract
=========================================

The top's abstract had been written and checked against its GDS, but no run had read it as the chip's tools
will. ``make standin-deskew_top`` does so in OpenROAD on four threads (``flow/common/standin.tcl``). It reads
``deskew_top.lef`` after the platform's ``sg13g2_tech.lef`` and ``sg13g2_stdcell.lef``, as the flow reads
them, and builds a chip around the block from nothing else.

The run recorded here was made at commit 6f9b53e on the hand-off views of release 1.0, which ``make views``
wrote from the final databases of the release rebuild (commit dadf9df). It was repeated at commit cec4b00,
whose log check matches error and warning tags only, with the same figures apart from the times.

Set-up
------

.. table:: Chip stand-in

   =====================  ==================================================================================
   item                   setting
   =====================  ==================================================================================
   die                    3,484.80 by 2,044.98 um, the block's outline and 302.40 um on each side
   block                  ``u_block``, placed FIXED at (302.40, 302.40), R0
   chip pins              one for each of the 544 signal ports, placed by ``place_pins`` on Metal2 and
                          Metal3 at the die edge, at least 2 um apart
   signal routing         Metal2 to Metal5, ``global_route`` and ``detailed_route``
   chip grid              TopMetal2 straps 10 um wide, one VDD and one VSS strap every 100 um, 50 um apart,
                          from 30 um above the core's south edge, with TopVia2 wherever a strap crosses a
                          TopMetal1 pin of its own net (``pdngen``)
   =====================  ==================================================================================

The margin is 90 times 3.36 um, a whole number of Metal2 and Metal3 pitches, so the block's pins stay on the
tracks of the die. The block's densest ports are 0.96 um apart, so the 2 um spacing of the chip pins makes
the formatter bus and the scan pins reach their ports through jogs on Metal3 to Metal5.

The run fails on any error in its log, on any pin access warning (DRT-0073, DRT-0074 or "no access point"),
on a pdngen warning, on global route congestion, on a supply strap of the abstract that receives no TopVia2,
on a port left without a route, and on any marker of the router's checks after detailed route.

Results
-------

The run passed. Its own lines read::

   standin grid VDD: 49 TopMetal1 straps of the abstract with 4 to 14 TopVia2 vias each, 282 of 282 vias on them
   standin grid VSS: 48 TopMetal1 straps of the abstract with 4 to 15 TopVia2 vias each, 236 of 236 vias on them
   standin route: global route 0.4 s, detailed route 5.7 s
   standin route: 544 of 544 ports routed
   standin route: 0 markers of the router's checks after detailed route
   CHECK standin PASS

.. table:: Figures of the run on the views of release 1.0

   ==========================================  =============================================================
   figure                                      value
   ==========================================  =============================================================
   signal ports routed                         544 of 544 (496 on the south edge, 48 on the north edge)
   pin access                                  2,176 access points, all planar on Metal2, none by via, no
                                               port without one
   global route                                no overflow
   detailed route violations                   183 after the first iteration, 0 after the second
   markers of the router's checks              0
   signal wire                                 168,578 um (Metal2 158,552, Metal3 2,370, Metal4 6,011,
                                               Metal5 1,643), 340 vias
   VDD straps of the abstract with vias        49 of 49, 282 TopVia2 vias
   VSS straps of the abstract with vias        48 of 48, 236 TopVia2 vias
   route time                                  0.4 s global, 5.7 s detailed (6.8 s at cec4b00)
   wall time of the target                     6.6 s (7.7 s at cec4b00)
   ==========================================  =============================================================

Every port is reached from outside the block, along Metal2 onto the pin's edge at the die boundary of the
block. The abstract's obstruction covers each pin on every layer from Metal1 to TopMetal1, so the router
found no access by via and ended each route where it abuts the pin's outer edge.

Supply pins over the partitions
-------------------------------

The vias along each TopMetal2 strap show where the abstract offers supply pins::

   standin grid VDD: TopVia2 vias along each TopMetal2 strap (y in um): 391.34:9, 491.34:9, ... 1291.34:9, 1391.34:48, ...
   standin grid VSS: TopVia2 vias along each TopMetal2 strap (y in um): 341.34:4, 441.34:4, ... 1341.34:4, 1441.34:48, ...

.. table:: TopVia2 vias on each chip strap

   ===========================================================  ====  ====
   chip straps                                                  VDD   VSS
   ===========================================================  ====  ====
   over the partitions (block y from 19.40 to 1,065.46 um)      9     4
   over the north strip                                         48    48
   ===========================================================  ====  ====

Over the band of the partitions, the abstract holds VDD pins only at x = 19.88 and 41.84 in the west, 701.84,
1,361.84 and 2,021.84 in the channels, and 2,681.84 to 2,861.84 in the east region, and VSS pins only at
x = 11.84 and 2,711.84 to 2,831.84. The other straps of the top are pins from y = 0 to 19.40 and from
1,065.46 to 1,440.18 only, and the obstruction on TopMetal1 covers them in between.

The layout holds these straps. The final database of the release rebuild has, for example, the VDD strap at
x = 2,621.84 as a special wire from y = 2.68 to 1,082.18 over ``u_quad3``, but its ``VDD`` pin there has
only the shapes below and above the partition. pdngen writes the top's supply pins when it builds the grid,
and ``flow/deskew_top/straps.tcl`` carries the straps over the partitions later as wires without pins, which
``write_abstract_lef`` leaves out.

A chip strap that crosses the partitions therefore lands on 9 VDD straps and 4 VSS straps of the block, where
*Integration notes*, section Supply straps, says that every strap runs the height of the top. The strap
pitch stays free for the chip as long as its straps reach the north strip, where every strap is a pin over
374.72 um. The fix below takes the supply pin shapes from the special wires when the abstract is written.

The hand-off views session now gives each TopMetal1 supply stripe that no pin holds a pin shape of its own
before it writes the top's abstract (``flow/common/views_layout.tcl``, commit acb9ec1). On the final database
of release 1.0 it added 40 VDD and 44 VSS pin shapes, one for each strap over a partition, and the stand-in
run on that abstract passed with every chip strap landing on every block strap of its net::

   views: VDD stripes given pin shapes for the abstract: 40
   views: VSS stripes given pin shapes for the abstract: 44
   standin grid VDD: 49 TopMetal1 straps of the abstract with 10 to 14 TopVia2 vias each, 682 of 682 vias on them
   standin grid VSS: 48 TopMetal1 straps of the abstract with 15 to 15 TopVia2 vias each, 720 of 720 vias on them
   CHECK standin PASS

.. table:: TopVia2 vias on each chip strap over the partitions

   ==============================  ============  ============
   abstract                        VDD           VSS
   ==============================  ============  ============
   release 1.0                     9             4
   with the stripes' pin shapes    49            48
   ==============================  ============  ============

Views of release 1.1
--------------------

``make standin-deskew_top`` ran again on the hand-off views that ``make views`` wrote from the final databases
of a clean rebuild of commit b2dae98, whose design files and flow are those of release 1.1 (commit 28600b8),
after that rebuild's ``make signoff`` (``runs/release_1_1.rst``). It passed with the same grid and route
figures as on the views of release 1.0::

   standin 544 signal ports of deskew_top
   standin grid VDD: 49 TopMetal1 straps of the abstract with 10 to 14 TopVia2 vias each, 682 of 682 vias on them
   standin grid VSS: 48 TopMetal1 straps of the abstract with 15 to 15 TopVia2 vias each, 720 of 720 vias on them
   standin route: global route 0.3 s, detailed route 7.3 s
   standin route: 544 of 544 ports routed
   standin route: 0 markers of the router's checks after detailed route
   CHECK standin PASS

Trials
------

These were run by hand on the same views and are not make targets.

- A strap offset of 20 um put a VDD strap across only 0.21 um of the end of the VDD strap at x = 19.88, which
  stops at y = 1,074.15, and pdngen reported ``[WARNING PDN-0110] No via inserted between TopMetal1 and
  TopMetal2``. The offset of 30 um keeps every chip strap clear of the ends of the block's straps.
- A VSS shape laid on the chip pin of ``det_error[5]`` before detailed route left one violation
  (``Short``, ``net:det_error[5] net:VSS`` on Metal2) through every iteration. The marker count gave 1 and
  the run failed. Detailed route took 285 s.
- A VSS strap on TopMetal2 laid over a VDD strap, another 1 um beside it, and a 0.6 um wide TopMetal2 shape
  each gave no marker of the router's checks. Those checks pass over shapes that are all fixed, so they judge
  the chip grid only where a route meets it.

``make check-standin-fault`` runs two bad cases on copies of the abstract. Moving ``det_error[5]`` 20 um north
under the obstruction stops the router with ``[ERROR DRT-0073] No access point for u_block/det_error[5]
(deskew_top)``, after global route reports congestion. Narrowing the VSS strap at x = 1,451.84 to 1 um leaves
it without a via, and the run fails with ``CHECK standin FAIL VSS straps of the abstract without a via at
x = 1451.84``.

What was not checked
--------------------

- The chip grid against the kit's DRC rules. The router's checks do not judge it (Trials), so neither the
  TopVia2 vias on pins that lie under the abstract's TopMetal1 obstruction nor the widths, spacings and
  densities on TopMetal2 have been checked.
- The drop in the chip grid, and the antenna ratios of the chip's routes.
- The top's timing models, hand-off SDC and SPEF, which this run does not read.
- Any orientation but R0, and any block placement but one in the middle of the die.
