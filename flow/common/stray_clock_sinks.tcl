# stray clock sinks
# The tree hangs a few registers straight on an upper-level buffer hundreds of um away, and their clock pins
# see slow edges at the end of that wire. Registers farther than STRAY_SINK_REACH um from such a buffer get a
# leaf buffer beside them, one for each group on the same net, which also gives them the leaf level that
# their neighbours have. Clock gates keep their place in the tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(STRAY_SINK_REACH) * $dbu}]
set span [expr {50 * $dbu}]
set master [[ord::get_db] findMaster sg13g2_buf_8]
set groups 0
set moved 0
set leaves {}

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
  if {$driver eq ""} {
    continue
  }
  if {[string match {clkbuf_leaf_*} [[$driver getInst] getName]]} {
    lappend leaves $net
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

# split leaf clusters
# At the top a leaf cluster can join registers a millimetre apart, whose clock pins then see slow edges. Where
# STRAY_LEAF_REACH is set, the sinks of such a leaf are grouped within that reach, the largest group keeps the
# leaf buffer at its centre, and every other group gets a buffer of its own beside the leaf on the same parent.
if {![info exists ::env(STRAY_LEAF_REACH)]} {
  return
}
set leaf_reach [expr {$::env(STRAY_LEAF_REACH) * $dbu}]
set splits 0
set split_sinks 0
foreach net $leaves {
  set buffer ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    } else {
      lassign [$iterm getAvgXY] found sink_x sink_y
      lappend sinks [list $iterm $sink_x $sink_y]
    }
  }
  lassign [[$buffer findITerm X] getAvgXY] found buffer_x buffer_y
  set far 0
  foreach sink $sinks {
    lassign $sink iterm sink_x sink_y
    if {abs($sink_x - $buffer_x) + abs($sink_y - $buffer_y) > $leaf_reach} {
      set far 1
    }
  }
  if {!$far} {
    continue
  }

  # groups within reach of their first sink, largest first
  set clusters {}
  while {[llength $sinks] > 0} {
    lassign [lindex $sinks 0] first first_x first_y
    set group {}
    set rest {}
    foreach sink $sinks {
      lassign $sink iterm sink_x sink_y
      if {abs($sink_x - $first_x) + abs($sink_y - $first_y) <= $leaf_reach} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set sinks $rest
    lappend clusters $group
  }
  set clusters [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $clusters]

  set parent [[$buffer findITerm A] getNet]
  set master [$buffer getMaster]
  set index 0
  foreach group $clusters {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm sink_x sink_y
      set sum_x [expr {$sum_x + $sink_x}]
      set sum_y [expr {$sum_y + $sink_y}]
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
    if {[incr index] == 1} {
      $buffer setLocation $centre_x $centre_y
      continue
    }
    incr splits
    set sibling [odb::dbInst_create $block $master "clkbuf_split_$splits"]
    set leaf [odb::dbNet_create $block "clknet_split_$splits"]
    $leaf setSigType CLOCK
    [$sibling findITerm A] connect $parent
    [$sibling findITerm X] connect $leaf
    foreach sink $group {
      lassign $sink iterm sink_x sink_y
      $iterm disconnect
      $iterm connect $leaf
      incr split_sinks
    }
    $sibling setLocation $centre_x $centre_y
    $sibling setPlacementStatus PLACED
    puts "split leaf: [llength $group] sinks of [$net getName] behind clkbuf_split_$splits"
  }
}
puts "split leaf: $split_sinks sinks behind $splits buffers"
