Rebuilds by make signoff
========================

``make signoff SIGNOFF_FLAGS=--record`` rebuilds both levels from a clean checkout to GDS, writes the
partition's views one corner a session, runs the sign-off command on the partition beside the top's build,
then on the top, and ends with the project's own checks. Each run below was made in a fresh clone with an
empty ``build/`` and 8 threads for the flow.

First rebuild, commit 53046a1
-----------------------------

The first rebuild took 125 minutes from synthesis of the partition to the last check. The partition came out
as the fourth build had (the same detailed routing log, pass for pass, and the same figures), and its run
stayed open on its three pending rows. The top is the first build of the flow with the straps that reach the
stubs below the partitions, the ring outputs' hold budget of 0 ns, the clock roots held at the strip's centre
and the buf_4 scan input buffers. Its DRC ran the kit's main rules only, as a release does::

   SIGNOFF OPEN track_quad (not signed off): 25 passed; open: slack, clocks, electrical
   SIGNOFF FAIL deskew_top (not signed off): 26 passed; failed: slack, electrical; open: clocks, levels
   note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

``electrical`` failed only on the pending row of scan_in[17]'s port buffer, which the buf_4 has mended. The
new misses are two fast-corner hold paths and the clk_fmt skew across the levels::

   fail hold/native/fast_1p32V_m40C: -0.004472 ns (at least 0), u_clock_mux/u_nat_enable/Q to u_clock_mux/u_nat_gate/GATE; 1 of 9031 endpoints miss
   CHECK clock-tree FAIL native clk_fmt skew 0.844 ns, over 0.7 ns, latest in u_quad2
   CHECK flat-timing FAIL hold -0.015 ns in native at the fast corner; hold -0.015 ns in legacy at the fast corner; hold -0.043 ns in shift at the fast corner

The clock roots now stand FIRM at the strip's centre, but the mux's enable flops and synchronizers stayed
690 um to the west, where global placement had put the gates. The enable's 700 um wire (112 fF) slowed its
own edge enough that the flow's estimate saw no hold miss at the gate, which the tree reaches through seven
delay buffers. The second path in shift mode runs from u_position_snapshot/request_column[7] (clk_fmt) to the
functional input of rd_column_trk[7] (clk_trk), which the shift mode times because both domains then run on
clk_scan (-0.003 ns in the top's run, -0.043 ns flat).

The clk_fmt skew comes from the top's own registers. They span 2.32 to 2.92 ns, the earliest in the
aligner, while the partitions' clk_fmt sinks span 2.72 to 3.16 ns. The partition's Liberty view gives its
clk_fmt tree 1.02 ns, where the sign-off extraction gives a mean of 1.22 ns, so the top's tree step balanced
the partition pins about 0.2 ns early. Several of the earliest top registers hang on upper-level buffers.

.. table:: Fourth builds against the first rebuild

   ==================================  ==========================  ==========================
   figure                              fourth builds               first rebuild
   ==================================  ==========================  ==========================
   top setup slack, slow               +0.523 ns                   +0.454 ns
   top hold slack, fast                -0.042 ns (output)          -0.004 ns (clock mux gate)
   top clock pin slew, typical         190.5 ps                    172.1 ps
   worst load against 300 fF           323.3 fF (scan_in[17])      274.2 fF (u_aligner)
   top static IR drop                  0.069% and 0.087%           0.073% on each rail
   clk_trk insertion, skew             4.906 ns, 0.502 ns          4.506 ns, 0.512 ns
   clk_fmt insertion, skew             3.288 ns, 0.594 ns          3.162 ns, 0.844 ns
   flat hold, fast                     -0.001 ns                   -0.043 ns (shift)
   top placed cells                    26,771                      26,527
   top DRC, LVS                        clean, clean                clean (main rules), clean
   ==================================  ==========================  ==========================

The clock mux's flops now follow its gates into the row below them (commit 94d6266). The stray clock pins
get leaf buffers of their own at the tree step (commit c8682cf), which also moves the earliest aligner
registers later. The partition's misses are answered by its sixth build (``track_quad_route.rst``).

Second rebuild, commit 7dee2d0, cut off
---------------------------------------

The second rebuild began from a clone of commit 5ba529d that was brought to commit 7dee2d0 before the
partition's sign-off run and the top's synthesis began, so every step read the files of 7dee2d0. The
partition's run passed (``SIGNOFF PASS track_quad: 28 passed``). The machine was shut down while the top's
run was half done, which ended every run and lost the build folder, so nothing else of it is on record.

Third rebuild, commit 7dee2d0
-----------------------------

The third rebuild ran in a fresh clone of commit 7dee2d0 and took 106 minutes. The partition came out as its
sixth build had, and both levels' DRC and LVS are clean (the top's DRC on the kit's main rules)::

   SIGNOFF PASS track_quad: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN deskew_top (not signed off): 29 passed; open: clocks; not applicable: frozen, rebuilt, faults, record

The clock mux's flops in the row below its gates mended the gate's hold, and the top's worst hold is now
+0.083 ns at the fast corner in the functional modes and +0.007 ns in shift mode (``ring_in_data[1]``). The
top's only open item is the slew at four clock pins, on the pending row::

   fail slew/native/typ_1p20V_25C: 182.42 ps (at most 150), u_column_merge/buffer[56]$_DFF_PN0_/CLK; 4 of 4481 pins over

The leaf buffer of these pins, ``clkbuf_leaf_7`` of the column merge's first entry clock, drives eight
registers with 361 fF at the slow corner. Six of them lie 200 to 380 um east of it and two
(``buffer[56]`` and ``buffer[57]``) 900 um west. The tree builder's clusters at the top can be that wide
because the merge's buffer registers sit beside the partitions whose reads they hold. The tree step now
splits such leaves (commit 0639487).

Three of the project's checks fail. Flat timing now passes in every mode and corner (worst setup +0.042 ns,
worst hold +0.008 ns in shift mode at the fast corner)::

   CHECK clock-mux FAIL pulse of 0.000 ns on clk_trk, under 3.75 ns
   CHECK clock-tree FAIL native clk_fmt skew 0.848 ns, over 0.7 ns, latest in u_quad2; legacy clk_fmt skew 0.848 ns, over 0.7 ns, latest in u_quad2
   CHECK floorplan-targets FAIL partition utilization 60.5%, not within 3 points of 52%

