Integration notes
=================

The cross-track deskew block is delivered as the hard block ``deskew_top`` in IHP SG13G2. It holds four
copies of the hardened partition ``track_quad``, each with four tracks and their four SRAMs, and the top's
own logic: the clock selection, the reset synchronizers, the velocity estimator, the position snapshot, the
aligner, the column merge and the register ring.

The RTL is frozen at the commit named in the README's status section, and the outline, supply straps and pin
order below are fixed with it. The sizes are derived in *Floorplan and clocking*, and the pin tables are
written from the levels' databases by ``make integration-tables``.

Coordinates are in um from the lower-left corner of the level's die. A partition's own coordinates are those
of its abstract, and partition p adds its lower-left corner in the top.

Top outline
-----------

The top is 2,880.00 by 1,440.18 um, twice as wide as tall. The four partitions stand in one row 18.90 um
(five rows) above the core's south edge, in track order from west to east, each placed R0. Their pitch is 660 um, eleven supply
strap pitches, so the top's straps meet the same pins in every partition. Partition p is the instance
``u_quad<p>`` and serves tracks 4p to 4p+3.

.. table:: Outline of ``deskew_top``

   ============================  ====================  ====================
   item                          x (um)                y (um)
   ============================  ====================  ====================
   die                           0 to 2880.00          0 to 1440.18
   core                          2.88 to 2877.12       3.78 to 1436.40
   ``u_quad0``, tracks 0 to 3    48.96 to 689.28       22.68 to 1062.18
   ``u_quad1``, tracks 4 to 7    708.96 to 1349.28     22.68 to 1062.18
   ``u_quad2``, tracks 8 to 11   1368.96 to 2009.28    22.68 to 1062.18
   ``u_quad3``, tracks 12 to 15  2028.96 to 2669.28    22.68 to 1062.18
   south rows                    2.88 to 2877.12       3.78 to 11.34
   west region                   2.88 to 38.96         3.78 to 1072.18
   east region                   2679.28 to 2877.12    3.78 to 1072.18
   north strip                   2.88 to 2877.12       1072.18 to 1436.40
   ============================  ====================  ====================

Each partition keeps a halo of 10 um, where the top has neither rows nor placement. The channels between
neighbouring partitions are 19.68 um wide, so the two halos cover them and they carry routes only. The west
region holds the ring node and its port flops, and the east region the column merge and the formatter port
flops. The two south rows below the partitions' halos hold the buffers of the 384 detector ports, each
between its port and the partition pin above it. The north strip holds the clock muxes and reset synchronizers at its centre, the estimator, the
register bridges, the aligner and the position snapshot. The regions are not fenced. The placer draws the
ring node and the column merge to their pins.

Top signals route on Metal2 to TopMetal1. TopMetal2 belongs to the chip, and the block has no shape on it.

Partition outline
-----------------

The partition is 640.32 by 1,039.50 um. Its four SRAMs (``RM_IHPSG13_2P_256x16_c2_bm_bist``, 419.95 by
136.97 um) stand in one column at the core's west edge, in pairs placed back to back, 2.89 um apart. An SRAM placed R0 has
its pins on its south edge and one placed MX on its north edge, so SRAM 0 faces the track logic, SRAMs 1 and
2 face the shared channel and SRAM 3 faces the north channel. The standard cells fill the south band and the
east column beside the SRAMs, each track above its own detector pins.

.. table:: Outline of ``track_quad``

   ============================================  ====================  ====================
   item                                          x (um)                y (um)
   ============================================  ====================  ====================
   die                                           0 to 640.32           0 to 1039.50
   core                                          2.88 to 637.44        3.78 to 1035.72
   south band                                    2.88 to 637.44        3.78 to 391.00
   SRAM 0, ``u_track0/u_sram/u_macro``, R0       2.88 to 422.83        391.00 to 527.97
   SRAM 1, ``u_track1/u_sram/u_macro``, MX       2.88 to 422.83        530.86 to 667.83
   shared channel                                2.88 to 432.83        667.83 to 718.20
   SRAM 2, ``u_track2/u_sram/u_macro``, R0       2.88 to 422.83        718.20 to 855.17
   SRAM 3, ``u_track3/u_sram/u_macro``, MX       2.88 to 422.83        858.06 to 995.03
   north channel                                 2.88 to 432.83        995.03 to 1035.72
   east column                                   432.83 to 637.44      381.00 to 1035.72
   ============================================  ====================  ====================

