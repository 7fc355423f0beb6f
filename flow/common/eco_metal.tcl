# metal-only ECO on the routed database
# The connection changes of ECO_EDITS (written by eco_metal.py) are made on a copy of the routed base. A driver
# swap hands a whole net to another pin, a move takes one load to another driver's net, and a new cell is
# taken from the nearest unused spare of its kind. No cell is added, moved, resized or removed, and the
# fill stays, so only the wires of the touched nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_EDITS)

foreach inst [$block getInsts] {
  set start([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc eco_iterm {inst_name pin_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin_name"
  }
  return $iterm
}

# The net on a pin, made under the pin's own name when the pin had none.
proc eco_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name "eco_[string map {/ _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# The driver of a pin's net, traced back through repair's buffers, as {instance pin}, or {port name}.
proc eco_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return [list [$inst getName] [[$driver getMTerm] getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# A load must still hang on the driver that the base's synthesis gave it, or the routed base differs from the
# netlist that the edits were found on (repair swaps equivalent input pins), and the stage stops before any edit.
foreach entry $eco_moves {
  lassign $entry load_inst load_pin driver_inst driver_pin old_inst old_pin
  if {$old_inst ne "" && [eco_source [eco_iterm $load_inst $load_pin]] ne [list $old_inst $old_pin]} {
    error "eco: $load_inst/$load_pin hangs on [eco_source [eco_iterm $load_inst $load_pin]], where the edits expect $old_inst/$old_pin"
  }
}

set touched {}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# new cells on spares
# A spare is unused while its outputs drive nothing. The nearest one of the same cell to the instance that the
# edits connect it with is taken, and its inputs leave the group's tie.
set spares_used {}
foreach entry $eco_cells {
  lassign $entry name master
  set anchor ""
  foreach move [concat $eco_moves $eco_swaps] {
    lassign $move first_inst first_pin second_inst second_pin
    set other [expr {$first_inst eq $name ? $second_inst : $second_inst eq $name ? $first_inst : ""}]
    if {$anchor eq "" && $other ne "" && [info exists start($other)]} {
      set anchor [$block findInst $other]
    }
  }
  if {$anchor eq "" || $anchor eq "NULL"} {
    error "eco: no placed instance to take a spare $master near for $name"
  }
  lassign [$anchor getLocation] anchor_x anchor_y
  set best ""
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master
        || [lsearch $spares_used [$inst getName]] >= 0} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no unused spare $master is left for $name"
  }
  set spare_of($name) [$best getName]
  lappend spares_used [$best getName]

  # The spare and its group's tie net are dont_touch, which odb enforces on every edit (ODB-0369, ODB-0370), so
  # both are released first. The tie net keeps the group's other spares and is marked again.
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set tie_net [$iterm getNet]
      lappend touched [$tie_net getName]
      $tie_net setDoNotTouch 0
      $iterm disconnect
      $tie_net setDoNotTouch 1
    }
  }
  puts [format "eco: %s on spare %s, %.1f um from %s" $name [$best getName] [expr {double($best_distance) / $dbu}] \
    [$anchor getName]]
}

proc eco_inst_name {name} {
  return [expr {[info exists ::spare_of($name)] ? $::spare_of($name) : $name}]
}

# driver swaps
foreach entry $eco_swaps {
  lassign $entry old_inst old_pin new_inst new_pin
  set old [eco_iterm [eco_inst_name $old_inst] $old_pin]
  set new [eco_iterm [eco_inst_name $new_inst] $new_pin]
  set net [$old getNet]
  if {$net eq "NULL" || [$new getNet] ne "NULL"} {
    error "eco: swap $old_inst/$old_pin to $new_inst/$new_pin does not match the database"
  }
  $old disconnect
  $new connect $net
  lappend touched [$net getName]
  puts "eco: net [$net getName] driven by $new_inst/$new_pin instead of $old_pin"
}

# moved loads
foreach entry $eco_moves {
  lassign $entry load_inst load_pin driver_inst driver_pin old_inst old_pin
  set load [eco_iterm [eco_inst_name $load_inst] $load_pin]
  set driver [eco_iterm [eco_inst_name $driver_inst] $driver_pin]
  set old [$load getNet]
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    $load disconnect
  }
  set net [eco_net $driver]
  $load connect $net
  lappend touched [$net getName]
  puts "eco: $load_inst/$load_pin moved to net [$net getName] of $driver_inst/$driver_pin"
}

# route the touched nets
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_metal_eco.rpt
set_thread_count $::env(ECO_ROUTE_THREADS)
detailed_route -output_drc $::env(REPORTS_DIR)/metal_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# A diode would be a new cell, so an antenna violation stops the stage instead of being repaired.
if {[check_antennas -report_file $::env(REPORTS_DIR)/metal_eco_antennas.log]} {
  error "eco: the rerouted nets break the antenna rules"
}

# figures against the start
set figures [dict create cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set final($name) 1
  if {![info exists start($name)]} {
    dict incr figures cells_added
    continue
  }
  lassign $start($name) master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    dict incr figures cells_resized
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    dict incr figures cells_moved
  }
}
foreach name [array names start] {
  if {![info exists final($name)]} {
    dict incr figures cells_removed
  }
}
dict set figures spares_used [llength $spares_used]
dict set figures nets_rerouted [llength $touched]

set file [open $::env(REPORTS_DIR)/metal_eco.txt w]
dict for {key value} $figures {
  puts $file "$key $value"
}
foreach name $spares_used {
  puts $file "spare $name"
}
foreach name $touched {
  puts $file "rerouted $name"
}
close $file
puts "eco: $figures"
foreach key {cells_added cells_removed cells_resized cells_moved} {
  if {[dict get $figures $key]} {
    error "eco: $key is [dict get $figures $key], where a metal-only change has none"
  }
}

write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
