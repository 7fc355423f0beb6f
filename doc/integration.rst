Integration notes
=================

The cross-track deskew block is delivered as the hard block ``deskew_top`` in IHP SG13G2. It holds four
copies of the hardened partition ``track_quad``, each with four tracks and their four SRAMs, and the top's
own logic: the clock selection, the reset synchronizers, the velocity estimator, the position snapshot, the
aligner, the column merge and the register ring.

The RTL is frozen at the commit named in the README's status section, and the outline, supply straps and pin
order below are fixed with it. The sizes are derived in *Floorplan and clocking*, and the pin tables are
written from the levels' databases by ``make integration-tables``. Measured figures come from a clean
rebuild by ``make signoff`` of commit b2dae98, whose design files and flow are those of release 1.1, and from
``make views`` on its final databases (``runs/release_1_1.rst``, ``runs/views.rst``), unless a table names
another run. The block is not signed off, and the items still open are listed at the end.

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

The chip's grid is on TopMetal2, which the block leaves free. Its straps run east to west over the block and
drop a TopVia2 onto each TopMetal1 strap that they cross, and these vias are the block's only supply
connection. Every strap of the pitch runs the height of the top, over the partitions as well, so the chip is
free to choose the pitch and offset of its own straps. The abstract of ``deskew_top`` gives every strap as a
``VDD`` or ``VSS`` pin on TopMetal1 over its whole length and obstructs Metal1 to TopMetal1 over the core, so
a via of the chip's grid lands on a pin. The straps over the partitions are carried there by the top's flow
after its grid has written the supply pins, and the views session gives each of them a pin shape before it
writes the abstract.

Static IR drop
--------------

The static drop limit of 3% of the supply per rail is shared between the levels, because their drops add:
2.0% inside a partition, counted from the partition's TopMetal1 straps, and 1.0% at the top, counted from the
top's TopMetal1 straps with each partition drawing its current at its own pins. The drop in the chip's grid
above the TopMetal1 straps comes on top of these and is the chip's to budget.

.. table:: Static IR drop, release 1.10, each level's sign-off run

   ============  =====  ==================  ==================  ==============================================
   level         limit  VDD                 VSS                 power at the workload, typical corner
   ============  =====  ==================  ==================  ==============================================
   track_quad    2.0%   0.086% (1.03 mV)    0.098% (1.18 mV)    18.37 mW a partition
   deskew_top    1.0%   0.073% (0.87 mV)    0.088% (1.05 mV)    103.52 mW, the four partitions included
   both levels   3.0%   0.158%              0.186%
   ============  =====  ==================  ==================  ==============================================

The sign-off runs feed each level over all its TopMetal1 strap pins as ideal supplies at 1.2 V. The sum of the
two levels' worst drops is taken as the drop across the levels, which overstates it, because the two worst
points need not lie above each other.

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

Clocks
------

The block has five clock pins. ``clk_nat`` and ``clk_leg`` enter the clock mux at the centre of the north
strip, whose output ``clk_trk`` clocks the track logic of both levels, and ``clk_fmt`` and ``clk_ring`` are
distributed from their pins. In shift mode each domain's scan clock mux passes ``clk_scan`` instead. The
chip balances its own tree to the block's, so that the detector bank and the formatter launch and capture
with the latency that the block's registers see.

The table gives the insertion from each clock pin to the register and SRAM clock pins that it reaches, as the
latest arrival of the rising edge with 5% derates, from the earliest to the latest sink. It was read flat by
``make views`` on both levels' hand-off netlists and parasitics with the top's hand-off SDC, on the final
databases of release 1.10. The port budgets count from the register nearest the mean arrival of each
clock, which the hand-off SDC names as the ``-reference_pin`` of every port delay, so the chip balances to
that register's arrival rather than to either end of the range.

.. table:: Clock insertion, ns, earliest to latest sink, release 1.10

   ============  ==============================  ==============  ============  ============  ============
   pin           sinks                           mode            slow          typical       fast
   ============  ==============================  ==============  ============  ============  ============
   ``clk_nat``   clk_trk, both levels (9,189)    native          3.37 to 3.83  2.16 to 2.47  1.48 to 1.72
   ``clk_leg``   clk_trk, both levels (9,189)    legacy          3.42 to 3.88  2.18 to 2.50  1.49 to 1.74
   ``clk_fmt``   clk_fmt, both levels (2,527)    native, legacy  2.62 to 3.34  1.68 to 2.17  1.16 to 1.51
   ``clk_ring``  clk_ring, top (139)             native, legacy  1.67 to 1.99  1.04 to 1.27  0.70 to 0.87
   ``clk_scan``  both levels (11,855)            shift           2.84 to 4.10  1.81 to 2.59  1.25 to 1.76
   ============  ==============================  ==============  ============  ============  ============

