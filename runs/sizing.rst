Sizing: cell counts and INTERVALS
=================================

The first synthesis of each level gave the counts below (ORFS synthesis with the flow of commit a9b589b,
RTL of commit 1635a2b, ``INTERVALS`` = 6). The placed counts include scan flops, port buffers and repair
buffers, but no clock tree.

.. table:: Cell counts with INTERVALS = 6

   ==========  =============  ============  ============
   level       logic cells    all cells     placed cells
   ==========  =============  ============  ============
   track_quad  11,206         11,733        13,486
   deskew_top  17,448         18,572        19,322
   ==========  =============  ============  ============

The block as placed holds 4 x 13,486 + 19,322 = 73,266 cells, against the 82,000 of the plan.

The estimator is the top's sizing parameter. A yosys synthesis of the top's own logic gave 13,230, 14,519 and
15,610 cells for ``INTERVALS`` = 4, 6 and 8, so each step of two intervals adds about 1,100 cells. The
setting nearest 82,000 is therefore 8. ``INTERVALS`` is set to 8 at the top (commit f95c1f1). The top then
placed at 21,253 cells (flow of commit c691464), so the block holds 4 x 13,486 + 21,253 = 75,197 cells as
placed, and 4 x 14,370 + 23,147 = 80,627 after the clock tree and hold repair (commit 2ec8e5c).

The partition comes out at about 13,500 cells as placed, against the planned 17,000. Its planned size is
corrected to 13,500 in the specification, and the partition is neither padded nor cut. As placed the total
stays short of 82,000 by about 8%, and the difference lies in the partitions.