The clock mux check simulates the mux's cells with the kit's Verilog models, whose delays are all zero. In
this build it also saw a low pulse of 3.411 ns at a switch. Its findings are taken up in ``doc/checks.rst``.

The clk_fmt skew is spread over both levels. The top's own registers span 2.342 to 2.941 ns and the
partitions' sinks 2.697 to 3.190 ns. At the tree step the placement estimate gave 2.403 to 3.109 ns at the top
and 2.835 to 3.142 ns in the partitions, with the four partition pins balanced to within 13 ps, so the tree
builder left 0.739 ns of skew before routing. Routing then moved the partitions apart by 0.2 ns: the branch to
``u_quad0`` reaches its pin 0.15 ns earlier than estimated and the branch to ``u_quad2`` 0.06 ns later. The
branches to the four partition pins pass 9 to 11 buffers, several of them delay buffers that the tree builder
inserted on some branches only. The earliest top registers are the aligner's ``group_leader`` bits, on
level-5 buffers without a leaf, and the latest are the column merge's registers behind its two entry clock
gates. The option ``-balance_levels`` of the tree builder was tried on this build's placement and gave the
same tree.

.. table:: First and third rebuilds

   ==================================  ==========================  ==========================
   figure                              first rebuild (53046a1)     third rebuild (7dee2d0)
   ==================================  ==========================  ==========================
   partition setup, hold               -0.145 ns, +0.043 ns        +0.184 ns, +0.063 ns
   partition clock pin slew, typical   296 ps                      65 ps
   top setup slack, slow               +0.454 ns                   +0.477 ns
   top hold slack, fast                -0.004 ns (clock mux gate)  +0.007 ns (shift), +0.083 ns
   top clock pin slew, typical         172.1 ps, 2 pins            182.4 ps, 4 pins
   top static IR drop, VDD and VSS     0.073%, 0.073%              0.076%, 0.087%
   clk_trk insertion, skew             4.506 ns, 0.512 ns          4.020 ns, 0.488 ns
   clk_fmt insertion, skew             3.162 ns, 0.844 ns          3.190 ns, 0.848 ns
   flat hold, fast                     -0.043 ns (shift)           +0.008 ns (shift)
   top placed cells, area              26,527, 531,616 um2         26,470, 531,443 um2
   ==================================  ==========================  ==========================

Fourth rebuild, commit 0639487
------------------------------