The counts are the sinks reached, registers and SRAM clock pins, and no spare flop is among them. The spread
of clk_trk across the levels is 0.459 ns at the slow corner, within the specification's 0.7 ns, and that of
clk_fmt 0.716 ns, over it, from the top's earliest column merge register to track 0's read address registers in
``u_quad0``. ``check-clock-tree``, which reads the sign-off run's netlists and parasitics with the project's
constraints, gives the same latest sink and spread (clk_trk 3.832 and 0.459 ns in native mode and 3.875 and
0.459 ns in legacy, clk_fmt 3.338 and 0.716 ns) and fails on clk_fmt. The partitions are balanced to
the top at the transition that the top's trunk gives their clock pins, read from a table that the partition's
views write for the flow alone (``build/track_quad/views/track_quad_insertion.txt``). No hand-off view carries
that table, and the partition's hand-off views are unchanged.

``clk_nat`` and ``clk_leg`` also reach the clock mux's own rising-edge registers (six on each side)
directly, in every mode, at 0.43 ns and 0.42 ns at the slow corner. The Liberty models carry the
same insertion on each clock pin, within 0.008 ns of the flat figures (Views, Timing models read as a cell).

Port budgets
------------

The top's port budgets are the specification's. They count from the mean clock arrival at the block's
registers. Inputs are driven by ``sg13g2_buf_4`` and outputs load 20 fF. In shift mode every port counts from
the mean arrival of ``clk_scan``. The reset pins are asynchronous and bounded by ``set_max_delay`` of 7.5 ns
from the pin alone. How the budgets were laid out inside the block is given in *Floorplan and clocking*,
section Top level, Port budgets.

.. table:: Top port delays, in ns from the mean clock arrival at the registers

   ==================================================  ========  ===============  ==============  =======
   ports                                               clock     native           legacy          shift
   ==================================================  ========  ===============  ==============  =======
   det_bits, det_count, det_error, det_dropout (in)    clk_trk   0.3 to 3.4       0.3 to 4.5      0 to 20
   det_phase, det_locked (out)                         clk_trk   0 to 3.0         0 to 4.0        0 to 20
   fmt_ready (in)                                      clk_fmt   0 to 5.0         0 to 5.0        0 to 20
   fmt_data, fmt_erasure, fmt_column, fmt_valid (out)  clk_fmt   0 to 4.0         0 to 4.0        0 to 20
   ring_in_data, ring_in_valid (in)                    clk_ring  0 to 20          0 to 20         0 to 20
   ring_out_data, ring_out_valid (out)                 clk_ring  0 to 20          0 to 20         0 to 20
   scan_in, scan_out of chains 4p to 4p+2              clk_trk   0 to 3.75        0 to 5.0        0 to 20
   scan_in, scan_out of chains 4p+3                    clk_fmt   0 to 5.0         0 to 5.0        0 to 20
   scan_in[16], scan_out[16]                           clk_trk   in -0.3 to 3.75  in -0.3 to 5.0  0 to 20
   scan_in[17], scan_out[17]                           clk_fmt   in -0.3 to 5.0   in -0.3 to 5.0  0 to 20
   scan_in[18], scan_out[18]                           clk_ring  0 to 20          0 to 20         0 to 20
   ==================================================  ========  ===============  ==============  =======

An input's range is its hold (earliest) and setup (latest) delay, and an output's is its hold and setup
requirement. ``scan_en`` takes half a clk_trk cycle in native and legacy, where it is held low. The detector
ports are registered inside the partitions, each just above its own pin, and the top adds only a port buffer
and its wire on the way.

Resets
------

The three resets are active low. Each is asserted asynchronously and released through a two-flop
synchronizer in its own domain inside the top, so the chip may release it at any time while the domain's
clock runs. Each acts on its own domain alone (plan, section Resets), and while ``scan_mode`` is 1 every reset
is held inactive but that of the clock select hold, which follows ``rst_trk_n`` in shift mode too.

