Spare cells and metal-only changes
==================================

From release 1.5 both levels carry spare cells, placed with the logic, so that a fix found after the masks of the
base layers are made can be done on the metal and via layers alone. A metal-only change reconnects existing
cells and spares and routes the touched nets again. It never adds, moves, resizes or removes a cell, and the fill
stays as it is.

Spare groups
------------

Spares come in groups. Every group has its own tie cell (``sg13g2_tielo``), which holds every input of its gates
low, so no spare switches and a spare costs only its leakage. Every other group also has a flop with a reset, with
a tie cell of its own.

.. list-table:: Cells of a grid group
   :header-rows: 1

   * - Cell
     - Count
     - Use in a change
   * - ``sg13g2_inv_1``
     - 1
     - inversion, as in a reset value changed from 0 to 1
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - any small function, with the inverter
   * - ``sg13g2_mux2_1``
     - 1
     - a select, or a gate that an inverter and a NAND gate would take two cells for
   * - ``sg13g2_buf_8``
     - 1
     - a slew repair on a data net, or a clock buffer of the size of the partitions' tree levels
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - a hold repair, the cell that the flow's own hold repair uses
   * - ``sg13g2_dfrbp_1``
     - 1 in every other group
     - a register with an asynchronous reset, the kind that every register of the design has

Each level's core is cut into equal squares no wider or taller than the level's pitch, and each square gets one
group, at the free place in its rows nearest the square's centre. A place is free when the group lies in one row
segment and clear of macros, partitions, their halos and hard placement blockages, so a square whose centre lies
on a macro or a partition still gets a group in a channel or a strip beside it. A square with no row room at all
is left out. Each level's ``spares.txt`` lists the groups and gives the reach, the distance in a straight line
from the farthest logic cell to its nearest group, as placed.

At the top the pitch is 160 um, which puts a cell within about 113 um of a group when the group stands at the
centre of its square. At the flow's wire values 160 um is about 28 fF, which an ``sg13g2_inv_1`` drives in about
0.1 ns at the slow corner, and the buffer of every group can take over a longer branch. The top's 78 grid groups
stand in the north strip, in the east region and in the rows of port buffers south of the partitions. In release
1.7 its farthest cell, ``u_column_merge/_3882_``, lies 124.8 um from a group, and 45 of 23,825 cells lie beyond
112.7 um, where a square's group had to stand off its centre. In the partition the pitch is set by the
utilization budget of 52% within the check's point. Squares of 211.5 by 206.4 um give 13 groups (two squares lie
on the SRAMs with no channel), 1,468 um2, and the partition of release 1.7 places at 52.1% with them. The
farthest cell lies 153.5 um from a group (11 of 12,024 cells lie beyond the half diagonal of 147.8 um).

Up to the release 1.5 candidate the grid took one point at each square's centre and the first row segment at its
height, which at the top is the one west of the partitions. A point on a keep-out was dropped. All 36 top groups
then stood in the north strip, with cells of the east region up to 1.19 mm from a group, and in the partition
10% of the logic area lay over 113 um from one (review finding AB4).

