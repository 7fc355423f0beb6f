source $::env(FLOW_LIBRARY)/common/post_global_place.tcl
source $::env(FLOW_LIBRARY)/deskew_top/port_buffers.tcl

# clock roots
# The merged clk_trk and each scan clock mux drive the root of a tree that spans the north strip, and the kit's
# smallest or2 and mux2 gave edges of up to 1.0 ns there. Each is upsized, and the clk_trk scan mux is placed
# beside the merge, so the wire between them stays short.
set block [ord::get_db_block]
set merge [$block findInst u_clock_mux/u_merge]
$merge swapMaster [[ord::get_db] findMaster sg13g2_or2_2]
foreach name {u_scan_mux_trk/u_cell u_scan_mux_fmt/u_cell u_scan_mux_ring/u_cell} {
  set mux [$block findInst $name]
  $mux swapMaster [[ord::get_db] findMaster sg13g2_mux2_2]
}
[$block findInst u_scan_mux_trk/u_cell] setLocation {*}[$merge getLocation]
global_connect
