Runs
====

Every run is at the slow corner (1.08 V, 125 C) with 5% derates, placement parasitics and ideal clocks.
WNS and TNS are setup slack of the native mode over all clocks, and hold is the native mode's worst hold
slack. Before the tree it is read with ideal clocks, and hold repair after clock tree synthesis still has to
mend it. Overflow is the global
placer's final density overflow. The row of the top's first tree trial gives the flow's own figures when it was stopped. The routed runs of the
top are read instead on their extracted parasitics with the tree's clocks, one corner a session, unless their
record says otherwise, and the partition's routed runs give the figures of their whole sign-off run (setup at
the slow corner, hold at the fast one, and the DRC deck's markers). For every routed run, overflow is the
global router's total overflow, and DRC of the top's rows is the detailed router's violation count. Area is the standard
cells' area, and cells counts standard cells with buffers and ties.

.. table:: Runs

   =======================  ========  ===================  ======  =======  =======  ========  ====  ========  ======
   run                      commit    stage reached        WNS ns  TNS ns   hold ns  overflow  DRC   area um2  cells
   =======================  ========  ===================  ======  =======  =======  ========  ====  ========  ======
   track_quad synthesis     e311eeb   synthesis            none    none     none     none      none  173,938   11,803
   track_quad placement 1   7dcfa76   detailed placement   +0.735  0.000    -0.420   0.099     none  212,726   none
   deskew_top regions       367bae8   global placement     none    none     none     none      none  none      none
   deskew_top ports         cc334ef   detailed placement   none    none     none     none      none  none      none
   deskew_top placement 1   cc334ef   detailed placement   +0.889  0.000    +0.256   0.100     none  none      none
   track_quad placement 2   cc334ef   detailed placement   +0.963  0.000    -0.419   0.099     none  210,672   13,486
   deskew_top placement 2   cc334ef   detailed placement   +0.889  0.000    +0.256   0.100     none  387,160   19,322
   track_quad clock tree 1  c691464   clock tree           +0.118  0.000    +0.053   0.099     none  237,004   14,300
   deskew_top clock tree 1  c691464   clock tree, stopped  -4.006  -2240.1  -3.237   0.100     none  none      none
   deskew_top placement 3   c691464   detailed placement   +0.612  0.000    +0.419   0.100     none  426,613   21,166
   deskew_top clock tree 2  c691464   clock tree           +0.572  0.000    +0.048   0.100     none  487,317   22,664
   track_quad clock tree 2  2ec8e5c   clock tree           +0.118  0.000    +0.053   0.099     none  238,147   14,370
   deskew_top clock tree 3  2ec8e5c   clock tree, 2 modes  +0.665  0.000    +0.087   0.100     none  494,417   23,147
   track_quad clock tree 3  8d80232   clock tree           +0.337  0.000    +0.253   0.099     none  239,441   14,478
   deskew_top clock tree 4  d227725   clock tree, 2 modes  +0.395  0.000    +0.094   0.100     none  495,155   23,185
   deskew_top route 1       3be9b75   route and fill       -0.236  -0.396   +0.197   0         0     504,445   24,869
   deskew_top route 2       d6beb24   route and fill       +0.689  0.000    +0.187   0         0     505,407   24,907
   deskew_top route 3       b2c0390   route and fill       +0.655  0.000    +0.200   0         0     506,824   24,998
   track_quad channels 1    430cd1b   global route         none    none     none     3         none  none      none
   track_quad channels 2    430cd1b   global route         +0.217  0.000    +0.243   0         none  240,257   14,532
   track_quad route 1       a771db7   GDS, sign-off run    +0.015  0.000    +0.043   0         136   241,965   14,655
   track_quad route 2       12beca5   GDS, sign-off run    +0.505  0.000    +0.006   0         0     240,666   14,573
   deskew_top route 3       cc6bd70   GDS                  +0.320  0.000    +0.040   0         0     514,885   25,326
   track_quad route 4       69fc923   GDS, sign-off run    -0.145  -0.163   +0.043   0         0     241,598   14,606
   track_quad route 5       69fc923   trial, global route  none    none     none     none      none  none      none
   deskew_top route 4       a3225d4   GDS, sign-off run    +0.523  0.000    +0.065   0         0     536,727   26,771
   track_quad rebuild 1     53046a1   GDS, sign-off run    -0.145  -0.163   +0.043   0         0     241,598   14,606
   deskew_top rebuild 1     53046a1   GDS, sign-off run    +0.454  0.000    -0.004   0         0     531,616   26,527
   track_quad route 6       5ba529d   trial, sign-off run  +0.184  0.000    +0.063   3         0     241,734   14,647
   track_quad rebuild 2     7dee2d0   GDS, sign-off run    +0.184  0.000    +0.063   0         0     241,734   14,647
   deskew_top rebuild 2     7dee2d0   GDS, run cut off     none    none     none     none      0     none      none
   track_quad rebuild 3     7dee2d0   GDS, sign-off run    +0.184  0.000    +0.063   0         0     241,734   14,647
   deskew_top rebuild 3     7dee2d0   GDS, sign-off run    +0.477  0.000    +0.083   0         0     531,443   26,470
   track_quad rebuild 4     0639487   GDS, sign-off run    +0.184  0.000    +0.063   0         0     241,734   14,647
   deskew_top rebuild 4     0639487   GDS, sign-off run    +0.481  0.000    +0.088   0         0     533,034   26,548
   track_quad stamps        9002d62   placement, stopped   none    none     none     none      none  none      none
   deskew_top clock mux     c0f587a   synthesis            none    none     none     none      none  349,876   19,224
   deskew_top ECO           40eaffc   ECO on rebuild 3     +0.477  0.000    +0.087   0         0     531,720   26,476
   views of rebuild 3       ad465f7   hand-off views       none    none     none     none      none  none      none
   deskew_top balance       815b622   trial route          none    none     none     none      0     none      none
   track_quad rebuild 5     c9ffa75   GDS, sign-off run    +0.515  0.000    +0.037   0         0     none      none
   deskew_top rebuild 5     c9ffa75   GDS, run cut off     none    none     -0.038   0         0     none      none
   track_quad rebuild 7     9dabb29   GDS, sign-off run    +0.514  0.000    +0.037   0         0     237,800   none
   deskew_top rebuild 7     9dabb29   GDS, sign-off run    +0.526  0.000    +0.048   0         0     539,850   none
   track_quad hold 1        ff2e023   GDS, sign-off run    +0.060  0.000    +0.037   0         0     240,408   14,572
   track_quad hold 2        9e27764   GDS, sign-off run    -0.043  -0.169   +0.045   0         0     241,038   14,618
   track_quad hold 3        7ed59e1   GDS, timing checks   -0.094  -0.574   +0.044   0         none  241,397   14,646
   track_quad rebuild 8     47a1734   GDS, sign-off run    +0.514  0.000    +0.037   0         0     237,800   none
   deskew_top pairs         47a1734   GDS, sign-off run    +0.319  0.000    +0.048   0         0     551,270   none
   track_quad release       dadf9df   GDS, sign-off run    +0.514  0.000    +0.037   0         0     237,800   none
   deskew_top release       dadf9df   GDS, sign-off run    +0.526  0.000    +0.048   0         0     539,850   none
   deskew_top stand-in      cec4b00   chip stand-in route  none    none     none     0         0     none      none
   track_quad release 1.1   28600b8   GDS, sign-off run    +0.128  0.000    +0.088   0         0     238,844   none
   deskew_top release 1.1   28600b8   GDS, sign-off run    +0.196  0.000    +0.031   0         0     552,913   none
   deskew_top full deck     28600b8   DRC, full deck       none    none     none     none      0     none      none
   views with OCV           9a4346a   hand-off views       none    none     none     none      none  none      none
   W1 on release 1.1        982f9b8   bench, netlist sims  none    none     none     none      none  none      none
   deskew_top ECO           f643b9b   ECO, sign-off run    +0.195  0.000    +0.047   0         0     553,468   none
   track_quad release 1.2   46eba2b   GDS, sign-off run    +0.128  0.000    +0.088   0         0     238,844   none
   deskew_top release 1.2   46eba2b   ECO, sign-off run    +0.195  0.000    +0.047   0         0     553,468   none
   deskew_top deck 1.2      d4484cf   DRC, full deck       none    none     none     none      0     none      none
   track_quad trees buf_4   169cd76   GDS, views           none    none     none     6         none  none      none
   deskew_top trees 1 to 4  169cd76   clock tree           none    none     none     none      none  none      none
   track_quad trees buf_8   e517a3d   GDS, sign-off run    +0.251  0.000    -0.011   none      0     231,628   none
   deskew_top trees buf_8   e517a3d   GDS, sign-off run    +0.192  0.000    +0.038   0         0     562,805   none
   track_quad release 1.3   cd3c728   GDS, sign-off run    +0.251  0.000    +0.046   0         0     231,644   14,145
   deskew_top release 1.3   cd3c728   GDS, sign-off run    +0.290  0.000    +0.019   0         0     558,469   27,514
   deskew_top deck 1.3      cd3c728   DRC, full deck       none    none     none     none      0     none      none
   deskew_top balance 1     5c4ceb1   route, before ECO    +0.163  0.000    -0.094   none      none  none      none
   deskew_top balance 2     e3e88cb   GDS                  +0.185  0.000    +0.046   none      none  none      none
   track_quad release 1.4   e3e88cb   GDS, sign-off run    +0.251  0.000    +0.046   0         0     231,644   14,145
   deskew_top release 1.4   e3e88cb   GDS, sign-off run    +0.197  0.000    +0.024   0         0     558,356   27,498
   deskew_top ECO trial     e3e88cb   metal-only ECO       none    none     none     none      0     none      none
   track_quad 1.5 cand.     7028798   GDS, sign-off run    +0.284  0.000    +0.049   0         0     232,706   14,229
   deskew_top cand. base    7028798   GDS, sign-off run    +0.165  0.000    +0.036   0         0     563,877   27,801
   deskew_top 1.5 cand.     7028798   metal-only ECO, GDS  +0.165  0.000    +0.034   0         0     563,877   27,801
   track_quad release 1.5   665aee2   GDS, sign-off run    +0.273  0.000    +0.050   0         0     232,969   14,238
   deskew_top 1.5 base      665aee2   GDS, sign-off run    +0.185  0.000    +0.029   0         0     564,371   28,020
   deskew_top release 1.5   977a123   metal-only ECO, GDS  +0.185  0.000    +0.028   0         0     564,371   28,020
   track_quad mends 1       bd67d5e   GDS, sign-off run    +0.293  0.000    +0.041   none      0     254,750   none
   track_quad release 1.6   83dd95a   GDS, sign-off run    +0.164  0.000    +0.047   none      0     240,669   14,505
   deskew_top release 1.6   52f3d2c   GDS, sign-off run    +0.079  0.000    +0.044   none      0     576,959   29,100
   track_quad mapping 1     7b135ab   GDS, part sign-off   -0.370  -0.987   +0.060   none      none  none      none
   track_quad release 1.7   f87b9e8   GDS, sign-off run    +0.119  0.000    +0.028   none      0     231,048   12,721
   deskew_top layout 1.7    f87b9e8   GDS, sign-off run    -0.049  -0.049   +0.031   none      0     584,943   29,327
   deskew_top release 1.7   c97f3ca   GDS, sign-off run    +0.269  0.000    +0.033   none      0     585,262   29,335
   deskew_top ports 1.8     1e20559   GDS, sign-off run    +0.230  0.000    +0.032   none      0     593,993   none
   deskew_top release 1.8   2a910d2   GDS, sign-off run    +0.380  0.000    +0.035   none      0     585,505   29,346
   track_quad release 1.9   8e55189   GDS, sign-off run    +0.304  0.000    +0.067   none      0     232,532   13,007
   deskew_top release 1.9   8e55189   GDS, sign-off run    +0.149  0.000    +0.030   none      0     573,566   29,316
   track_quad diodes 1.10   b1c7ecf   GDS, sign-off run    -0.362  none     none     none      none  none      none
   track_quad sizing 1.10   57f70ce   GDS, sign-off run    none    none     -0.017   none      none  none      none
   track_quad release 1.10  b81d2aa   GDS, sign-off run    +0.235  0.000    +0.050   none      0     235,063   13,439
   deskew_top release 1.10  b81d2aa   GDS, sign-off run    +0.295  0.000    +0.041   none      0     589,714   29,801
   =======================  ========  ===================  ======  =======  =======  ========  ====  ========  ======

