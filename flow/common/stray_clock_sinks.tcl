# stray clock sinks
# The tree hangs a few registers straight on an upper-level buffer hundreds of um away, and their clock pins
# see slow edges at the end of that wire. Registers farther than STRAY_SINK_REACH um from such a buffer get a
# leaf buffer beside them, one for each group on the same net, which also gives them the leaf level that
# their neighbours have. Leaf nets and clock gates keep their place in the tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(STRAY_SINK_REACH) * $dbu}]
set span [expr {50 * $dbu}]
set master [[ord::get_db] findMaster sg13g2_buf_8]
set groups 0
set moved 0

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [string match {clkbuf_leaf_*} [[$driver getInst] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y

  # far registers
  set strays {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match {sg13g2_*df*} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found sink_x sink_y
    if {abs($sink_x - $driver_x) + abs($sink_y - $driver_y) > $reach} {
      lappend strays [list $iterm $sink_x $sink_y]
    }
  }

  # one leaf buffer a group
  while {[llength $strays] > 0} {
    lassign [lindex $strays 0] first first_x first_y
    set group {}
    set rest {}
    foreach stray $strays {
      lassign $stray iterm sink_x sink_y
      if {abs($sink_x - $first_x) + abs($sink_y - $first_y) <= $span} {
        lappend group $stray
      } else {
        lappend rest $stray
      }
    }
    set strays $rest
    incr groups
    set buffer [odb::dbInst_create $block $master "clkbuf_stray_$groups"]
    set leaf [odb::dbNet_create $block "clknet_stray_$groups"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    set sum_x 0
    set sum_y 0
    foreach stray $group {
      lassign $stray iterm sink_x sink_y
      $iterm disconnect
      $iterm connect $leaf
      set sum_x [expr {$sum_x + $sink_x}]
      set sum_y [expr {$sum_y + $sink_y}]
      incr moved
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    puts "stray clock sinks: [llength $group] registers on [$net getName] behind clkbuf_stray_$groups"
  }
}
puts "stray clock sinks: $moved registers behind $groups leaf buffers"
