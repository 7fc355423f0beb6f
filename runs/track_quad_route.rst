track_quad: first detailed route and whole sign-off run
=======================================================

The partition of the channel floorplan (``track_quad_channels.rst``, RTL of commit 430cd1b, flow of commit
a771db7) was routed on eight threads. Global routing ended with no overflow. Detailed routing took 22
minutes, and the router's own repair of antennas took two more rounds::

   [INFO DRT-0199]   Number of violations = 4430.     (0th optimization iteration)
   [INFO DRT-0199]   Number of violations = 18.       (3rd)
   [INFO DRT-0199]   Number of violations = 0.        (6th, stubborn tiles)
   [INFO GRT-0012] Found 38 antenna violations.
   [INFO GRT-0015] Inserted 43 diodes.
   [INFO GRT-0015] Inserted 2 diodes.
   [INFO ANT-0002] Found 0 net violations.

The GDS was written, and the views for the top were written from the routed database with its extracted
parasitics, one corner a session. A whole ``signoff run signoff/track_quad.toml`` then gave::

   SIGNOFF FAIL track_quad (not signed off): 25 passed; failed: mutants, drc, electrical, record;
   not applicable: frozen, rebuilt, levels, goals, faults

.. table:: Sign-off figures of the first routed partition

   ===================================  ==========================
   figure                               value
   ===================================  ==========================
   setup slack, native, slow            +0.015 ns
   setup slack, legacy, slow            +1.215 ns
   hold slack, every mode, fast         +0.043 ns
   clock latency (clk_trk, slow)        1.43 ns
   clock skew at the registers          0.49 ns
   static IR drop                       0.13%
   power (workload)                     21.5 mW
   placed cells                         14,655
   router violations, DRC markers       0, 136
   mutants (all, control)               93%, 90%
   ===================================  ==========================

The failures and what followed:

- electrical: ``B_DOUT[10]`` and ``B_DOUT[14]`` of SRAM 0 load 67.8 and 65.9 fF against 64 fF. Sign-off
  reads the slow corner with 1.12 times the extracted capacitance, and the flow repaired to the nominal
  figure, so repair now keeps 15% of capacitance margin (``CAP_MARGIN``).
- electrical: ``scan_out[0]`` to ``scan_out[2]`` have no port buffer. Timing repair had removed those
  buffers to speed up the scan outputs, so buffer removal is now off in every repair.
- drc: 136 markers of NW.b1 (1.8 um of p-well between n-wells of different nets), along the 0.37 um gap
  between the SRAMs of each back-to-back pair. The pairs now stand 2.52 um apart.
- mutants: the partition's draw now clears its bar (93% of all, 90% in control logic), and its row in the
  pending list was removed.
- record: no ``runs/signoff.csv`` existed yet.

The worst setup path is the recovery of ``rst_trk_n`` at a queue writer's registers: 3.75 ns of input
budget and then 2.9 ns through a reset tree of ``sg13g2_buf_1`` cells with slews up to 0.72 ns. Repair now
keeps 0.1 ns of setup margin in the partition. The same run showed a mismatch between the plan and the RTL
in the bench (a sync on the bit after the relock window), which was fixed in the RTL (commit bc8158f), so the
partition was built again from its synthesis with all of these changes.

Second build
------------

The partition was built again from synthesis with the RTL of commit bc8158f and those changes (flow of
commit 12beca5, eight threads). Global routing ended with no overflow, detailed routing and its antenna rounds
with no violation, and the whole sign-off run gave 27 passes; only ``electrical`` and ``record`` failed.
``NW.b1`` and every other DRC rule were clean. Electrical still named SRAM 0's outputs (71.66 fF on
``B_DOUT[14]`` and 67.87 fF on ``B_DOUT[12]`` at the slow corner), because the capacitance margin does not
help where the placer's estimate itself is short: SRAM 0's read capture registers stood up to 280 um up the
east column, towards the north edge's ``rd_data`` flops, and the route runs round the SRAM.

An ECO of the routed partition was tried first. It put a buffer at each SRAM output whose nearest load lay
more than 100 um away (51 outputs), legalized only the new buffers and rerouted their nets with an
incremental global route and a detailed route, which ended with no violation. The sign-off run of that
database then found the 102 changed nets without complete parasitics::

   fail slow_1p08V_125C: 102 of 14641 loaded nets have no or partial parasitics (unrouted or open?)

