set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set partition_bottom [expr {[$core yMin] / double($dbu) + $::env(PARTITION_SOUTH)}]

# partitions by track order
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "track_quad"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 4} {
  error "expected 4 instances of track_quad, found [llength $partitions]"
}

# one row along the south edge
# Partition p serves tracks 4p to 4p+3 and stands at the p-th place from the west. Their pitch is a whole
# number of supply strap pitches, so the top's straps meet every partition's pins. The rows below them hold
# the detector port buffers.
set x $::env(PARTITION_WEST)
foreach name $partitions {
  place_macro -macro_name $name -location [list $x $partition_bottom] -orientation R0 -exact
  set x [expr {$x + $::env(PARTITION_PITCH)}]
}
