track_quad: first placement at full size
========================================

The partition was synthesized from the RTL of commit e311eeb and placed at 640.32 x 1039.50 um with the flow
of commit 7dcfa76, at the slow corner with placement parasitics and ideal clocks.

Sizing
------

Synthesis gave 11,803 cells and 173,938 um2, with 1,725 flip-flops. The outline was derived from that area
as Floorplan and clocking (Partition, Sizes) describes. The floorplan check then read::

   PASS keepouts: 0 standard cells inside a macro halo of 10 x 10 um
   PASS sram_orientation: SRAMs 0 to 3 are R0 MX R0 MX, planned R0 MX R0 MX
   PASS utilization: 52.9% (212726 um2 of cells in 401751 um2), target 52%
   PASS pin_sides: 0 pins off their side or their track's quarter
   PASS clock_pin: clk_trk at x = 320.16 um, north edge middle at 320.16

A first reading of the check gave 55.3%, because it subtracted the overlapping halos of each back-to-back
pair twice. The check now counts the keep-out as the union of the halo boxes.

Timing
------

::

   native clk_fmt   max  wns    0.735 tns      0.000 endpoints 671
   native clk_trk   max  wns    0.819 tns      0.000 endpoints 6703
   legacy clk_trk   max  wns    2.019 tns      0.000 endpoints 6703
   shift  clk_scan  max  wns   17.366 tns      0.000 endpoints 3899
   path slack   1.279 depth  20 from u_track1/u_sequencer/position[4]$_DFFE_PN0P_/Q to u_track1/est_interval[3]$_DFFE_PN0P_/D

The worst paths started at ``scan_en``, which then had a budget against both clocks and fanned out to every
scan flop. The worst path between registers ran through the dropout sequencer's interval count, 20 cells
deep, with 1.28 ns to spare. The loop filter's integrator did not appear among the worst paths.

Hold reads -0.42 ns before the tree and is left to hold repair after clock tree synthesis.
