Floorplan and clocking
======================

The block is a top level, ``deskew_top``, that holds four copies of one hardened partition, ``track_quad``.
Both are built with OpenROAD-flow-scripts on IHP SG13G2 from the scripts in ``flow/``, and every size below
was derived from the cell area measured on the design itself.

Partition
---------

Sizes
~~~~~

The first synthesis of ``track_quad`` gave 11,733 cells and 173,800 um2, of which 11,206 cells and
168,300 um2 are logic without buffers and ties. It holds 1,721 flip-flops. Swapping them for scan flip-flops
adds about 14.5 um2 each, and placement adds port and repair buffers, so the placed partition holds 210,700 um2
of standard cells.

The standard cells must fill 52% of the core less the SRAMs and their halos. That area is therefore
210,700 / 0.52 = 405,200 um2. The SRAMs (419.95 x 136.97 um each) stand flush with the core's west edge and
keep a halo of 10 um, which takes a column 429.95 um wide. Each back-to-back pair with its halos is
294.31 um tall, so the two pairs keep out 2 x 429.95 x 294.31 = 253,100 um2. The core is then about
658,300 um2.

The column east of the SRAMs carries every north to south route, because the SRAMs block Metal1 to Metal4
and Metal5 runs east to west. It is made 204.6 um wide, which gives about 420 vertical tracks on each of
Metal2 and Metal4, of which the global router uses 35% on Metal2 and 85% on Metal4. The core is therefore 634.56 um wide, and 273 rows (1,031.94 um) tall, the whole number of rows
nearest that area, which gave 52.4% at placement. With the RTL and read buffers of the third rebuild
(commit 7dee2d0) it gave 53.1% (13,561 cells and 212,067 um2 placed), and with the read buffers of commit
9e27764 it gives 53.3% (13,623 cells and 212,875 um2). The clock tree, hold repair and antenna diodes come
after placement, so the routed partition holds more: 241,734 um2 (60.5%) in the third rebuild and
241,397 um2 (60.4%) at 7ed59e1, of which about 21,800 um2 is the clock tree (``runs/track_quad_area.rst``).
Tie cells within 20 um of each other now share one after detailed placement, which takes about 430 cells
off the partition. The release 1.0 rebuild (commit dadf9df) gave 52.5% placed (209,717 um2) and 59.5%
routed (237,801 um2). The release 1.1 rebuild (commit 28600b8), with the cells' Liberty revision 0.1.4,
gives 52.4% placed and 59.8% routed, and the rebuild of the same design at b2dae98 gives 209,563 um2 placed
and 238,844 um2 routed. The specification's 52% is judged as placed.

.. table:: Partition sizes

   ============================  ====================
   item                          size (um)
   ============================  ====================
   die                           640.32 x 1039.50
   core                          634.56 x 1031.94
   core margin                   2.88 west and east, 3.78 south and north
   SRAM column with halo         429.95 wide
   north channel                 40.69
   SRAM 3 and SRAM 2, pair       276.83
   shared channel                50.37
   SRAM 1 and SRAM 0, pair       276.83
   south band to SRAM 0          387.22
   east column                   204.61 wide
   ============================  ====================

SRAM column
~~~~~~~~~~~

The SRAMs are found by their master and sorted by instance name, which follows the track order. From the
north, SRAM 3 (MX) turns its pins to the north channel, SRAM 2 (R0) sits back to back with it, the shared
channel follows, SRAM 1 (MX) turns its pins to that channel, and SRAM 0 (R0) turns its pins to the track
logic in the south band. The SRAMs of a back-to-back pair stand 2.89 um apart (2.52 um and the rounding of
their height to the track grid), because their n-wells reach their edges and the kit wants 1.8 um of p-well
between n-wells of different nets (NW.b1). Rows stop 10 um short of each SRAM, and a hard placement blockage over each SRAM
and its halo keeps global placement out of the halo too.

