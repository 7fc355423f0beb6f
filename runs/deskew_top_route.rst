deskew_top: first route
=======================

The top was routed from its database after the tree and the two-mode hold repair (run deskew_top clock tree
4), with the partition's views of run track_quad clock tree 3, in a scratch copy of its build folder. The
flow was that of commit 3be9b75, with four threads. The RTL in the checkout is newer than that database, so
each stage was run on its own (``make do-grt``, then ``do-5_2_route``, ``do-5_3_fillcell`` and
``do-finish``) rather than through targets that would have synthesized the top again.

Antenna cells
-------------

The partition's abstract has no antenna values, so the flow's antenna checker sees neither the gates behind
a partition input nor the drivers behind a partition output. The step before global routing puts an
``sg13g2_antennanp`` beside each partition input pin and beside each top gate that a partition output
drives, found by query, then connects the supplies and legalizes::

   partition antennas: 304 beside partition inputs, 1275 beside gates that partitions drive
   max displacement           23.8 u

The 208 detector input pins are left without one. Their only wire at the top is the 3.78 um from the port
to the pin, and no row lies south of the partitions, so a diode would sit over 1 mm away on a wire of its
own.

Global route
------------

The first pass overflowed in five gcells of the north strip, each by one track (horizontal, between x =
1,238 and 2,232 um and y = 1,101 and 1,238 um, over the estimator and the aligner). Four extra iterations
cleared them::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          131324         57038           43.43%             0 /  0 /  0
   Metal3          233142         92660           39.74%             0 /  0 /  0
   Metal4          325421         43851           13.48%             0 /  0 /  0
   Metal5          392130        104825           26.73%             0 /  0 /  0
   TopMetal1        51366             0            0.00%             0 /  0 /  0
   Total          1133383        298374           26.33%             0 /  0 /  0

The partitions block Metal1 to Metal5 over their whole area and the top's TopMetal1 carries the supply
straps there, so the top's signals stay in the north strip and the side regions. Repair after global
routing added 4 setup buffers and 22 hold buffers, and antenna repair added 136 jumpers and 8 diodes,
after which the checker found no violation. The step took 8 min 21 s.

Detailed route
--------------

Detailed routing (``detailed_route``, four threads) reached zero violations in its fourth iteration::

   [INFO DRT-0199]   Number of violations = 9927.
   [INFO DRT-0199]   Number of violations = 1638.
   [INFO DRT-0199]   Number of violations = 1288.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 0.
   Took 1892 seconds: detailed_route ...

The flow's antenna repair then found 25 violations and took three rounds, each with a detailed route of its
own, to clear them (52, 19 and 4 diodes). None of the flow's 83 diodes is on a partition's net. The step
took 69 min in all, and its last check read::

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

Fill placed 234,885 ``sg13g2_fill_1`` and ``sg13g2_fill_2`` cells. The final report extracted the
parasitics and found both supply nets connected, with a static drop of 0.08% on VDD and 0.10% on VSS.

Timing
------

Slack is read in the flow's session with the native constraints, in which ``scan_en`` is left free. The
native mode holds it at 0, so paths from ``scan_en`` are counted apart, and "other" is the worst path that
starts elsewhere.

.. table:: Worst slack by corner, native constraints of the flow, ns

   ==============  ===========  ==========  ============  ==========  ==============  =========
   stage           corner       worst       violating     from        other           hold
                                setup       endpoints     scan_en     setup
   ==============  ===========  ==========  ============  ==========  ==============  =========
   global route    slow         -0.814      64            64          +0.441          +0.169
   global route    fast         +1.469      0             0           +2.170          +0.031
   detailed route  slow         -0.757      33            30          -0.236          +0.197
   detailed route  fast         +1.543      0             0           +2.154          +0.022
   ==============  ===========  ==========  ============  ==========  ==============  =========

The global-route figures use the router's estimate and the detailed-route figures the extracted parasitics.
Three clk_trk endpoints in the ring's clk_trk bridge miss setup after extraction, the worst being::

   u_bridge_trk/access_address[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)   7 0.145 0.918 0.958  5.273
   _372_/Y (sg13g2_nand2_1)                                           6 0.284 2.649 2.472  7.745
   place6095/X (sg13g2_buf_1)                                         1 0.245 1.264 1.054 10.207
   u_bridge_trk/read_data[5]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)                            11.434
   slack -0.236

and the extracted design breaks the slew limit on 11 pins (worst
``u_column_merge/g_entry[0].u_entry_gate/u_cell/GATE``, 3.59 ns against 2.51) and the capacitance limit on
8 (worst ``place7458/X``, 0.39 pF against 0.30). Global routing had estimated none of them.

Diagnosis
---------

The nets that miss are long ones in the north strip, and extraction gives them about twice the capacitance
that the global-route estimate did (``_372_``: 0.284 pF against 0.134, ``place7458``: 0.39 against 0.19).
A least-squares fit of each routed net's extracted capacitance to its wire length by layer, over the 2,151
signal nets longer than 200 um, gives:

.. table:: Wire capacitance, fF/um

   =========  ================  =============  ===================
   layer      platform setting  fitted         routed length, mm
   =========  ================  =============  ===================
   Metal2     0.169             0.141          92
   Metal3     0.183             0.173          221
   Metal4     0.166             0.126          223
   Metal5     0.086             0.209          679
   =========  ================  =============  ===================

Metal5 carries most of the top's long wire, and the platform's value for it is less than half of the
extracted one. The next run gives the global-route step the fitted Metal5 value and a margin of 20% on slew
and capacitance for repair, which covers the spread of the extracted capacitance about the fit (from 0.76 to
1.20 of it for 80% of those nets), in ``deskew_top_route_capacitance.rst``.