Every SRAM keeps a halo of 10 um, so the SRAM column is 429.95 um wide and the east column 204.61 um. The
channels (50.37 um shared, 40.69 um north) hold only the ties and buffers on the SRAMs' own pins. The other
registers on the pins of SRAMs 1 to 3 stand at the mouth of their channel in the east column.

The SRAMs block Metal1 to Metal4, and Metal5 runs east to west, so no signal crosses the SRAM column from
south to north. Every north to south route runs in the east column. Partition signals route on Metal2 to
Metal5, and the partition's abstract obstructs Metal1 to Metal5 from x = 2.88 to 637.44 over its whole
height, so the top crosses a partition on TopMetal1 only.

Supply straps
-------------

Both levels have one supply net pair, ``VDD`` and ``VSS``. Metal1 rails follow the rows, and TopMetal1 straps
2.2 um wide run north to south over the whole height of the level at a pitch of 60 um. The TopMetal1 straps
are the supply pins of both levels.

.. table:: TopMetal1 supply straps (strap centres, k = 0, 1, 2, ...)

   ===========  =====================  =====================  ==============================
   level        VSS at x (um)          VDD at x (um)          count
   ===========  =====================  =====================  ==============================
   track_quad   22.88 + 60 k           52.88 + 60 k           11 VSS, 10 VDD
   deskew_top   11.84 + 60 k           41.84 + 60 k           48 VSS, 48 VDD, and one more VDD
   ===========  =====================  =====================  ==============================

In a partition, Metal5 straps 2 um wide at a pitch of 20 um cross every SRAM and join its upright Metal4
supply pins to the TopMetal1 straps. The top takes its strap offset from the westmost VSS pin of the
partition's abstract, so each partition strap lies on a strap of the top (partition p's VSS strap at
22.88 + 60 k stands at 71.84 + 660 p + 60 k in the top). The top's straps are carried on over every partition,
on the partition's own pins, and down into the stubs below the partitions, and they join by overlap. The west
region's rails end short of the VDD strap at x = 41.84, which falls in the halo of ``u_quad0``, so one more
VDD strap stands at x = 19.88 from y = 6.93 to 1074.15.

The chip's grid is on TopMetal2, which the block leaves free. It runs east to west over the block and drops a
via onto each TopMetal1 strap that it crosses. Every strap of the pitch runs the height of the top, over the
partitions as well, so the chip is free to choose the pitch and offset of its own straps. The block's static drop limit of 3% per rail is
shared as 2.0% inside a partition and 1.0% at the top, counted from the top's TopMetal1 straps. The drop in
the chip's grid above them is the chip's own.

Pin order
---------

Every signal pin is a rectangle of 0.2 by 0.8 um that touches the die edge, with its centre on the 0.48 um
track grid of the vertical layers. No level has signal pins on its west or east edge.

Top
~~~

All wide interfaces are on the south edge, in the order of the neighbouring blocks from west to east:

- the ring (``ring_in_data``, ``ring_in_valid``, ``ring_out_data``, ``ring_out_valid``), from x = 8.16 at a
  pitch of 1.92 um, west of ``u_quad0``
- the detector ports of tracks 0 to 15, each below the partition that serves it
- the formatter (``fmt_data``, ``fmt_erasure``, ``fmt_column``, ``fmt_valid``, ``fmt_ready``), 94 pins at a
  pitch of 0.96 um at the east end, below the east region

