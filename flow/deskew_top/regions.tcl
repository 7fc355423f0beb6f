source $::env(FLOW_LIBRARY)/common/halos.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west [expr {[$core xMin] / double($dbu)}]
set east [expr {[$core xMax] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]
set middle [expr {($west + $east) / 2.0}]

# Partition edges, halos included, bound the side regions and the north strip.
set low_x $east
set high_x $west
set strip_bottom 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "track_quad"} {
    set box [$inst getBBox]
    set low_x [expr {min($low_x, [$box xMin] / double($dbu) - $::env(MACRO_ROWS_HALO_X))}]
    set high_x [expr {max($high_x, [$box xMax] / double($dbu) + $::env(MACRO_ROWS_HALO_X))}]
    set strip_bottom [expr {max($strip_bottom, [$box yMax] / double($dbu) + $::env(MACRO_ROWS_HALO_Y))}]
  }
}
set centre_west [expr {$middle - 0.5 * $::env(CENTRE_WIDTH)}]
set centre_east [expr {$middle + 0.5 * $::env(CENTRE_WIDTH)}]
set centre_bottom [expr {$top - $::env(CENTRE_HEIGHT)}]
set estimator_west [expr {$middle - 0.5 * $::env(ESTIMATOR_WIDTH)}]
set estimator_east [expr {$middle + 0.5 * $::env(ESTIMATOR_WIDTH)}]

# Each unit is held to its part of the floorplan by an inclusive region: its cells stay inside, and others may
# share the space.
proc unit_region {name boxes patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "regions: $name holds $members cells"
}

# north strip, from west to east: register file, estimator around the clock centre, aligner
unit_region clock_centre [list [list $centre_west $centre_bottom $centre_east $top]] \
  {u_clock_mux/* u_scan_mux_*/* u_reset_*/* u_trk_state/* u_fmt_state/* u_sync_*/*}
unit_region estimator [list \
  [list $estimator_west $strip_bottom $centre_west $top] \
  [list $centre_west $strip_bottom $centre_east $centre_bottom] \
  [list $centre_east $strip_bottom $estimator_east $top]] {u_velocity_estimator/*}
unit_region register_file [list [list $low_x $strip_bottom $estimator_west $top]] {u_bridge_*/*}
unit_region aligner [list [list $estimator_east $strip_bottom $high_x $top]] {u_aligner/* u_position_snapshot/*}

# side regions: ring node to the west, column merge and formatter flops to the east
unit_region ring_node [list [list $west $bottom $low_x $top]] {u_register_ring/*}
unit_region column_merge [list [list $high_x $bottom $east $top]] {u_column_merge/*}
