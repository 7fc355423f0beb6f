source $::env(FLOW_LIBRARY)/common/post_global_place.tcl
source $::env(FLOW_LIBRARY)/deskew_top/port_buffers.tcl

# clock roots
# Each scan clock mux drives the root of a tree that spans the north strip, and the kit's smallest mux2 gave
# edges of up to 1.0 ns there, so each is upsized. The clock gates, their inverters, the merge and the scan
# muxes stand in one row at the strip's centre below the clock pins, and stay FIRM so that the tree step and
# legalization keep them there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set core [$block getCoreArea]
set row_height [expr {round(3.78 * $dbu)}]
set row_y [expr {[$core yMin] + ([$core yMax] - [$core yMin]) / $row_height * $row_height - 7 * $row_height}]
foreach name {u_scan_mux_trk/u_cell u_scan_mux_fmt/u_cell u_scan_mux_ring/u_cell} {
  set mux [$block findInst $name]
  $mux swapMaster [[ord::get_db] findMaster sg13g2_mux2_2]
}
set row_orient R0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == $row_y} {
    set row_orient [$row getOrient]
  }
}
set site_width [expr {round(0.48 * $dbu)}]
set x [expr {[$core xMin] + ($centre_x - round(20.0 * $dbu) - [$core xMin]) / $site_width * $site_width}]
foreach name {u_clock_mux/u_nat_gate u_clock_mux/u_nat_gated_invert u_clock_mux/u_merge u_clock_mux/u_leg_gated_invert \
    u_clock_mux/u_leg_gate u_scan_mux_trk/u_cell u_scan_mux_fmt/u_cell u_scan_mux_ring/u_cell} {
  set cell [$block findInst $name]
  if {$cell eq "NULL"} {
    error "clock roots: $name is missing"
  }
  $cell setOrient $row_orient
  $cell setLocation $x $row_y
  $cell setPlacementStatus FIRM
  set x [expr {$x + [[$cell getMaster] getWidth] + round(2.88 * $dbu)}]
}

# The mux's enable flops and synchronizers stayed where global placement had put the gates, 690 um west of
# the centre, and the enable's long wire hid a hold miss at its gate from the flow's estimate. They follow
# the gates into the row below, where legalization packs them, and so does the clock select hold, whose
# select and busy nets then stay short.
set below_y [expr {$row_y - $row_height}]
set below_orient R0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == $below_y} {
    set below_orient [$row getOrient]
  }
}
set x [expr {[$core xMin] + ($centre_x - round(20.0 * $dbu) - [$core xMin]) / $site_width * $site_width}]
set followers {}
foreach cell [$block getInsts] {
  set name [$cell getName]
  if {([string match {u_clock_mux/*} $name] || [string match {u_select_hold/*} $name]) && [$cell getPlacementStatus] ne "FIRM"} {
    lappend followers [list [string match {*_enable} [$cell getName]] [$cell getName] $cell]
  }
}
foreach entry [lsort -decreasing -index 0 [lsort -index 1 $followers]] {
  set cell [lindex $entry 2]
  $cell setOrient $below_orient
  $cell setLocation $x $below_y
  $cell setPlacementStatus PLACED
  set x [expr {$x + [[$cell getMaster] getWidth]}]
}

# scan inputs
# buffer_ports gives every input a buf_1, and the wire from scan_in[17] to the first register of its chain
# loaded it past its 300 fF. The scan input buffers drive the chains' first registers across the strip.
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[regexp {^sg13g2_buf_1$} [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
    }
  }
}
global_connect

source $::env(FLOW_LIBRARY)/common/spares.tcl