Each detector pin of the top stands exactly below the same pin of the partition that serves its track, at the
partition's x position plus 48.96 + 660 p, and is joined to it through its port buffer in the south rows. Track t of the chip is track t mod 4
of partition t div 4. Its 24 pins keep the partition's order (``det_bits``, ``det_count``, ``det_error``,
``det_dropout``, ``det_phase``, ``det_locked``), 4.8 um apart, with bits ``[w·t+w-1 : w·t]`` of each bus of
width w per track.

The clock, reset and test pins (``clk_ring``, ``clk_fmt``, ``clk_nat``, ``clk_leg``, ``clk_scan``, the three
resets, ``scan_mode``, ``scan_en``, ``scan_in[0:18]`` and ``scan_out[0:18]``) are 48 pins at the centre of
the north edge, 0.96 um apart around x = 1440. All top pins are on Metal2.

Partition
~~~~~~~~~

The detector pins of the partition's four tracks are on its south edge, on Metal2. Track t uses the t-th
quarter of the edge, with its 24 pins 4.8 um apart around the quarter's middle.

Every other pin is on the north edge. ``clk_fmt`` and ``clk_trk`` stand at the middle of the edge (x = 317.28
and 320.16), so that the top's clock trees reach the same point of every partition. The other 310 north pins
stand over the east column, because a pin above the SRAMs could reach the logic only along the north
channel. They start 4.8 um inside the column, with the clk_fmt interface and its scan pins first and then the
clk_trk interfaces, and are spread evenly over the column's width. Their nominal spacing of 0.64 um falls on
the track grid as 0.48 or 0.96 um. Metal2 and Metal4 alternate, so pins on one layer are 0.96 to 1.44 um
apart.

Pin tables
~~~~~~~~~~

The tables list every signal and clock pin of each edge in order along the edge, west to east or south to
north. Bits of one bus that stand next to each other with indices rising or falling by one form a run,
which is written with the bit at its first position first. For example ``det_error[0:7]`` runs from bit 0 in
the west to bit 7 in the east. First and last give the centres of the run's first and last pins. A pitch
given as a range belongs to a run whose pins were spread evenly and then rounded to the track grid.

.. include:: integration_pins_track_quad.rst

.. include:: integration_pins_deskew_top.rst

Derivation of the outline
-------------------------

The outline was derived from the cell area measured on the design, so that the standard cells of a partition
fill 52% of the partition's core less its SRAMs and their halos. The arithmetic is given in *Floorplan and
clocking*, section Partition, Sizes, for the partition and section Top level, Sizes, for the top. The
partition's core area follows from its placed cell area at 52% and the SRAM column's keep-out. The width of
the east column follows from the routes that it must carry, and the height is the whole number of rows
nearest that area. The top's width follows from the row of partitions and the west and east regions, and
its height is half of it.

The narrower channels of the present floorplan moved height from the channels to the south band. They leave
the core less the SRAMs and halos, and with it the utilization, unchanged (*Floorplan and clocking*, section
Partition, SRAM column).

.. table:: Measured figures behind the outline

   ==========================================  ==========================  ===========================================
   figure                                      value                       run
   ==========================================  ==========================  ===========================================
   partition cells, first synthesis            11,733 cells, 173,800 um2   track_quad synthesis (commit e311eeb)
   partition cells, placed                     13,486 cells, 210,700 um2   track_quad placement 2 (commit cc334ef)
   partition cells, placed with present RTL    13,516 cells, 210,137 um2   track_quad placement, now (commit 8d80232)
   partition utilization, placed               52.4% (52.3% present RTL)   ``make check-floorplan-track_quad``
   top cells, placed with ``INTERVALS`` = 8    426,600 um2, 32.3%          deskew_top placement 3 (commit c691464)
   top cells, routed, before fill              536,727 um2, 40.7%          deskew_top route 4 (commit a3225d4)
   ==========================================  ==========================  ===========================================

The runs are listed in *Runs*, and the cell counts at first synthesis are discussed in *Sizing: cell counts
and INTERVALS*. The top's cells fill only 40.7% of its core less the partitions and their halos (1,319,200 um2) once
routed, so the
required 2:1 outline, not the top's logic, sets the top's size.