The pins of an SRAM are all on one long edge, and a channel between SRAMs is open only to the east column,
because no vertical layer below Metal5 passes over an SRAM. A cell in a channel that joins logic south or
north of it therefore needs a route around the whole SRAM column, which the global router does not find: the
first routing of the partition, with its interface logic placed in the channels as first planned, overflowed
by 1,482, all over the SRAMs (``runs/track_quad_global_route.rst``). The channels therefore hold only ties and
buffers on the SRAMs' own pins. Every other cell on a pin of SRAMs 1 to 3 (the write address, data and
enable registers of the queue writer, the read request registers of the track and the read capture
registers) is placed at the mouth of its channel in the east column, five to a row in every other row,
and held there through global placement. The placer arranges the logic behind those registers from there,
and soft blockages keep it out of the channels. Both are released after global placement, so that
legalization and repair can put buffers on the SRAM nets in the channels. Each track registers its own read
request: one request register would drive the pins of all four SRAMs, and its nets would run over the SRAM
column, whereas the port nets now end at registers in the east column. The read data of SRAMs 1 to 3 runs
up to 440 um along its channel to the capture registers, more than an SRAM output's 64 fF limit allows on
Metal3, so every read output more than 75 um from its channel's mouth gets a buffer beside its pin before
global placement (12 on each of SRAMs 1 to 3).

The channels carry only the SRAMs' own nets to the east column, about 100 horizontal routes in the shared
channel on Metal3 and Metal5, so they were narrowed to 50 um (shared) and 40 um (north). The height gained
went to the south band. The core less SRAMs and halos, and with it the utilization as the specification
defines it, is unchanged, but it now includes about 26,000 um2 of channel rows that hold only ties and
buffers. Over the rows open to the logic, the standard cells fill about 56% at placement.

The outline was frozen with these figures. The writers' kept words and the reported count of release 1.6 added
about 7,700 um2 of synthesized cells, and with the flow's ABC script on every module the partition placed at
54.5%. Synthesis therefore maps every module except ``dropout_sequencer`` and ``track_registers`` for area
(``flow/common/synth.tcl`` and ``flow/common/area_mapping.abc``). Those two keep the flow's script, whose gate
sizing serves the sequencer's one-cycle path from the loop's integrator through the flywheel to the frame
number and the registers' paths from ``rst_trk_n`` to clock gate enables. Mapped for area, the first missed by
1.1 ns at placement and the second by 0.37 ns at sign-off. The area-mapped gates are weaker, so the flow's
timing and sign-off's differ more, and repair keeps 0.4 ns of setup in hand. The partition of release 1.7
places at 52.1% (208,184 um2 in 399,584 um2), and that of release 1.10, with its port diodes, at 52.7%
(210,420 um2).

Pins
~~~~

The detector pins are on the south edge. Track t uses the t-th quarter of the edge, with its 24 pins 4.8 um
apart around the quarter's middle, so each track's logic sits above its own pins. All other pins are on the
north edge. ``clk_trk`` and ``clk_fmt`` are at the middle of the edge. Every other north pin stands over the
east column, because a pin above the SRAMs could reach the logic only along the north channel: the clk_fmt
interface and its scan pins first, then every clk_trk interface, spread evenly over the column's width from
4.8 um inside it, on Metal2 and Metal4 in turn, so that pins on one layer are at least 0.96 um apart.

Every signal and clock pin has an ``sg13g2_antennanp`` on its own net in the edge row beside it, placed before
global placement and joined at global route after the repairs, so that no buffer comes between the two. The
partition's route joins the diode at the pin, below any metal of the top, and it protects the gates on both
sides of the boundary. On release 1.10 the diodes lie 5.5 to 23.0 um from their pins.

Power grid
~~~~~~~~~~

Metal1 rails follow the rows. TopMetal1 straps 2.2 um wide run north to south at a pitch of 60 um and are the
partition's supply pins. VSS straps are centred 22.88 um plus a multiple of 60 um from the partition's west
edge, and VDD straps 30 um east of them. The SRAMs' supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) stand
upright on Metal4, so Metal5 straps 2 um wide at a pitch of 20 um cross every SRAM and reach the TopMetal1
straps. Signals route on Metal2 to Metal5.

Port budgets
~~~~~~~~~~~~

Every partition port has a flop on both sides of the boundary except the detector ports, whose top pins lie
22.68 um below the partition's own. A boundary path gets one full cycle. Each side takes half of it, and the
clock uncertainty comes off each side's half. The detector ports keep the top's budgets, and 0.1 ns for the
top's port buffer and wire is allowed on both sides. An input is valid 0.1 ns later than at the top's pin
and is held 0.1 ns less, 0.2 ns after the edge. The buffer and wire only delay the data, so on the hold side
the allowance covers the offset between the top's mean clock arrival and the partition's. In the third
rebuild's sign-off runs, at the fast corner, the worst detector pin had 0.720 ns of hold slack at the top in
native mode and 0.397 ns in shift mode. The partition's own runs gave that pin 0.451 ns against a hold budget
of 0 ns in native mode and 0.446 ns in shift mode, so the top's clocks stood 0.03 ns and 0.05 ns early.