.. table:: Resets

   ==============  ==================================  ================================================
   pin             clocks that must run to release it  seen at the block's ports while it is asserted
   ==============  ==================================  ================================================
   ``rst_trk_n``   clk_nat for the clock mux to start  clk_trk is stopped, ``det_phase`` and
                   clk_trk, clk_leg as well for a      ``det_locked`` are 0 and the detector inputs
                   switch to it, then clk_trk          are ignored
   ``rst_fmt_n``   clk_fmt                             ``fmt_valid`` is 0
   ``rst_ring_n``  clk_ring                            ``ring_out_valid`` is 0 and ring input is
                                                       ignored
   ==============  ==================================  ================================================

A reset of clk_ring returns ``CLOCK_SELECT`` to native, so it is made only with the tape stopped. A clk_ring
reset or a write during a switch is held until the switch is complete (*Interface*, section Registers), so no
reset order can open both clock gates. From release 1.5 either pad clock may start after the release of
``rst_trk_n``, in either order. clk_trk starts on clk_nat after every release, and with ``CLOCK_SELECT`` [0]
at 1 it moves to clk_leg once both pad clocks have run, so a chip that uses clk_leg alone must still run clk_nat
after each release until ``CLOCK_SELECT`` [1] reads 1 (``plan.rst``, section Clock selection). The select hold
is reset by ``rst_trk_n`` in shift mode as well. A ring
access to a domain in reset gets an error response, and so does one whose target domain's reset is asserted
more than three clk_ring cycles before the response (*Interface*, section Ring interface).

Scan chains
-----------

Shift runs on ``clk_scan`` at 25 MHz with ``scan_mode`` and ``scan_en`` at 1. Each chain stays in one clock
domain and ends at its own ``scan_out`` bit without inversion. The lengths were traced by
``check-scan-shift`` on the sign-off netlists of the third rebuild, which shifted a pattern through every
chain.

.. table:: Scan chains

   ============================  ============================  ========  ==========
   ``scan_in`` and ``scan_out``  level                         clock     registers
   ============================  ============================  ========  ==========
   0, 4, 8, 12                   partition p, its chain 0      clk_trk   523
   1, 5, 9, 13                   partition p, its chain 1      clk_trk   523
   2, 6, 10, 14                  partition p, its chain 2      clk_trk   524
   3, 7, 11, 15                  partition p, its chain 3      clk_fmt   167
   16                            top                           clk_trk   2,537
   17                            top                           clk_fmt   1,839
   18                            top                           clk_ring  77
   ============================  ============================  ========  ==========

Bit 4p+k belongs to partition p (``u_quad<p>``). The 19 chains hold 11,401 registers, and the longest, chain
16, takes 2,537 clk_scan cycles (101.5 us) to load. The clock mux's own flip-flops and the first stages of
the synchronizers are on no chain. Capture has not been simulated.

Kit files
---------

Every timing step reads the standard cells' Liberty from the PDK, revision 0.1.4 (``libs.ref/sg13g2_stdcell/lib``),
which gives each input pin a range of capacitance. The flow platform's copy of the same files is the older
revision 0.1.3 and is read by no step. The cells' LEF and GDS, the technology LEF and the flow's extraction
rules are the flow platform's, and the SRAM's views are the PDK's.

.. table:: Kit files read by each step

   ==========================================  =================================================================
   step                                        kit files
   ==========================================  =================================================================
   synthesis                                   cell and SRAM Liberty, slow corner (PDK); the platform's latch and
                                               clock gate maps
   floorplan to ECO (OpenROAD)                 technology and cell LEF (platform), SRAM LEF (PDK); cell and SRAM
                                               Liberty, slow and fast corners (PDK); the platform's RC values
   partition views for the top                 cell and SRAM Liberty of the view's corner (PDK); the platform's
                                               extraction rules
   GDS merge                                   cell GDS (platform), SRAM GDS (PDK), the platform's layer map
   hand-off views                              cell and SRAM Liberty of each corner (PDK); the platform's
                                               extraction rules
   sign-off command                            cell Liberty of each corner from ``[[corner]]`` in
                                               ``signoff/<level>.toml`` (PDK), SRAM Liberty (PDK); the PDK's
                                               extraction rules, DRC deck and Magic technology
   own checks                                  cell and SRAM Liberty (PDK), the cells' Verilog models (PDK)
   ==========================================  =================================================================

