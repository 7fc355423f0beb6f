Power recovery (release 1.3)
============================

Release 1.2 spent 22.18 mW in a partition and 114.68 mW at the top, the four partitions included, in the
bench's ``workload`` run as the sign-off command measures it (typical corner, 1.20 V and 25 C, clk_nat
selected). Release 1.3 had to spend at least 10% less at both levels with the same function, outline, pins,
supplies and targets, so the goals are 19.96 and 103.2 mW (``[[goal]]`` entries of both configurations).

Where the power went
--------------------

``make power-breakdown-LEVEL`` (``scripts/power_breakdown.tcl`` and ``.py``) times a level's database in
OpenROAD at the typical corner with the native constraints, propagated clocks and the workload's activity
as the sign-off run annotates it, and sums each cell's power by group, clock domain and unit. Register clock
pins are the registers' power with every pin but the clock held still. It ran on the release 1.2 run's final
databases and extracted parasitics (``build/signoff/LEVEL/parasitics``). Excerpt of the partition:

.. table:: Release 1.2 partition by group

   ===================  =====  ==========  ========
   group                cells  total mW    share %
   ===================  =====  ==========  ========
   clock network          594      10.204      45.9
   register clock pins   1737       6.434      29.0
   registers             1737       2.314      10.4
   combinational logic   9649       2.433      11.0
   SRAMs                    4       0.340       1.5
   port buffers           405       0.109       0.5
   other buffers         1745       0.374       1.7
   total                           22.208     100.0
   ===================  =====  ==========  ========