Hold is repaired for every mode's own budgets. After the tree step a session of its own reads the shift
constraints beside the native ones and repairs hold over both, as at the top. In the partition's shift mode
``clk_scan`` drives both of its trees, and its mean arrival lies about 0.05 ns (fast corner) later than that
of the clk_fmt registers, so the read data outputs need hold cells in shift mode alone. The top's shift mode
counts the detector pins from the mean over its own three trees, which comes ahead of the partition's clk_trk
registers, so the detector inputs are held -0.15 ns in the partition's shift mode. With 0 ns there, the
partition rebuilt at commit 9e27764 inside the third rebuild's top missed flat hold in shift mode by 0.065 ns
at the fast corner on 12 detector port flops of ``u_quad3``, and with -0.15 ns (7ed59e1) it passes with
+0.007 ns (``runs/track_quad_area.rst``).

.. table:: Partition port delays, in ns from the mean clock arrival at the registers

   ==========================================================  =========  ==============  ==============  ===========
   ports                                                       clock      native          legacy          shift
   ==========================================================  =========  ==============  ==============  ===========
   det_bits, det_count, det_error, det_dropout (in)            clk_trk    0.2 to 3.5      0.2 to 4.6      -0.15 to 20
   det_phase, det_locked (out)                                 clk_trk    3.1             4.1             20
   rst_trk_n, est_velocity, cfg_*, rd_column_*, scan_in[2:0]   clk_trk    0 to 3.75       0 to 5.0        20
   est_interval, est_strobe, cfg_rdata, pos_*, scan_out[2:0]   clk_trk    3.75            5.0             20
   rst_fmt_n, rd_enable, rd_address, scan_in[3] (in)           clk_fmt    0 to 5.0        0 to 5.0        20
   rd_data, scan_out[3] (out)                                  clk_fmt    0 to 5.0        0 to 5.0        20
   ==========================================================  =========  ==============  ==============  ===========

Inputs are driven by ``sg13g2_buf_4`` and outputs load 20 fF. ``scan_en`` takes half a clk_trk cycle in the
flow's own constraints and is held low in the native and legacy modes.

Top level
---------

Sizes
~~~~~

Synthesis of ``deskew_top`` with the partitions as black boxes, and ``INTERVALS`` at 8, gives 19,141 cells
and 349,400 um2, of which 18,007 cells and 338,600 um2 are logic. It holds 4,499 flip-flops, of which 4,453
take scan. The rest are the clock mux's own flip-flops and the first stages of the synchronizers.

The four partitions stand in a row along the south edge, 660 um apart, which is eleven supply strap pitches and
leaves plain channels of 19.68 um. The row is 2,620.32 um wide and 1,039.50 um tall. The outline must be
twice as wide as tall, so its height follows from the width that the row and the side regions need. The east
region holds the column merge and the formatter port flops (about 90,000 um2 with scan) and is made about
200 um wide, which keeps it near half full. The west region holds only the ring node (about 9,000 um2) and is
36 um wide. With a 2.88 um core margin this gives a die of 2,880 x 1,440.18 um, and the north strip above
the partitions is 364 um tall. The core less the partitions and their halos is 1,319,200 um2. The placed top
held 426,600 um2 of standard cells (32.3%) and the routed one holds 536,727 um2 before fill (40.7%), so the
outline, not the logic, sets the top's size.

.. table:: Top sizes

   ===============================  ==========================
   item                             size or place (um)
   ===============================  ==========================
   die                              2880.00 x 1440.18
   core                             2874.24 x 1432.62
   partition p, lower left          48.96 + 660 p, 22.68
   channels between partitions      19.68
   west region                      2.88 to 38.96
   east region                      2679.28 to 2877.12
   south rows                       3.78 to 11.34
   north strip                      1072.18 to 1436.40
   ===============================  ==========================

Placement
~~~~~~~~~

The north strip holds the clock muxes, the reset synchronizers, the estimator, the register bridges, the
aligner and the position snapshot. The ring node is drawn to its pins at the west end of the south edge,
and the column merge to the formatter pins at the east end. Unit regions for the north strip were tried and
dropped, because the global placer counted the partitions against every region and diverged.

The clock mux's gates and merge and the three scan clock muxes stand in one row at the strip's centre,
below the clock pins, and are FIRM from the end of global placement. The mux's enable flops and synchronizers
follow them into the row below, the enable flops nearest, so that each enable reaches its gate on a short
wire whose hold the flow repairs.

