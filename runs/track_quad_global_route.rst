track_quad: first global route
==============================

The partition was taken from its clock tree to global routing in a scratch copy of its build folder (RTL of
commit aa266ea, flow of commit e1264d2, six threads), with the flow's layer adjustments (0.65 on Metal2,
0.5 on Metal3, 0.15 on Metal4 and Metal5). Global routing ran all 30 extra iterations and stopped::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           38118         26053           68.35%             0 /  2 / 463
   Metal3           65723         38508           58.59%             2 /  0 / 73
   Metal4           93615         34211           36.54%             0 /  3 / 811
   Metal5          116923         21190           18.12%             4 /  0 / 135
   Total           314379        119962           38.16%             6 /  5 / 1482
   [ERROR GRT-0116] Global routing finished with congestion.

Usage is low on average, so the overflow is local. Of the 1,405 congested gcells, 1,244 are vertical and
1,380 have a capacity of 0. All lie inside the SRAM column (x from 14 to 439 um, y from 346 to 1,030 um),
where the SRAMs block Metal1 to Metal4 and Metal5 runs east to west, so no vertical layer is left. The nets
that cross there are the read port's capture nets (242 gcells), unnamed repair and hold nets (660),
track 1's sequencer nets (118), ``est_interval`` (103) and ``read_data`` (90).

Diagnosis: cells that the placer puts in the north channel and the shared channel, and the read registers
that belong there, connect to the north edge and to the south band only through the east column. The
router found no room for all of them there and crossed the SRAMs instead. A second global route with
lower adjustments was tried from the same database and gave the same figures, because the flow's own
adjustment file was still read, so it decided nothing.

Next: keep logic that has no SRAM pin out of the channels (placement blockages or a region for each
channel's SRAM interface), check the vertical demand through the east column against its tracks, and
widen the column if the demand needs it. Detailed routing was not started.
