deskew_top: unit regions in the north strip
===========================================

The first placement of the top (flow of commit 367bae8) held each unit to its part of the floorplan with an
inclusive region: clock muxes and reset synchronizers at the centre of the north strip, the estimator in the
middle, the register bridges to the west, the aligner to the east, the ring node in the west region and the
column merge in the east region.

Global placement stopped at once::

   [INFO GPL-0014] Region name: top-level.
   [INFO GPL-0017] Fixed instances area:       4117693.709 um^2
   [INFO GPL-0019] Utilization:                inf        %
   [ERROR GPL-0301] Utilization inf % exceeds 100%.

The regions covered every free part of the core, so the cells of no unit (port buffers, glue logic) had no
room at all. With gaps of 100 um between the regions and the strip's corners left free, it stopped again::

   [INFO GPL-0014] Region name: estimator.
   [INFO GPL-0015] Region area:                236808.000 um^2
   [INFO GPL-0017] Fixed instances area:       2774722.003 um^2
   [INFO GPL-0019] Utilization:                    -5.264 %
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The placer counts the whole area of the four partitions and their halos against every region, whatever the
region's own boxes, so each region read a negative utilization and the solver diverged.

The regions were dropped. The arrangement now rests on the pins and on timing-driven placement: the ring
pins draw the ring node to the west end, the formatter pins draw the column merge to the east region, and
the clock and test pins at the north centre draw the clock muxes. The placed picture shows the merge in the
east region and the rest of the top's logic in the north strip.