Each of the 51 nets from an SRAM pin to its new buffer reached the buffer's input only through a 20 ohm
link that the extraction adds where a wire does not meet a pin, so the ECO was dropped and the second build
stands as the partition's result. It also named ``scan_in[0]``, ``scan_out[0]``, ``scan_out[2]`` and
``scan_out[3]`` without a port buffer: the flow buffers the ports before the scan chains are stitched, when
the scan ports are still tied off.

.. table:: Sign-off figures of the second build (the partition's result)

   ===================================  ==========================
   figure                               value
   ===================================  ==========================
   setup slack, native, slow            +0.505 ns
   setup slack, legacy, slow            +1.647 ns
   hold slack, every mode, fast         +0.006 ns
   hold slack, every mode, slow         +0.148 ns
   clock latency (clk_trk, slow)        1.32 ns
   clock skew at the registers          0.27 ns
   static IR drop                       0.18%
   power (workload)                     21.4 mW
   placed cells                         14,573
   router violations, DRC markers       0, 0
   mutants (all, control)               93%, 90%
   ===================================  ==========================

For the next build the flow places SRAM 0's interface registers beside its pins in the south band, as the
channel SRAMs' ties are placed, and the partition buffers its ports after stitching, as the top does.

Third build, to global route
----------------------------

With SRAM 0's interface registers beside its pins and the ports buffered by the flow only after the scan
chains were stitched, global routing overflowed by 885, in the north end of the east column, where the 310
port buffers had been inserted after global placement at their pins::

   Total           313328        115280           36.79%            22 / 45 / 885
   [ERROR GRT-0116] Global routing finished with congestion.

The ports are now buffered by the flow before global placement as before, and after stitching each scan
port that lacks a buffer of its own gets one (all eight did). Placement, the tree and global routing of that
flow then ended with no overflow; after the tree the native mode met setup by +0.169 ns and hold by
+0.222 ns at the slow corner and +0.079 ns at the fast one, and repair at global route left +0.062 ns of
setup and +0.048 ns of hold against its margins.

Its detailed route had come down to 72 violations after three passes when the session's runs were stopped,
so that build has no GDS or sign-off run yet.

Fourth build: antennas at global route
--------------------------------------

The third build's detailed route itself ended clean after six passes, but the antenna repair behind it put 74
diodes in, and the reroute around them stalled in its third pass at 72 violations, with the router's memory
jumping from 1.8 GB to 4.4 GB::

   [INFO GRT-0015] Inserted 74 diodes.
   [INFO DRT-0199]   Number of violations = 72.
   [INFO DRT-0195] Start 3rd guides tiles iteration.
       Completing 30% with 72 violations.

It stalled at the same point on eight threads and again on six, with the same violation count after every
pass, and each run was stopped after about 20 minutes there. The fourth build takes the same database from
the tree, repairs antennas at global route (61 violations, 64 diodes, no overflow) and pins detailed routing
to six threads. Detailed routing then ended with no violation, the check after it found one more net and the
reroute around 14 diodes ended clean::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Its whole sign-off run (``signoff run signoff/track_quad.toml --record``, flow of commit 69fc923 on the RTL
of commit bc8158f) passed 25 checks and failed three. The port buffers of the scan ports and SRAM 0's
capacitance are mended; the three failures are new.

.. table:: Sign-off figures of the fourth build

   ===================================  ====================================================
   figure                               value
   ===================================  ====================================================
   setup slack, native, slow            -0.145 ns (rst_trk_n to u_track3/u_writer/u_word_gate)
   setup slack, legacy, slow            +0.768 ns
   hold slack, every mode, fast         +0.043 ns
   hold slack, every mode, slow         +0.212 ns
   clock latency, skew (clk_trk, slow)  1.42 ns, 0.41 ns
   clock pin slew at typical            296 ps on 5 of 1,737 pins, against 150 ps
   SRAM output load, slow               72.63 fF on SRAM 2's B_DOUT[2], against 64 fF
   static IR drop                       0.11%
   power (workload)                     21.7 mW
   placed cells                         14,606
   router violations, DRC markers       0, 0
   mutants (all, control)               93%, 90%
   ===================================  ====================================================

The reset's path to a clock gate's enable missed by 0.145 ns where the flow's repair had kept 0.1 ns in hand.
The read address registers that now stand beside SRAM 0's pins in the south band, and those of SRAM 3 by the
north channel, hang straight on level-3 buffers of the clk_fmt tree 190 to 430 um away. SRAM 2's output pins
near its west end are about 400 um along the shared channel from its read registers at the channel's mouth.
The top was built on this partition.

Fifth build, stopped at global route
------------------------------------

A trial on the flow of commit 69fc923 for the fourth build's three misses put a buffer beside each SRAM read
output more than 150 um from its channel's mouth (eight on each of SRAMs 1 to 3), buffered clock wires longer
than 150 um after the tree (73 buffers on 40 nets) and kept 0.4 ns of setup in hand. Placement and the tree
ran clean, and repair after the tree ended with +0.385 ns of setup against its margin. Global routing had no
overflow before its antenna repair, but the incremental route around the 47 diodes did not converge::

   [INFO GRT-0015] Inserted 47 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

This is the failure that had moved antenna repair after detailed routing in the first place, and the fourth
build escaped it only with its own diodes. The trial's changes are not kept in the flow, so the committed
flow still rebuilds the fourth build. The next build needs antenna repair that neither stalls after detailed
routing nor congests at global route, for instance diodes placed by the flow beside the pins that the repair
named, before global routing.

Sixth build, a trial
--------------------

The sixth build is a trial of the fixes for the fourth build's three misses, made on four threads (detailed
routing on six) with the partition flow and RTL that commit 5ba529d holds. It keeps the fifth build's read
buffers and answers the other two misses differently:

- The queue writer's word gate and the read port's capture and output gates no longer open in reset. Their
  registers are loaded before first use, so the reset's path to a gate enable is gone from these gates.
- Registers that the tree hangs on an upper-level buffer more than 200 um away get a leaf buffer of their own
  after the tree (22 read-port registers behind 9 buffers), where the fifth build had buffered every long
  clock wire and so lengthened the tree itself.
- Global route and its antenna repair may leave a tile a track over capacity. The flow's own repair is
  replaced by ``repair_antennas -allow_congestion`` after global route.

Global routing ended with 3 tiles one track over (at SRAM 2's address pins and by the north pins), and the
repair found 8 antenna violations and put in 8 diodes. Detailed routing cleared the overflow, the check after
it found 17 violations, and the reroute around 20 diodes ended clean in three passes::

   [INFO GRT-0015] Inserted 20 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Its whole sign-off run (``signoff run signoff/track_quad.toml``, without ``--record``) passed 25 checks. The
other four failed only on the pending rows of the fourth build's misses, which it found mended, and on the
record of that build::

   fail pending/setup/native/*: nothing fails under the pending row track_quad:slack:setup/native/*: remove the row
   fail setup_slack_ns: 0.1837, recorded as -0.1448 (within 0.15)

.. table:: Fourth build and sixth build, sign-off figures

   ===================================  ==========================  ==========================
   figure                               fourth build                sixth build (trial)
   ===================================  ==========================  ==========================
   setup slack, native, slow            -0.145 ns                   +0.184 ns
   hold slack, every mode, fast         +0.043 ns                   +0.063 ns
   worst clock pin slew                 296 ps                      65 ps
   SRAM output load, slow               72.63 fF                    61.28 fF (SRAM 2, B_DOUT[8])
   clock latency, skew (slow)           1.42 ns, 0.41 ns            1.33 ns, 0.30 ns
   static IR drop                       0.11%                       0.13%
   placed cells                         14,606                      14,647
   router violations, DRC markers       0, 0                        0, 0
   ===================================  ==========================  ==========================

The worst setup path is now the reset's path to u_registers' low gate of track 0 (+0.184 ns). Those register
bank gates still open in reset, because their reset values are the configuration's defaults, which a
simulation without a reset edge would otherwise never load. The pending rows of the three misses were removed on the strength of this run, and the partition
is rebuilt with this flow on eight threads by ``make signoff`` (``signoff_rebuild.rst``).