The top has one more group in the row below the clock mux and the select hold, because the clock root and the
mux's synchronizers stand at the centre of the north strip and the grid reaches them only within about 100 um.
It holds two inverters, a NAND and a NOR gate, a multiplexer, a ``sg13g2_buf_8``, a ``sg13g2_buf_16`` (the size of
the top's trunks), two delay cells and two flops.

.. list-table:: Spares of the base of release 1.5, from each level's ``spares.txt``
   :header-rows: 1

   * - Cell
     - ``track_quad`` (each copy)
     - ``deskew_top``
   * - ``sg13g2_inv_1``
     - 13
     - 79
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_mux2_1``, ``sg13g2_buf_8``
     - 13 each
     - 78 each
   * - ``sg13g2_dlygate4sd3_1``
     - 13
     - 79
   * - ``sg13g2_buf_16``
     - 0
     - 1
   * - ``sg13g2_dfrbp_1``
     - 6
     - 40
   * - ``sg13g2_tielo``
     - 19
     - 117
   * - groups, cells and area
     - 13 groups, 103 cells, 1,468 um2
     - 78 grid groups and the clock group, 628 cells, 9,107 um2

The four partitions and the top hold 1,040 spares, 14,978 um2 in all.

Flow
----

The spares are created by ``flow/common/spares.tcl`` at the end of each level's global placement hook, after scan
stitching and, at the top, after the clock mux and the hold have been placed in their rows. Legalization then
packs them among the logic, and the later steps treat them as placed cells.

- Scan. Spares are created after the chains are stitched and are plain flops, so they are on no chain.
- Repair. The gates, their tie cells and their tie nets are ``dont_touch``, so repair neither sizes nor removes
  them. The flops are left free, because the tree builder stops on a ``dont_touch`` register (ODB-0370).
- Clock tree. A spare flop's clock pin is tied low, so it is no sink of any tree.
- Constraints. OpenSTA lists a spare flop's clock pin as unclocked. The CI check of the placed partition takes such
  a pin out of its findings only when the pin is on a spare and its net is driven by a spare group's tie cell, and
  a register of the design whose clock pin is tied still fails it.
- Equivalence. Spares drive nothing, so they add no output, register function or path to the netlist that the
  sign-off command compares with the synthesis.
- Utilization. The partition's placed utilization counts the spares. Its 13 groups bring it to 52.8%, within a
  point of the specification's 52%.

Metal-only change
-----------------

A change of function is kept as a patch of the RTL and the testbench in ``eco/``, and make applies it to a copy,
so that the design's own files still build the base. The copy is synthesized in a flow variant of its own, and
the change is made on a copy of the base's routed top in these steps:

1. ``flow/common/eco_metal.py`` compares the changed units between the base's synthesis and the new one. A unit
   of kit cells (``u_clock_mux``) keeps its cell names, so it is compared pin by pin. A driver pin whose loads
   all move to one pin that drove nothing before becomes a *swap*, which hands the whole net, with any buffers
   that repair put on it, to the new pin. Every other load whose driver changed becomes a *move* to the new
   driver's net. A new cell of the unit is listed by its cell name. A removed or swapped cell, or a load tied to
   a constant, stops the script, because those need steps that this flow does not have.

   A synthesized unit (``u_select_hold``) gets new cell names from every synthesis, so it is compared by
   function. Its registers are matched by name, and the input of every register and every output of the unit
   is compared as a truth table of the unit's inputs and the registers' values. A register whose reset value
   changes keeps its flop, which resets to 0, and is stored the other way. The unit's logic still reads it as
   before, through the inverter that synthesis had put on its output, whose loads move to the flop, or else
   through a spare inverter. A register input whose function changed moves to a net of the base that already
   gives the new function, or its inverse through a spare inverter. A change that needs any other logic, a new
   register or a new output function stops the script.
2. ``flow/common/eco_metal.tcl`` takes each new cell from the nearest unused spare of the same cell (unused: its
   outputs drive nothing), releases its inputs from the group's tie, and makes the swaps and moves. The wires of
   every touched net are removed, and the touched nets are routed again by the incremental global route and the
   detailed router. A diode would be a new cell, so an antenna violation stops the stage. The stage writes the
   figures of the change (cells added, removed, resized and moved, which must all be 0, spares used and nets
   rerouted) to ``metal_eco.txt`` in the variant's reports.
3. The flow's report step extracts the changed database, and the GDS is written from it.

A hold miss or a slow edge on a touched net is mended in the same way, with a spare delay cell or buffer put in
the net by two moves: the load moves to the spare's output, and the spare's input to the net.

The sign-off configuration of the change judges ``[frozen]`` against the base's routed database. It keeps
``base_layers`` (the same cells in the same places, fill included), the ports, the pins and their order, and the
outline, and lists the metal and via layers that may change. It judges ``equiv`` against the new synthesis and
``rtl`` against the patched RTL.