Views
-----

``make views`` writes every view of both levels into ``build/views/<level>/`` from the levels' final
databases and GDS in ``build/track_quad/final/`` and ``build/deskew_top/final/``. ``make views-track_quad``
and ``make views-deskew_top`` write one level, the partition first, because the top's constraints are
written with the partition's timing models. Each view is checked after it is written, and a view that is
missing, empty or does not agree with the others fails the target. ``make check-views-fault`` shows the check
failing on a partition abstract that lacks one pin. Every session runs on two threads.

.. table:: Views of each level

   =========  =========================================  ====================================================
   view       files                                      written from
   =========  =========================================  ====================================================
   GDS        ``<level>.gds``                            the level's final GDS, copied
   abstract   ``<level>.lef``                            ``write_abstract_lef`` on the final database
   timing     ``track_quad_<corner>.lib``,               ``write_timing_model`` in sta on the hand-off
              ``track_quad_<corner>_early.lib``,         netlists and parasitics, the top read flat with its
              ``deskew_top_<mode>_<corner>.lib``,        partitions, one corner (partition) or one mode and
              ``deskew_top_<mode>_<corner>_early.lib``   corner (top) a session
   netlist    ``<level>.v``, ``<level>_power.v``         ``write_verilog``, the second with supply pins
   SPEF       ``<level>_<corner>.spef``                  OpenRCX on the final database
   SDC        ``<level>_<mode>.sdc``                     ``write_sdc`` after reading the project's
                                                         constraints of that mode
   insertion  ``deskew_top_insertion.txt``               flat sta of both levels' views, each mode and corner
   =========  =========================================  ====================================================

The corners are ``slow`` (1.08 V, 125 C), ``typ`` (1.2 V, 25 C) and ``fast`` (1.32 V, -40 C, the SRAMs'
models at -55 C), and the modes ``native``, ``legacy`` and ``shift``.

- The top's GDS holds the four partitions, the SRAMs and the cells, merged by the top's flow. The merge reads
  the cells and the SRAM from the kit's GDS and the partition from a shell of its GDS, in which the kit's cells
  are empty and the partition's own via cells carry the prefix ``track_quad_``, so every cell is defined once.
  The check counts the cells defined more than once, and ``make check-views-gds-fault`` shows it failing on a
  partition GDS into which the kit's cell GDS has been merged again.
- The partition's abstract obstructs Metal1 to Metal5 over its core and leaves TopMetal1 open between its
  strap pins, where the top routes. The top's abstract obstructs Metal1 to TopMetal1 over its core. Neither
  has a shape on TopMetal2.
- Neither abstract gives antenna values for its pins, so the chip's antenna repair does not see the gates
  and wires behind the top's ports. A port's gate inside the block must be protected by a diode that the
  chip's route joins at or below the layer of its first wire, or judged on the merged GDS with the kit's
  deck, which the project runs on its own levels in the strict form of ``check-antennas``.
- The partition has one timing model a corner for all three modes, because its clock pins are the same in
  each. It is timed from the native constraints with ``scan_en`` left free, so the scan arcs stay in. The top
  has one model a mode and corner, read flat so that its arcs cross the partitions on their own cells. Its
  arcs refer to the clock pins, with the registers behind the clock mux timed from ``clk_nat`` or ``clk_leg``
  through the mux. The models hold no power data and no supply pins.
- The models of both levels hold the block's 5% OCV and come in pairs. ``<name>.lib`` serves max analysis and
  ``<name>_early.lib`` min analysis at the same corner, in OpenSTA as the two sides of one scene
  (``define_scene -liberty_max ... -liberty_min ...``) or with ``read_liberty -max`` and ``-min``. The chip
  must set the derate of the block's instance to 1.0 (``set_timing_derate -early 1.0 -cell_delay`` and
  ``-late 1.0``), or the OCV is counted twice. The arcs are written at the slew that ``sg13g2_buf_4`` gives
  each input, and begin at the loads of each input net, whose wire the pin capacitance holds. The partition
  views that the top's flow reads (``make abstract-track_quad``) are written apart from these, on the routed
  database without derates, and their clock-to-output arcs come from the late analysis only.
- The netlists leave out fill cells and keep the antenna diodes. In the top's netlists each partition is an
  instance of the module ``track_quad``, which the partition's netlist defines.