The records of the runs that decided something:

- track_quad placement 1: ``track_quad_first_placement.rst``
- deskew_top regions: ``deskew_top_unit_regions.rst``
- deskew_top ports: ``deskew_top_port_buffers.rst``
- track_quad placement 2: ``track_quad_scan_enable.rst``
- track_quad clock tree 1 to 3: ``track_quad_clock_tree.rst``
- deskew_top clock tree 1: ``deskew_top_clock_tree_trial.rst``
- deskew_top clock tree 2: ``deskew_top_clock_tree.rst``
- deskew_top clock tree 3 and 4: ``deskew_top_shift_hold.rst``
- global route probes of the partition: ``track_quad_route_probes.rst``
- deskew_top route 1: ``deskew_top_route.rst``
- deskew_top route 2: ``deskew_top_route_capacitance.rst``
- deskew_top route 3: ``deskew_top_route_hold.rst``
- deskew_top route 3: ``deskew_top_final.rst`` (flow figures after extraction, paths from ``scan_en``
  apart, hold at the fast corner)
- deskew_top route 4: ``deskew_top_route4.rst`` (the sign-off command's figures: setup at the slow corner, hold
  at the registers at the fast one, and the router's violations)
- track_quad route 1, 2 and 4 to 6: ``track_quad_route.rst`` (the sign-off command's figures: slack at the slow
  corner, hold at the fast one, and its DRC markers); the main figures of route 2's sign-off run are kept by
  the command in ``signoff.csv`` (written by ``signoff run signoff/track_quad.toml --record``)
- track_quad and deskew_top rebuilds by ``make signoff``: ``signoff_rebuild.rst`` (the sign-off command's
  figures; overflow 3 of route 6 is the global router's before detailed routing cleared it)
- deskew_top clock mux: ``clock_mux_phase.rst`` (zero-delay clock mux check on the synthesized top, and the
  choice of the merge cells)
- track_quad channels 1 and 2: ``track_quad_channels.rst`` (RTL of commit 430cd1b, with the flow of the
  commit that adds the record; the figures of run 2 are those after the tree)
- deskew_top balance: ``deskew_top_clock_balance.rst`` (the clock balance across the levels, its trial route and
  the clean rebuild's figures)
- rebuilds 5 to 7: ``signoff_rebuild.rst``; the clock mux duty cycle: ``clock_mux_duty.rst``
- deskew_top ECO: ``deskew_top_eco.rst`` (the leaf split as an ECO on the third rebuild's routed top)
- track_quad stamps: ``content_stamps.rst`` (stage stamps on a kept build, stopped twice during global placement)
- views of rebuild 3: ``views.rst`` (``make views`` on the third rebuild's final databases, no flow stage run)
- track_quad hold 1 to 3: ``track_quad_area.rst`` (the partition alone, rebuilt from synthesis on four
  threads, with the sign-off command's figures, of its timing checks only for hold 3; the setup figures of
  holds 2 and 3 are their recovery misses)
- track_quad rebuild 8 and deskew_top pairs: ``clock_mux_duty.rst`` (the clean rebuild of 47a1734 with clk_trk's
  tree of inverter pairs, which the flat check failed on hold)
- track_quad and deskew_top release: ``signoff_rebuild.rst`` (the clean rebuild of release 1.0)
- deskew_top stand-in: ``deskew_top_standin.rst`` (the top's abstract of release 1.0 read in a chip stand-in, with
  the router's figures of the stand-in's own routes)
- track_quad and deskew_top release 1.1, deskew_top full deck: ``release_1_1.rst`` (the clean rebuild of release
  1.1 on Liberty revision 0.1.4, its three earlier candidates, and the kit's full DRC deck on the top's GDS)
- W1 on release 1.1, deskew_top ECO, track_quad and deskew_top release 1.2, deskew_top deck 1.2:
  ``clock_select_hold.rst`` (the
  W1 runs failing on release 1.1, the review of the clock select hold, the functional ECO and the release run).
- track_quad trees, deskew_top trees, track_quad and deskew_top release 1.3: ``power_recovery.rst`` (the power
  breakdown of release 1.2, the tree trials and their review, the ECO's second hold round and the release run).
- deskew_top balance 1 and 2, track_quad and deskew_top release 1.4: ``flat_clock_balance.rst`` (the flat
  clock balance and shift-mode port hold of release 1.3, the change, its review trials, whose figures are flat
  timing of both levels with the top's extraction before the sign-off run, and the release run)
- mutant draws 2 and 3 of both levels: ``mutant_draws.rst``
- deskew_top ECO trial, the rows of the release 1.5 candidate, track_quad release 1.5, deskew_top 1.5 base and
  release 1.5: ``release_1_5.rst`` (the metal-only ECO's trial on release 1.4's routed top, the candidate's base
  and ECO, and the release run from a fresh clone with the spare grid of review finding AB4 and the hold's
  change, with ``clock_start.rst`` for the late pad clock checks)
- track_quad mends 1, track_quad and deskew_top release 1.6: ``release_1_6.rst`` (the first layout of the mends,
  which missed the partition's power goal, and the release runs)
- track_quad mapping 1, deskew_top layout 1.7, track_quad and deskew_top release 1.7: ``release_1_7.rst`` (the
  mapping probes, the first layout with the track registers mapped for area, which missed setup at sign-off,
  the top's layout that missed setup and a load limit before its ECO sizing, and the release runs)
- deskew_top ports 1.8 and deskew_top release 1.8: ``release_1_8.rst`` (the first layout with the scan inputs
  buffered after global placement, which missed a load limit and the power goal, and the release with the
  buffers added by the ECO)
- track_quad and deskew_top release 1.9: ``release_1_9.rst`` (diodes at the macro gates that the flow's antenna
  check can't see, and the strict antenna reading of both levels' GDS)
- track_quad diodes 1.10, track_quad sizing 1.10 and track_quad and deskew_top release 1.10: ``release_1_10.rst``
  (a diode beside every partition port, the partition's first sign-off runs, which missed setup without ECO
  sizing and then hold without a second hold round after it, and the release, whose top misses its power goal)
- views with OCV: ``deskew_top_models.rst`` and ``track_quad_models.rst`` (``make views`` on the databases of
  the rebuild of b2dae98, with both levels' timing models written with the block's OCV and an early twin, and
  the models read as a cell against flat timing; no flow stage run)

The top's own registers are timed with the partitions as their Liberty views, written from the placed
partition, so the top's figures are estimates until the partition is routed.

Cell counts
-----------

Logic cells exclude buffers, delay cells and tie cells. The SRAMs and the partitions are counted apart.

.. table:: Cells by level

   ===========  ================  ============  =======================  ===================
   level        stage             logic cells   all standard cells       standard cell area
   ===========  ================  ============  =======================  ===================
   track_quad   synthesis         11,206        11,733                   173,800 um2
   track_quad   placement         11,206        13,486                   210,672 um2
   track_quad   clock tree        11,293        14,370                   238,147 um2
   track_quad   synthesis, now    11,250        11,780                   173,651 um2
   track_quad   placement, now    11,250        13,516                   210,137 um2
   track_quad   clock tree, now   11,328        14,478                   239,441 um2
   deskew_top   synthesis         17,448        18,572                   331,268 um2
   deskew_top   placement         16,481        19,322                   387,160 um2
   deskew_top   synthesis, 8      18,052        19,220                   349,827 um2
   deskew_top   placement, 8      17,983        21,253                   426,983 um2
   deskew_top   clock tree, 8     18,086        23,147                   494,417 um2
   deskew_top   placement, now    17,983        21,239                   426,745 um2
   deskew_top   clock tree, now   18,080        23,185                   495,155 um2
   ===========  ================  ============  =======================  ===================

The rows marked 8 are after ``INTERVALS`` was set to 8, and the rows marked now are of the partition's RTL
at 8d80232. With them, the four partitions and the top hold 66,300 standard cells at synthesis and 75,300 at
placement, against the plan's 82,000 as placed.

Worst paths
-----------

No path between registers misses at placement, so none has been sent back to the RTL. The deepest ones, and
the port paths that come closest, are these (slow corner, native mode).

.. table:: Worst paths

   ===========  ==========  ===============================================  ===============================================  =====  ========
   level        stage       start                                            end                                              depth  slack ns
   ===========  ==========  ===============================================  ===============================================  =====  ========
   track_quad   placement   u_track3/u_sequencer/position[8]                 u_track3/u_sequencer/interval[8]                 17     +1.371
   track_quad   clock tree  rst_trk_n                                        u_track2/u_writer/u_word_gate/u_cell/GATE        7      +0.118
   deskew_top   placement   u_velocity_estimator/step[1]                     u_velocity_estimator/g_pair[0].first[9]          11     +1.426
   deskew_top   placement   u_position_snapshot/snapshot_column[37]          u_aligner/g_window[3].track_distance[11]         19     +3.409
   deskew_top   placement   fmt_ready                                        u_column_merge/fmt_data[38] (load enable)        8      +0.955
   deskew_top   placement   u_quad0/scan_out[0]                              scan_out[0]                                      3      +0.889
   ===========  ==========  ===============================================  ===============================================  =====  ========

Depth counts the cells on the path. The loop filter's one-cycle integrator is not among the worst clk_trk
paths of the partition.