The fourth rebuild ran in a fresh clone of commit 0639487, whose tree step at the top splits leaf clusters
with sinks beyond 200 um of their buffer (31 sinks behind 14 sibling buffers), and took 79 minutes. The
partition's database came out bit for bit as in the third rebuild, and its run passed again. The split mended
the top's clock pins, whose worst edge fell from 182.4 to 55.8 ps at the typical corner, and the command
flagged the pending row. The column merge's placement moved with the new buffers, and three small electrical
misses appeared at the slow corner::

   SIGNOFF FAIL deskew_top (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, faults, record
   fail slew/native/slow_1p08V_125C: 2 pins over; worst u_column_merge/_3920_/B 2.682 ns (at most 2.507), u_column_merge/_3919_/Y 2.679 ns (at most 2.507)
   fail capacitance/native/slow_1p08V_125C: 1 pins over; worst place7695/X 607 fF (at most 600)
   fail pending/slew/*: nothing fails under the pending row deskew_top:clocks:slew/*: remove the row

Flat timing also failed on a shift-mode hold at the fast corner, on the crossing from
``u_position_snapshot/request_valid`` (clk_fmt tree) to the functional input of ``rd_column_valid`` (clk_trk
tree), both clocked by clk_scan. The top's own run gives that corner +0.016 ns, so the partitions' real clock
loads move the capture edge by about 30 ps::

   CHECK flat-timing FAIL hold -0.017 ns in shift at the fast corner
   CHECK clock-tree FAIL native clk_fmt skew 0.819 ns, over 0.7 ns, latest in u_quad2; legacy clk_fmt skew 0.819 ns, over 0.7 ns, latest in u_quad2

The split is therefore taken back out of the flow (the commit after the record), so that the flow rebuilds the
third rebuild's top, whose only miss at sign-off is the pending clock slew. It can return together with a
scripted ECO on the routed top for the slew, load and hold misses that it moves around.

.. table:: Third and fourth rebuilds, top

   ==================================  ==========================  ==========================
   figure                              third rebuild (7dee2d0)     fourth rebuild (0639487)
   ==================================  ==========================  ==========================
   setup slack, slow                   +0.477 ns                   +0.481 ns
   hold slack, fast, functional        +0.083 ns                   +0.088 ns
   hold slack, fast, shift             +0.007 ns                   +0.016 ns
   clock pin slew, typical             182.4 ps, 4 pins over       55.8 ps
   signal slew and load, slow          2.146 ns, 262.6 fF          2.682 ns, 607 fF (3 pins over)
   clk_fmt skew across levels          0.848 ns                    0.819 ns
   flat hold, fast                     +0.008 ns (shift)           -0.017 ns (shift, 7 endpoints)
   placed cells, area                  26,470, 531,443 um2         26,548, 533,034 um2
   ==================================  ==========================  ==========================

Fifth to seventh rebuilds, the closure
--------------------------------------

Three clean rebuilds carried the closure work: the ECO stage (``runs/deskew_top_eco.rst``), the clock balance
across the levels (``runs/deskew_top_clock_balance.rst``), the clock mux's falling-edge enables and NAND
merge (``runs/clock_mux_phase.rst``), the partition's own hold budgets with shift mode repaired in a session
of its own (``runs/track_quad_area.rst``), shared tie cells, and the stage stamps (``runs/content_stamps.rst``).

The rebuild of c9ffa75 ran to its end but was not signed off. The partition failed electrical on two loads
(``u_read_port/data_ready`` 309.6 fF against 300 fF, SRAM 2's ``B_DOUT[14]`` 69.19 fF against 64 fF), and the top
failed one hold path at the fast corner::

   fail hold/native/fast_1p32V_m40C: -0.038417 ns (at least 0), scan_in[17] to u_aligner/group_leader[45]$_DFF_PN0_/SCD; 1 of 9031 endpoints miss

Both went into the ECO stage as repairs on extracted wires (84e733f and 1f1d21d). The rebuild of 84e733f left
the partition's new 660 um load net at an antenna ratio of 240 against 200, which the ECO now repairs
(9dabb29), and was stopped once that was found.

The rebuild of 9dabb29, in a fresh clone with an empty ``build/``, took 76 minutes to the end of the
project's checks and recorded ``runs/signoff.csv``::

   SIGNOFF PASS track_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS deskew_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   CHECK clock-tree PASS
   CHECK floorplan-targets PASS
   CHECK flat-timing PASS
   CHECK clock-mux PASS
   CHECK clock-mux-timed FAIL mux output u_clock_mux/u_merge/Y, slow corner: pulse of 3.710 ns on clk_trk, under 3.75 ns; scan mux output u_scan_mux_trk/u_cell/X, slow corner: pulse of 3.745 ns on clk_trk, under 3.75 ns; sink u_velocity_estimator/low_in[21]$_DFF_PN0_/CLK, slow corner: pulse of 3.611 ns on clk_trk, under 3.75 ns; ...
   checks failed: clock-mux-timed

The partition's ECO buffered three drivers (``data_ready``, ``det_phase[9]``, ``B_DOUT[14]``). The top's ECO
split one leaf and found no driver near its load limit and no endpoint within 30 ps of a hold miss.

.. table:: Third rebuild and the rebuild of 9dabb29

   ==================================  ==========================  ==========================
   figure                              third rebuild (7dee2d0)     rebuild of 9dabb29
   ==================================  ==========================  ==========================
   verdicts                            PASS, OPEN (clocks)         PASS, PASS
   partition setup, slow               +0.184 ns                   +0.514 ns (recovery)
   partition hold, fast                +0.063 ns                   +0.037 ns
   top setup, slow                     +0.477 ns                   +0.526 ns
   top hold, fast                      +0.007 ns (shift)           +0.048 ns (shift)
   top clock pin slew, typical         182.4 ps                    66.4 ps
   clk_trk insertion and skew          4.020 ns, 0.488 ns          3.491 ns, 0.403 ns
   clk_fmt insertion and skew          3.190 ns, 0.848 ns          3.072 ns, 0.468 ns
   partition utilization, placed       53.1%                       52.5%
   partition utilization, routed       60.5%                       59.5%
   flat setup, slow                    +0.042 ns                   +0.389 ns
   flat hold, fast                     +0.008 ns (shift)           +0.003 ns (shift)
   IR drop across levels, VDD / VSS    0.205% / 0.183%             0.191% / 0.185%
   top cells, area                     26,470, 531,443 um2         539,850 um2
   ==================================  ==========================  ==========================

Flat shift-mode hold at the fast corner is the thinnest figure left (+0.003 ns). The top's own run reads the
same corner at +0.048 ns. Most of that gap is the Liberty revision: the flat check reads the PDK's revision
0.1.4 of the kit's cells, and with the flow's revision 0.1.3, which the sign-off command reads, the same flat
session gives +0.037 ns (``runs/clock_mux_duty.rst``, section *Third attempt, inverter pairs*).

Rebuild of 47a1734, inverter pairs
----------------------------------

The clean rebuild of 47a1734 carried clk_trk's tree of inverter pairs, the third attempt at the timed clock
mux check. Both levels passed the sign-off command (partition 29, top 30), but the flat check failed on hold
(-0.129 ns in native mode at the fast corner) and the pairs were taken out (``runs/clock_mux_duty.rst``).

Release rebuild of dadf9df
--------------------------

Release 1.0 is commit dadf9df. Its design files are those of 9dabb29, and the commits between them changed
the timed clock mux check's cut of gated sinks, its bad case, documents, and the pairs that came and went.
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty ``build/`` took 72 minutes and gave::

   SIGNOFF PASS track_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS deskew_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   CHECK four-state PASS
   CHECK clock-mux PASS
   CHECK clock-mux-timed FAIL mux output u_clock_mux/u_merge/Y, slow corner: pulse of 3.710 ns on clk_trk, under 3.75 ns; scan mux output u_scan_mux_trk/u_cell/X, slow corner: pulse of 3.745 ns on clk_trk, under 3.75 ns; sink u_velocity_estimator/low_in[21]$_DFF_PN0_/CLK, slow corner: pulse of 3.611 ns on clk_trk, under 3.75 ns; ...
   CHECK loop-latency PASS
   CHECK scan-shift PASS
   CHECK clock-tree PASS
   CHECK floorplan-targets PASS
   CHECK flat-timing PASS
   checks failed: clock-mux-timed

The recorded ``runs/signoff.csv`` came out the same as that of the rebuild of 9dabb29, and every result line
of the project's checks was the same, so the table of that rebuild above holds for the release. The release
bars were then run on the same databases, each level with ``--out`` in a folder of its own::

   SIGNOFF PASS track_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS deskew_top: 31 passed; not applicable: frozen, rebuilt, faults

``make views`` built every view of both levels from the release's final databases and passed every view's
check. The views equal those of the rebuild of 9dabb29 but for the date line of the hand-off SDC, and so does
the layout picture in the README.