- The parasitics are extracted with the kit's rules and its resistance per via cut. The slow corner takes 1.12
  times the extracted capacitance and the fast corner 0.88 times, as the sign-off runs read them.
- The SDC of each mode is the project's constraints as the timer read them with the clock tree built, without
  the flow's own settings, so it reads no other file. It keeps every constraint and names each port delay's
  reference register, but not the reasons written beside the exceptions in the project's constraints.

.. list-table:: Which run of this repository has read each view
   :header-rows: 1
   :widths: 30 70

   * - view
     - read by
   * - ``deskew_top.gds``
     - the top's sign-off run (DRC and LVS), as the same file
   * - ``track_quad.gds``
     - the partition's sign-off run, and the top's flow, which merged it into the top's GDS
   * - ``track_quad.lef``
     - the top's flow and the top's sign-off run, which read this abstract byte for byte
   * - ``track_quad_<corner>.lib``, ``track_quad_<corner>_early.lib``
     - ``make check-models-track_quad``, as a cell against the partition timed flat, on the pairs written from
       the release 1.1 design (``runs/track_quad_models.rst``). The top's flow and sign-off run read models
       written apart from the routed database (``make abstract-track_quad``), without derates and with the
       flow's nominal parasitics at every corner.
   * - ``<level>.v``, ``<level>_power.v``
     - each level's sign-off run, which exported the same netlists, byte for byte, from the same database
   * - ``<level>_<corner>.spef``
     - none. The sign-off runs extracted their own, which agree with these net by net within 0.001%.
   * - ``<level>_<mode>.sdc``
     - none, apart from the flat insertion of ``make views`` and ``make check-models-deskew_top``, which read
       the top's. The sign-off runs read the project's constraints, from which these are written.
   * - ``deskew_top.lef``
     - the chip stand-in run ``make standin-deskew_top`` (Chip stand-in), on the views of 1.0, of the
       release 1.1 design, of release 1.2, of release 1.8, of release 1.9 and of release 1.10
   * - ``deskew_top_<mode>_<corner>.lib``, ``deskew_top_<mode>_<corner>_early.lib``
     - ``make check-models-deskew_top``, as a cell against both levels' views timed flat, on the views of 1.0
       and of the release 1.1 design (``runs/deskew_top_models.rst``), and on those of releases 1.8 to 1.10,
       where it passes (``runs/release_1_8.rst``, ``runs/release_1_9.rst``, ``runs/release_1_10.rst``)

Chip stand-in
~~~~~~~~~~~~~

``make standin-deskew_top`` is the run that reads the top's abstract as the chip will. It reads
``build/views/deskew_top/deskew_top.lef`` with the platform's technology and cell LEFs, places the block FIXED
(R0) in a die 302.40 um larger on every side, gives it a chip grid of TopMetal2 straps and routes a net from a
pin at the die edge to each of its 544 signal ports by global and detailed route. The straps are 10 um wide,
with one VDD and one VSS strap every 100 um, and pdngen drops a TopVia2 wherever one crosses a TopMetal1 pin of
its net. The run fails on any error or pin access warning in its log, on a supply strap of the abstract
without a via, on an unrouted port and on any marker of the router's checks. ``make check-standin-fault``
shows it failing on a port moved under the obstruction, which the router names, and on a VSS strap too narrow
for a via.

On the views of release 1.0 it routed all 544 ports with no access error and no violation, and put 282 TopVia2
vias on the 49 VDD straps and 236 on the 48 VSS straps, each strap receiving at least four
(``runs/deskew_top_standin.rst``). Since the abstract gives every strap over the partitions a pin, it puts
682 vias on the 49 VDD straps and 720 on the 48 VSS straps, at least ten on each, on the views of 1.0 and of
the release 1.1 design alike. The router's checks do not judge the chip grid's own shapes, so the grid has
not been checked against the kit's DRC rules.

Timing models read as a cell
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-models-deskew_top`` is the run that reads the top's models as the chip will. Each pair of models is
one cell in a wrapper, with the late model on the max side and the early model on the min side of one scene and
the derate of the cell at 1.0. The cell is timed with port constraints derived from the hand-off SDC of its
mode, where each port delay counts from the clock pin with its reference register's mean arrival added and
``clk_trk`` is replaced by its pad clock. The same constraints time both levels' views flat. The check compares
the setup and hold slack at every input, the arrival at every output and each clock pin's insertion, with a
limit of 20 ps, and ``make check-models-fault`` shows it failing on a setup arc moved by 100 ps.