Pins
~~~~

The ring pins are at the west end of the south edge and the formatter pins at its east end. Each detector
pin stands exactly below the same pin of the partition that serves its track. Its port buffer sits in the
two rows between the core's south edge and the partitions' halos, which is why the partitions stand five
rows above that edge. Clock, reset and test
pins are at the centre of the north edge.

Every input that the chip times drives a single buffer near its pin, so the chip's driver sees a short wire and
the buffer's input. ``buffer_ports`` passes over an input whose net placement's repair has already buffered,
and the top's ECO stage puts a buffer at the pin of each such input whose loads lie more than 50 um from it
(section ECO on extracted wires). ``scan_en`` and ``scan_mode`` are held constant in every mode that the
chip times and keep the nets that placement gave them.

Power grid
~~~~~~~~~~

The top has Metal1 rails and TopMetal1 straps at the partitions' pitch of 60 um. Their offset is read from
the westmost VSS pin of the partition's abstract, so that the top's straps continue the partitions' straps.
The grid generator stops the top's straps at each partition, so each strap is carried on over the partition,
on the partition's supply pin, and the two join by overlap. Signals route on Metal2 to TopMetal1, and
TopMetal2 is never used.

Port budgets
~~~~~~~~~~~~

The top's port budgets are the specification's. Inputs are driven by ``sg13g2_buf_4`` and outputs load
20 fF. In shift mode every port counts from the mean arrival of ``clk_scan``. Three delay cells on
``clk_scan`` ahead of the ring's scan clock mux bring the ring's registers to that mean, so the ring's ports
keep the specification's budgets in every mode. ``scan_in[16]`` and ``scan_in[17]`` get a hold budget of
-0.3 ns in the functional modes, because the flow repairs hold there and the mean comes up to 0.3 ns before
the first registers of those chains. The reset pins are asynchronous and bounded by
``set_max_delay`` alone.

The delays of every top port by mode are tabled in the integration notes, section Port budgets.

Clocks and modes
----------------

.. table:: Clocks by mode

   ========  ======================================  ======  ======  =====
   clock     source                                  native  legacy  shift
   ========  ======================================  ======  ======  =====
   clk_nat   port, 7.5 ns                            yes     yes     yes
   clk_leg   port, 10 ns                             yes     yes     yes
   clk_trk   generated on ``u_clock_mux/u_merge/Y``  7.5 ns  10 ns   no
   clk_fmt   port, 10 ns                             yes     yes     no
   clk_ring  port, 40 ns                             yes     yes     no
   clk_scan  port, 40 ns                             no      no      yes
   ========  ======================================  ======  ======  =====

``clk_trk`` is a ``-combinational`` generated clock on the output of the clock mux's merge gate, with
``clk_nat`` as its source in native mode and ``clk_leg`` in legacy mode. Case analysis holds the other pad
clock's inverted input of the merge gate at 1. Both pad clocks run in every mode, because the clock mux keeps its own
synchronizers on each. ``scan_mode`` is held at 0 in native and legacy mode and at 1 in shift mode, where
``scan_en`` is held at 1 and every scan mux passes ``clk_scan``. In a partition, shift mode defines
``clk_scan`` on both clock pins.

Setup uncertainty is 0.25 ns on 7.5 ns clocks, 0.3 ns on 10 ns clocks and 1.0 ns on 40 ns clocks, and hold
uncertainty is 0.05 ns. Every mode sets 5% early and late derates on cells and nets. Port delays count from
the mean clock arrival at the registers (``at_mean_arrival``), and the flow reads its SDC again once the tree
is built.

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of 7.5 ns, with ``set_false_path -hold``.

.. table:: Crossings at the top

   ==================  ==================  ================================================
   from                to                  paths
   ==================  ==================  ================================================
   clk_trk             clk_fmt             position snapshot, reset state, bridge requests
   clk_fmt             clk_trk             read column, reset state, bridge acknowledges
   clk_trk, clk_fmt    clk_ring            bridge read data and reset state
   clk_ring            clk_trk, clk_fmt    bridge writes
   clk_ring            clk_nat, clk_leg    clock select into the clock mux
   clk_nat             clk_leg             native enable into the legacy busy synchronizer
   clk_leg             clk_nat             legacy enable into the native busy synchronizer
   clk_leg             clk_ring            legacy active flag
   ==================  ==================  ================================================

In shift mode the ring's side of these crossings is clocked by ``clk_scan``. The reset pins are asynchronous
and bounded from the port at 7.5 ns with no hold check.