.. table:: Release 1.2 top by group (partitions as four copies of the partition's own figure)

   ===================  ======  ==========  ========
   group                cells   total mW    share %
   ===================  ======  ==========  ========
   partitions                4      88.832      77.6
   clock network          1701      15.944      13.9
   register clock pins    4488       6.514       5.7
   registers              4488       0.756       0.7
   combinational logic   13493       0.692       0.6
   port buffers            540       0.139       0.1
   other buffers          5772       1.547       1.4
   total                           114.424     100.0
   ===================  ======  ==========  ========

By clock domain, clk_trk takes 20.45 mW of the partition and clk_fmt 1.42 mW. At the top's own cells clk_fmt
takes 14.93 mW and clk_trk 10.39 mW, because the top balances its clk_fmt registers against the partitions
with 295 lift buffers. By unit, the partition's loop filters take 4.47 mW, queue writers 3.71, dropout
sequencers 3.56, the rest of the track channels 3.27, correlators 2.43, the shared clock trunk 2.16, the track
registers 0.91 and the read port 0.54 mW. At the top the estimator takes 7.72 mW, the merge 7.17 and the
aligner 6.00 mW, and the ring, snapshot, muxes and resets 2.97 mW together.

The breakdown gives 22.208 mW for the partition, 0.027 mW over the command's figure, and 114.424 mW for the
top, 0.253 mW under it. In the partition, ungated clock pins take their clock's activity from the
constraints, about 0.4% above the annotation (+0.037 mW), and 200 SRAM read data pins are left without
activity (-0.018 mW). At the top, OpenSTA keeps no activity on the 5,943 pins of nets driven by the
partitions' outputs, whose Liberty arcs are launched by a clock edge, so the cells on them read 0.36 mW low.
The partitions' row is four times the partition's own figure, since the partition's view carries no power.

Every clock buffer was ``sg13g2_buf_16``. The flow gave the tree builder no buffer list, and it chose the
largest buffer for every leaf, level, dummy load and delay buffer. A leaf drives at most 8 registers under
the kit's fanout limit, so most of that drive served no edge rate.

Measures and their expected savings
-----------------------------------

.. table:: Measures judged from the breakdown

   =============================================  ==========================  ===============================
   measure                                        expected saving             taken
   =============================================  ==========================  ===============================
   partition tree: buf_8 leaves and levels,       3.9 mW a partition (tree    yes
   buf_16 root, no dummy loads                    trial, placed database)
   top tree at the same sizes                     4.7 mW (buf_8 leaves) to    no: clk_trk skew across the
                                                  7.5 mW (buf_4 leaves)       levels (finding Z1)
   partition leaves of buf_4                      1.1 mW more a partition     no: wider rise and fall gap
                                                                              (finding Z2)
   clock gates on registers that hold their       at most about 3 mW a        no: the tree measure meets both
   value (564 enable registers a partition)       partition                   goals without an RTL change
   SRAM enables, address and data                 under 0.34 mW (all four     no
                                                  SRAMs)
   power recovery on paths with slack             a few percent of 2.4 mW     no
                                                  of logic
   shift-mode hold buffers                        0.13 mW partition, 0.10     no: idle in the workload
                                                  mW top (delay cells)
   port buffer sizes                              at most 0.14 mW a level     no
   =============================================  ==========================  ===============================

The loop filter, writer and sequencer registers load on most cycles or carry counters, so their clock gates
would have to come from new enables in the RTL, with a review and new assertions. Even if all 564 registers
that have an enable held their value in most cycles, gating them would save about 3 mW a partition. The tree measure alone was predicted to meet both goals, so it was taken first and the RTL was left
as it is.

Review and tree trials
----------------------

The plan first gave both levels ``sg13g2_buf_4`` leaves, ``sg13g2_buf_8`` levels and no dummy loads, and
moved the clock select hold of release 1.2 into the design files. It was reviewed before it was coded
(findings Z1 to Z3 of ``doc/design_review.rst``), and the trials below ran the flow's own tree step on the
same RTL, each to its tree database, with power read at the typical corner on placement parasitics and the
release 1.2 activity (``quick`` reading of ``report_power``, which gave 22.1 mW for the tree database of
release 1.2 against its sign-off 22.18 mW).

.. table:: Tree trials, workload power on the tree database

   ===================================================  ===========  ===================================
   trial                                                power mW     clock tree
   ===================================================  ===========  ===================================
   partition, release 1.2 tree (buf_16 throughout)      22.1         clock cells 9.9 mW
   partition, buf_4 leaves, buf_8 levels                17.0         clock cells 4.8 mW
   partition, buf_8 leaves and levels (taken)           18.2         clock cells 5.9 mW
   top own cells, release 1.2 tree                      25.4         clk_trk skew 0.336 ns (placed)
   top own cells, buf_4 leaves, buf_8 levels            17.9         clk_trk registers 3.73 to 4.31 ns
   top own cells, buf_4 leaves, buf_16 levels           18.9         clk_trk registers 3.63 to 4.23 ns
   top own cells, buf_8 leaves only                     20.6         clk_trk skew 0.558 ns (placed)
   top own cells, tree as in release 1.2 (taken)        25.3         clk_trk skew 0.387 ns (placed)
   ===================================================  ===========  ===================================

With buf_4 leaves at the top the tree builder strung more delay buffers ahead of the estimator's gated
registers and none ahead of the snapshot's, and the top's clk_trk registers spread over 0.58 to 0.60 ns whatever
the upper levels were. The skew across the levels then failed (0.913 ns in the review's trial, against 0.7 ns).
buf_8 leaves at the top passed at 0.558 ns on placement estimates, too close to the limit once routed, since
release 1.2 routed 0.107 ns above its placed figure. The top's tree was therefore left as in release 1.2.
buf_4 leaves in the partition saved 1.1 mW more than buf_8 but widened the gap between the rise and fall
arrival at the partition's registers from 0.062 to 0.114 ns, against 0.072 ns with buf_8 (finding Z2).

Global route of the sized partition left six gcells one track over, four by the north pins and two beside
the SRAM column, and the flow's incremental route after its repairs stopped on them (GRT-0116). Its
incremental routes now let that overflow through to detailed routing, as the first global route already did
(``flow/common/incremental_overflow.tcl``); the detailed route then finished with no violation.

The ECO's load repair
---------------------

The first sign-off run of the sized partition missed hold by 0.011 ns at the fast corner in all three modes,
on one endpoint::

   fail hold/native/fast_1p32V_m40C: -0.011372 ns (at least 0), u_track0/read_address[1]$_DFF_PN0_/Q to
   u_track0/u_sram/u_macro/B_ADDR[1]; 1 of 3643 endpoints miss, by 0.01137 ns in all

The ECO stage had found the register's Q pin driving 0.28 pF and given it ``eco_load_buffer_3``. Before the
buffer the path reached the SRAM with 0.37 ns of hold slack, and the buffer took 0.38 ns off it. The ECO stage
found hold endpoints only on the database before its edits, so it never saw that. It now extracts the
edited database again in a session of its own whenever it has added load buffers, and repairs the hold
endpoints that this names in a second round (``flow/common/eco.tcl``). A first attempt read the buffered
paths again in the same session on placement estimates, which put this endpoint above its 0.03 ns margin, so
the second round reads extracted wires.

Release 1.3
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran at cd3c728 in a fresh clone whose ``build/`` began empty, in 97
minutes. Both levels pass the sign-off command with their power goals::

   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS track_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS deskew_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition spends 18.32 mW (17.4% under release 1.2) and the top 99.05 mW (13.6% under). The breakdown of
the release run's databases, beside that of release 1.2:

.. table:: Workload power by group, mW (make power-breakdown-LEVEL)

   ===================  ===============  ===============  ===============  ===============
   group                partition 1.2    partition 1.3    top 1.2          top 1.3
   ===================  ===============  ===============  ===============  ===============
   partitions           none             none             88.832           73.327
   clock network        10.204           6.335            15.944           15.732
   register clock pins  6.434            6.420            6.514            6.515
   registers            2.314            2.320            0.756            0.760
   combinational logic  2.433            2.430            0.692            0.686
   SRAMs                0.340            0.340            none             none
   port buffers         0.109            0.110            0.139            0.141
   other buffers        0.374            0.378            1.547            1.574
   total                22.208           18.332           114.424          98.735
   sign-off power_mw    22.181           18.320           114.677          99.048
   ===================  ===============  ===============  ===============  ===============

The whole saving is in the partition's clock network, 3.87 mW a copy, of which the four copies give the top
15.5 mW. By unit, the partition's loop filters fell from 4.47 to 3.86 mW, the sequencers from 3.56 to 3.01,
the writers from 3.71 to 3.00, the rest of the channels from 3.27 to 2.81, the correlators from 2.43 to 2.24
and the shared clock trunk from 2.16 to 0.95 mW. The top's own cells are as in release 1.2 within 0.1 mW. The
breakdown comes within 0.07% of the command's figure in the partition and 0.32% at the top, for the causes
given above.

Timing held. Setup at the slow corner is +0.251 ns in the partition (release 1.2: +0.128) and +0.290 ns at the
top (+0.195), and hold at the fast corner +0.046 and +0.019 ns (+0.088 and +0.047), the top's in shift mode.
The clk_trk tree reaches the partition's registers at a mean of 1.431 ns from its pin (1.375 ns), and across
the levels clk_trk has 3.530 ns of insertion and 0.475 ns of skew, clk_fmt 3.202 and 0.529 ns. Hold buffering
remains as follows. The flow's hold repair left 420 delay cells in the partition (388 in release 1.2) and 1,595
at the top (1,637), most of them on shift-mode paths between the scan clock's trees. The ECO stage added one
more in the partition, at the SRAM address of its second round, in native and shift mode, and nine at the top,
all for shift-mode endpoints (eight in its first round and one in its second).

Of the project's ten checks, eight pass. ``check-clock-mux-timed`` fails as before (3.712, 3.744 and 3.611 ns at
the slow corner). ``check-flat-timing`` fails hold in shift mode at the fast corner by 0.009 ns on the path
from ``scan_in[18]`` into the first register of chain 18, whose port budget is referenced to the clk_scan
arrival at a clk_trk register, 0.38 ns ahead of the ring's registers. The top's own sign-off run passes that
port at +0.019 ns. Both stand in ``signoff/pending``.

The kit's full DRC deck, main and extra rules, found no marker on the top's GDS of this run
(``signoff run signoff/deskew_top.toml -D decks=full --only drc``, 3,671 s on four jobs)::

   PASS  drc          3 of 3 items passed, 3671 s
