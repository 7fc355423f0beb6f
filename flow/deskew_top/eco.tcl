# split wide leaf clusters
# A column merge leaf can join registers up to 900 um apart, and the far ones see slow clock edges at the end
# of that wire. Sinks beyond ECO_LEAF_REACH um of their leaf buffer are grouped within that reach, and each
# group gets a copy of the leaf buffer at its centre. The copy hangs on the parent net of the same clock and
# level whose driver lies nearest the group, so the group keeps its depth in the tree and its wire stays short.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(ECO_LEAF_REACH) * $dbu}]
set fanout_limit 8

proc leaf_clock {name} {
  regsub {^clknet_leaf_[0-9]+_} $name {} clock
  return $clock
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

# leaf nets and their parents, by clock
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match {clknet_leaf_*} [$net getName]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  set clock [leaf_clock [$net getName]]
  lappend leaves $net
  set parent [[[$driver getInst] findITerm A] getNet]
  if {$parent ne "NULL"} {
    dict set parents $clock [$parent getName] $parent
  }
}

set splits 0
set split_sinks 0
foreach net $leaves {
  set buffer [[driver_of $net] getInst]
  lassign [[$buffer findITerm X] getAvgXY] found buffer_x buffer_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found sink_x sink_y
    if {abs($sink_x - $buffer_x) + abs($sink_y - $buffer_y) > $reach} {
      lappend far [list $iterm $sink_x $sink_y]
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  lappend ::eco_nets [$net getName]

  # far sinks in groups within reach of their first sink
  while {[llength $far] > 0} {
    lassign [lindex $far 0] first first_x first_y
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink iterm sink_x sink_y
      if {abs($sink_x - $first_x) + abs($sink_y - $first_y) <= $reach} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest

    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm sink_x sink_y
      set sum_x [expr {$sum_x + $sink_x}]
      set sum_y [expr {$sum_y + $sink_y}]
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]

    # nearest parent of the same clock with room for one more load
    set best ""
    set best_distance 0
    dict for {name parent} [dict get $parents [leaf_clock [$net getName]]] {
      set driver [driver_of $parent]
      if {$driver eq "" || [net_loads $parent] >= $fanout_limit} {
        continue
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $centre_x) + abs($driver_y - $centre_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $parent
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "eco: no parent of [$net getName] has room for another leaf"
    }

    incr splits
    while {[$block findInst "clkbuf_eco_leaf_$splits"] ne "NULL"} {
      incr splits
    }
    set copy [odb::dbInst_create $block [$buffer getMaster] "clkbuf_eco_leaf_$splits"]
    set leaf [odb::dbNet_create $block "clknet_eco_leaf_$splits"]
    $leaf setSigType CLOCK
    [$copy findITerm A] connect $best
    [$copy findITerm X] connect $leaf
    foreach sink $group {
      lassign $sink iterm sink_x sink_y
      $iterm disconnect
      $iterm connect $leaf
      incr split_sinks
    }
    $copy setLocation $centre_x $centre_y
    $copy setPlacementStatus PLACED
    lappend ::eco_nets [$leaf getName] [$best getName]
    puts [format "eco: %d sinks of %s behind clkbuf_eco_leaf_%d on %s, %.0f um from its driver" [llength $group] \
      [$net getName] $splits [$best getName] [expr {double($best_distance) / $dbu}]]
  }
}
puts "eco: $split_sinks sinks behind $splits leaf copies"
global_connect

source $::env(FLOW_LIBRARY)/common/eco_loads.tcl

source $::env(FLOW_LIBRARY)/common/eco_sizing_apply.tcl

# inputs far from their first load
# buffer_ports passes over an input whose net timing-driven placement has already buffered, and such a pin
# can reach its first cell across a millimetre of wire. The timing models take the chip's driver into lumped
# pin capacitance, which that wire breaks, so each such input gets a buffer at its pin that drives the wire.
# scan_en and scan_mode are held constant in every mode that the chip times, so they have no arcs and keep
# their nets.
set reach [expr {round(50.0 * $dbu)}]
set added 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  set name [$port getName]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getIoType] ne "INPUT" || \
      [string match {clk_*} $name] || $name in {scan_en scan_mode}} {
    continue
  }
  set port_box [$port getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set farthest 0
  foreach load [$net getITerms] {
    lassign [$load getAvgXY] found load_x load_y
    set farthest [expr {max($farthest, abs($load_x - $port_x) + abs($load_y - $port_y))}]
  }
  if {$farthest <= $reach} {
    continue
  }
  incr added
  set buffer [odb::dbInst_create $block $master "eco_port_buffer_$added"]
  set inner [odb::dbNet_create $block "eco_port_net_$added"]
  foreach load [$net getITerms] {
    $load disconnect
    $load connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  $buffer setLocation $port_x [expr {min($port_y, [[$block getCoreArea] yMax] - [$master getHeight])}]
  $buffer setPlacementStatus PLACED
  lappend ::eco_nets [$net getName] [$inner getName]
  puts [format "eco: %s reached a load %.0f um away and is buffered at its pin" $name [expr {double($farthest) / $dbu}]]
}
global_connect

source $::env(FLOW_LIBRARY)/common/eco_hold.tcl