Clock tree
----------

The tree builder works with clusters of at most 8 sinks, because the kit's fanout limit of 8 holds on the tree
too, and with buffers about 100 um apart. In the partition its leaves and levels are ``sg13g2_buf_8``, with
``sg13g2_buf_16`` only at the roots, the gated trees' first buffers and the delay buffers, and it adds no dummy
loads. Left to choose, it had made every buffer a ``sg13g2_buf_16``, whose internal power took 31% of the
partition's workload power (``runs/power_recovery.rst``). The top's tree is built as the tree builder
chooses, because sized buffers there spread its clk_trk registers over 0.86 ns and broke the skew limit across
the levels (review finding Z1). It leaves a few registers on an upper-level buffer hundreds of um
away, and after the tree each register more than 200 um from such a buffer gets a leaf buffer of its own
beside it (22 registers behind 9 buffers in the partition, 15 behind 12 at the top), because their clock pins
otherwise see slow edges. In the partition the tree reaches the registers at a mean of 1.375 ns on
clk_trk and 1.261 ns on clk_fmt at the slow corner, from pins driven by ``sg13g2_buf_4``, in the views of
the release 1.1 rebuild (``runs/release_1_1.rst``), within the plan's 2.5 ns. Clock gates sit higher in the
tree, about 0.74 ns from the pin, so port paths into their enables have the least slack after the tree.

At the top the tree builder balances the top's registers against the partitions with the insertion that
the partition's views give, but it strings the partitions' clock pins on chains of delay buffers, one
partition behind another. In the third rebuild (``runs/signoff_rebuild.rst``) routing then moved the four
clk_fmt pins 0.29 ns apart (1.624, 1.889, 1.916 and 1.687 ns at the slow corner), and the top's own clk_fmt
registers spread over 0.6 ns, the ungated ones first. clk_fmt skew across the levels was 0.848 ns against
0.7 ns.

The flow therefore balances the two levels itself after the tree step (``flow/deskew_top/clock_balance.tcl``).
First, each of the clock mux's gates takes its pad clock straight from the pad through a pair of ``sg13g2_inv_4``
beside it. The tree builder had reached each gate through six delay buffers that balanced it against the mux's
own flops, and every buffer stage delays a falling edge more than a rising one, which clk_trk's low phase
can't spare. The enables change on the falling edge, half a cycle before the gate samples them, so the gate
needs no balance against its enable flop. For the same reason each stage of the delay line that the tree
builder puts ahead of clk_trk's top register tree (eleven ``sg13g2_buf_16`` in release 1.7) becomes a pair of
``sg13g2_inv_8`` at its place. Each ``sg13g2_buf_16`` stage delays a falling edge about 7 ps more than a rising
one, and on the path to the estimator's registers the line's stages and the tree's levels added 0.16 ns of
fall less rise in release 1.6. Then, for each of clk_fmt and clk_trk:

1. Leaves whose registers all arrive more than 0.35 ns before the latest top register of the clock get one
   buffer ahead of their leaf buffer, in up to three rounds, each measured again. These are mostly the ungated aligner and column merge registers, which
   the tree builder puts one clock gate's delay ahead of the gated ones.
2. The tree builder's buffers that serve only the partition pins are removed, and the pins get a trunk of
   their own. It leaves the domain's scan clock mux at the north strip's centre, runs to a centre buffer
   midway between the four pins and 15 um above them, and on to two branch buffers at 660 um to either side,
   each midway between two pins, 330 um from each. Every pin sees the same three ``sg13g2_buf_16`` cells and
   the same wire lengths. The trunk's nets route by the default rule: a rule of double width and spacing
   gave wires that the sign-off extraction left without parasitics on the trial route.
3. A delay line of ``sg13g2_buf_16`` stages beside the mux, ahead of the centre buffer, is lengthened one stage
   at a time until the partitions' mean register arrival is no more than 0.05 ns short of the top registers'
   mean arrival, at the tree step's estimate. A stage moves the pins by about 0.10 ns, so the two means then
   agree within half a stage at that estimate. Each partition's mean is its pin's arrival plus the partition's
   mean insertion at the transition that the trunk gives the pin. The insertion is read from
   ``build/track_quad/views/track_quad_insertion.txt``, which the slow-corner session of the partition's views
   writes on its routed database and extracted wires, as a table over the transition at the clock pin from
   0.05 to 0.50 ns, with no driving cell. Release 1.3 measured it once with ``sg13g2_buf_4`` driving the pin,
   which counted the driver's own delay into the pin's load, about 0.1 ns that the top's trunk does not add,
   and left the partitions' registers 0.096 ns (clk_trk) and 0.050 ns (clk_fmt) before the top's in flat
   timing (``runs/flat_clock_balance.rst``). The top's tree stage is stamped with that file, so a change of
   the partition's tree reaches the top's balance. The port budgets of both levels count from those two
   means, so this keeps them consistent.

