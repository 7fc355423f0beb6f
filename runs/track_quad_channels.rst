track_quad: channels that hold only the SRAMs' own pins
=======================================================

The first global route of the partition overflowed by 1,482, all over the SRAM column
(``track_quad_global_route.rst``). The cause was logic in the shared and north channels, and SRAM nets whose
trees ran over the column, joined to logic beyond an SRAM with no vertical layer between them. The
floorplan was changed so that no net needs to cross an SRAM (``doc/floorplan.rst``, section SRAM column):

- the registers on the pins of SRAMs 1 to 3 are placed at their channel's mouth in the east column and held
  there through global placement, and soft blockages keep other logic out of the channels;
- the ties stay in the channels beside their pins;
- each track registers its own read request, so no register drives the pins of several SRAMs;
- every north signal pin stands over the east column, on Metal2 and Metal4 in turn;
- the shared channel is 50 um and the north channel 40 um, and the south band gained the height.

Each step was judged at global route on the same RTL (commit 430cd1b), eight threads, from a clean build
folder through the clock tree.

First run
---------

The north pins stood 0.48 um apart over the west half of the column. Global routing ran its extra
iterations and stopped with three overflows, all in the gcells just below those pins::

   Metal4           93617         36268           38.74%             0 /  1 /  3
   Total           314496        106658           33.91%             0 /  1 /  3
   [ERROR GRT-0116] Global routing finished with congestion.

   violation type: Vertical congestion
        srcs: net:net673 net:est_interval[9] net:est_interval[8] ...
        comment: capacity:17 usage:18 overflow:1
        bbox = (489.6000, 1022.4000) - (496.8000, 1029.6000) on Layer -

The pins were then spread evenly over the column's whole width, 0.64 um apart.

Second run
----------

Global routing ended with no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           38091         26044           68.37%             0 /  0 /  0
   Metal3           65760         32503           49.43%             0 /  0 /  0
   Metal4           93617         34747           37.12%             0 /  0 /  0
   Metal5          117028         10603            9.06%             0 /  0 /  0
   Total           314496        103897           33.04%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1028167 um

The flow's antenna repair then found 49 violations, inserted 9 jumpers and 43 diodes, and legalized them. The
incremental route that followed stopped after 13 minutes::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Its congestion report names single overflows in the east column at the height of the shared channel's mouth
(x from 432 to 626 um, y 655 to 662 um), where the registers of SRAMs 1 and 2 stand five to a row, and a few
over the SRAMs' east edge. Antennas are now repaired after detailed routing instead, where the router can
move wires without a new global route.

.. table:: The partition after the change (second run; slow corner, native mode unless marked)

   ==============================  =============
   figure                          value
   ==============================  =============
   global route overflow           0 (1,482 in the first route of the old floorplan)
   global route wirelength         1,028,167 um
   cells after the tree            14,532
   standard cell area, tree        240,257 um2
   setup WNS after the tree        +0.217 ns
   hold WNS after the tree         +0.243 ns
   hold WNS after the tree, fast   +0.079 ns
   hold buffers of the tree step   382
   ==============================  =============

After the tree, every mode met setup and hold at both corners in the flow's own timing (placement
parasitics): legacy +1.417 ns setup, shift +16.815 ns setup, and +0.079 ns of hold at the fast corner in
every mode. Most of the 382 hold buffers sit on the SRAMs' write address and data pins, whose hold
requirement at the slow corner is 0.70 to 0.85 ns.

Rows over the SRAMs
-------------------

The floorplan of the second run had 19 rows that ran across SRAMs 1 to 3, in three bands at the heights of
the channels' mouths, and the power grid drew Metal1 rails on them over the SRAMs. The interface cells had
been placed and held before the rows were cut, and the row cutter leaves whole any row that holds a placed
cell::

   [WARNING ODB-0386] ... will not be cut

There were 22 such warnings in the tap cell stage. The interface cells are now placed just before global
placement, after the rows are cut, and a floorplan of the present scripts has no row over a macro. The
second run's detailed route was stopped, and the partition was built again from its floorplan.