``write_timing_model`` leaves out three things that the chip needs, and the models are written around each of
them (``runs/deskew_top_models.rst``). It sets the SDC's derates aside, so the models are written from a scene
whose min and max sides read copies of the cells' Liberty and of the parasitics scaled by the early and late
derates. It writes clock-to-output arcs from the late analysis alone, while Liberty revision 0.1.4 gives each
input pin a range of capacitance, so the early model takes those arcs from a second scene that times the early
copies at the low end of each range. It takes an ideal edge at every pin, so each input is given the slew of
the hand-off driver.

Every input but the clocks, ``scan_en`` and ``scan_mode`` drives one buffer at its pin (*Floorplan and clocking*, section Pins), so the pin's capacitance in a
model is that buffer's input and a few um of wire, which the chip's driver sees as a lumped load without
error. On the models of release 1.10 every port of every mode and corner agrees with flat timing within 20 ps,
and the check passes. Inputs agree within 0.011 ns, outputs within 0.017 ns and clock insertion within
0.011 ns. The insertion that a model carries on a clock pin is the derated arrival at the latest and earliest
sink from the hand-off driver's edge, the figure of the table in *Clocks* without the driver's own delay into
the pin, which the chip's timing adds.

``make check-models-track_quad`` reads the partition's pairs the same way, against the partition's hand-off
netlist and parasitics timed flat with its hand-off SDC of each mode. On the views of release 1.10 they agree
within 0.020 ns at every port and clock pin except 12 ``cfg_rdata`` outputs, whose output max differs by up to
0.0239 ns (``cfg_rdata[0]``, fast corner). Their output buffers lie 690 to 880 um from their pins. In shift mode the models keep the setup and hold arcs of ``rst_trk_n`` and
``rst_fmt_n``, which ``scan_mode`` bypasses, and the check fails on them (``runs/track_quad_models.rst``).

Open items
----------

The block is not signed off. Release 1.10 lays out both levels at commit b81d2aa, with a diode beside every
partition port on the port's own net (``runs/release_1_10.rst``). Both levels pass the strict antenna check,
the partition passes the sign-off command with its power goal, and flat timing passes. ``signoff/pending``
holds the first four items below with their figures and causes.

- The top's workload power, 103.52 mW against its goal of 103.2 mW, on which the top fails the sign-off
  command.
- clk_fmt skew across the levels, 0.716 ns against 0.7 ns, from the top's earliest column merge register to
  track 0's read address registers in ``u_quad0``. The chip's tree adds nothing to it, since both ends hang
  on the block's ``clk_fmt`` pin.
- The clock mux with the sign-off SDF. The specification's 3.75 ns is exactly half the native period, and the
  narrowest clk_trk pulse at the slow corner is 3.711 ns high at the clock mux output, 3.742 ns low at the scan
  clock mux and 3.644 ns low at the tree's worst sinks (``runs/clock_mux_duty.rst``, three attempts). The chip's
  own clock tree adds its own rise and fall difference.
- The partition's timing models (key ``models-track_quad``). They agree with flat timing within 20 ps at every
  port but 12 ``cfg_rdata`` outputs (up to 0.0239 ns), and keep in shift mode the reset arcs that
  ``scan_mode`` bypasses. The top's models agree within 20 ps at every port.
- The bench runs scan mode only with ``scan_en`` low, so scan shift is covered by ``check-scan-shift`` on the
  netlists.
- The top's DRC in ``make signoff`` runs the kit's main rules only. The kit's full deck found no marker on the
  top's GDS of release 1.8 (862 rules, the partitions as black boxes) and was not run on releases 1.9 and 1.10.
- The top's abstract is read by the chip stand-in run alone, and the hand-off SPEF only by ``make views`` and
  ``make check-models-deskew_top``. No chip-level LVS has been run with the netlist with supply pins, and the
  stand-in's chip grid has not been checked against the kit's DRC rules.
- The clock select hold's seven flops are on no scan chain. Late starts of either pad clock are simulated on
  the netlist (``check-clock-start``, ``check-clock-start-timed``) and in the testbench (run ``reset_trk``). A
  pad clock that stops while clk_trk runs on it is not simulated.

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