The router can't hold single nets to layers, so the trunk's layers are left free, and the routed pins can
differ by about 40 ps where the two centre legs take different layers.

In shift mode ``clk_scan`` drives every tree, and the paths between them become paths on one clock. The kit's
scan flip-flops keep their D-pin hold checks while ``scan_en`` is high, so these paths need hold repair. At
both levels, after the tree step, a session of its own reads the shift constraints as a second mode beside the
native ones and repairs hold. Once shift mode is read, the session's native scenes report no path, so the
repair sees shift mode alone and does not check native setup. In the partition the ports are kept, and because
``clk_scan``'s mean arrival can't be measured in a second mode, they take the register that the native mode
chose as its clk_trk reference, within 10 ps of that mean. At the top a session of shift mode alone first
picks the register nearest clk_scan's mean arrival, as the top's sign-off run does, and the repair session
gives the ports whose native budgets are 20 ns on clk_ring (the ring ports and chain 18's scan ports) their
shift-mode delays from it. A delay cell on another port could take its native budget, as one did on
``fmt_ready`` in a trial (review finding AA1), so those ports keep their shift-mode hold to the sign-off
reading.

ECO on extracted wires
~~~~~~~~~~~~~~~~~~~~~~

Both levels end with an ECO stage on the routed database, which buffers drivers near their load limit, sizes
drivers up and repairs hold on extracted wires. The flow's own setup figure is set by paths from ``scan_en``,
which sign-off holds by case analysis, so the sizing reads native mode at the slow corner as sign-off does,
with the capacitance raised by 15%. Every driver above 75% of its load limit, or within 100 fF of it, gets the
next size of its function, because the ECO's own later routes and hold cells couple onto a long wire beside
them, by up to 88 fF on a ring input's 1.25 mm wire. Every cell on the worst path of an endpoint within 0.3 ns
of a setup miss that drives more than 40 fF for each unit of its drive gets the next size too, while that
gains. A gate on such a path that has no larger size and drives more than that load gets a buffer beside it,
which takes all its loads. A second hold round follows on the edited database whenever a cell was buffered or
sized. At the top the stage also splits wide clock leaves and buffers inputs far from their loads at their
pins (Pins). On release 1.10 it sized 41 cells in the partition, among them a placement repeater that drove
222 fF to the write enable register beside the lowest SRAM, and 65 at the top, where it also buffered four
aligner gates and three scan inputs (``scan_in[12]`` to ``scan_in[14]``). The stage also gives a diode again
to every named pin, and in the partition to every port, whose diode a buffer or a move has cut off
(``runs/release_1_10.rst``).

Scan
----

Scan flip-flops replace the plain ones after floorplanning and before the power grid. Chains are stitched
after global placement by location: each clock domain is cut into upright strips, one for each of its
chains, and each strip is walked in bands of 40 um from north to south. A chain never leaves its domain, and
the first stage of a synchronizer is left out of scan, so no chain ends on one.

.. table:: Scan chains

   ========  ===========  =======================
   chains    level        clock domain
   ========  ===========  =======================
   0 to 2    partition    clk_trk
   3         partition    clk_fmt
   16        top          clk_trk
   17        top          clk_fmt
   18        top          clk_ring
   ========  ===========  =======================

Chain 4p+k of the top is chain k of partition p, wired straight between the top's scan pins and the
partition's.

Clock select hold
-----------------

The clock select hold (``u_select_hold``, ``plan.rst``) is placed with the clock mux. After global placement
its cells join the mux's enable flops and synchronizers in the row below the clock gates at the north strip's
centre, where legalization packs them, so its select and busy nets to the mux stay a few micrometres long. Its
seven registers are on the clk_ring tree and on no scan chain, like the mux's own registers, because a shifted
``applied`` or busy flag would give the mux a select that returns during a switch (review finding Y5).

Release 1.2 added the hold to the routed top of release 1.1 as a functional ECO, which placed it beside the
``CLOCK_SELECT`` register in the west region with branches of up to 1.2 mm to the mux
(``runs/clock_select_hold.rst``). Its ECO stages and patch are kept in that release's commit, 84a770f.
