# functional ECO on the routed database
# The cells of one unit of the new synthesis (ECO_UNIT_TCL, written by eco_unit.py) are copied into the routed
# start database under their synthesized names. Each net at the unit's boundary is found in the database by
# an instance that both netlists share, or by an anchor that the ECO's own script (ECO_MAP) names, and the
# pins that the new synthesis moves onto the unit's outputs are moved. Cells left driving nothing are removed.
# Only the new cells are legalized, beside ECO_PLACE_NEAR, and only the nets whose pins changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 1_synth.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_UNIT_TCL)
source $::env(ECO_MAP)

set changed_nets {}
set added {}
set removed {}

# every start cell with its master and place, for the figures at the end
foreach inst [$block getInsts] {
  set start([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc register_base {name} {
  regsub {\$_[A-Z0-9_]+_$} $name {} base
  return $base
}

# instances of the start database by name, and registers by their name without the mapped cell's suffix
foreach inst [$block getInsts] {
  set base [register_base [$inst getName]]
  if {$base ne [$inst getName]} {
    set registers($base) $inst
  }
}

proc find_start_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" && [info exists ::registers([register_base $name])]} {
    set inst $::registers([register_base $name])
  }
  return $inst
}

proc split_pin {pin} {
  set slash [string last / $pin]
  return [list [string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end]]
}

proc start_iterm {pin} {
  lassign [split_pin $pin] inst_name pin_name
  set inst [find_start_inst $inst_name]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm $pin_name]
}

# placement target
set near [find_start_inst $eco_place_near]
if {$near eq "NULL"} {
  error "eco: no instance $eco_place_near to place the unit beside"
}
lassign [$near getLocation] near_x near_y

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# new cells
foreach entry $eco_unit_cells {
  lassign $entry name master_name
  if {[$block findInst $name] ne "NULL"} {
    error "eco: the start database already has an instance $name"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $near_x $near_y
  $inst setPlacementStatus PLACED
  lappend added $name
}

# internal nets
foreach name $eco_unit_internal {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "eco: the start database already has a net $name"
  }
  set nets($name) $net
  lappend changed_nets $name
}

# boundary nets
# An input's net is the one on the first shared pin that the start database has: the unit's driver, else a
# load, nearest first. An output gets a net of its own, and the shared loads move onto it.
set old_nets {}
set clock_nets {}
foreach entry $eco_unit_boundary {
  lassign $entry name direction outside
  if {[info exists eco_clock($name)]} {
    lappend clock_nets $name
    continue
  }
  if {$direction eq "in"} {
    set net NULL
    if {[info exists eco_anchor($name)]} {
      lassign $eco_anchor($name) inst_name pin_name
      set inst [find_start_inst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        error "eco: anchor $inst_name/$pin_name of $name is missing"
      }
      set net [[$inst findITerm $pin_name] getNet]
      set how "anchor $inst_name/$pin_name"
    } else {
      set best ""
      foreach pin $outside {
        if {[string match port:* $pin]} {
          continue
        }
        set iterm [start_iterm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $near_x) + abs($y - $near_y)}]
        if {[$iterm isOutputSignal]} {
          set distance -1
        }
        if {$best eq "" || $distance < $best_distance} {
          set best $iterm
          set best_distance $distance
          set how "shared pin $pin"
        }
      }
      if {$best eq ""} {
        error "eco: no pin of the start database carries $name"
      }
      set net [$best getNet]
    }
    set nets($name) $net
    lappend changed_nets [$net getName]
    puts "eco: input $name is [$net getName], by $how"
  } else {
    set net_name $name
    if {[$block findNet $net_name] ne "NULL"} {
      set net_name "${name}_eco"
    }
    set net [odb::dbNet_create $block $net_name]
    set nets($name) $net
    lappend changed_nets $net_name
    foreach pin $outside {
      set iterm [start_iterm $pin]
      if {$iterm eq "NULL"} {
        error "eco: load $pin of $name is missing"
      }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        lappend old_nets [$old getName]
        $iterm disconnect
      }
      $iterm connect $net
      puts "eco: $pin moves from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
    }
  }
}

# unit pins
set clock_pins {}
foreach entry $eco_unit_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  if {[lsearch -exact $clock_nets $net_name] >= 0} {
    lappend clock_pins $iterm
    continue
  }
  $iterm connect $nets($net_name)
}

# cells left driving nothing
# A buffer or gate whose output lost its last load goes, and so may the one before it.
set dead_check [lsort -unique $old_nets]
while {[llength $dead_check] > 0} {
  set next_check {}
  foreach name $dead_check {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    if {$driver ne ""} {
      set inst [$driver getInst]
      set outputs 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          incr outputs
        }
      }
      if {[$inst isBlock] || [[$inst getMaster] isSequential] || $outputs > 0} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] eq "SIGNAL"} {
          lappend next_check [$input getName]
          lappend changed_nets [$input getName]
        }
      }
      lappend removed [$inst getName]
      puts "eco: [$inst getName] ([[$inst getMaster] getName]) drives nothing and is removed"
      odb::dbInst_destroy $inst
    }
    set changed_nets [lsearch -all -inline -not -exact $changed_nets $name]
    odb::dbNet_destroy $net
  }
  set dead_check [lsort -unique $next_check]
}

# legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# clock pins join the nearest leaves of their tree that have room
# The tree is walked from its root through clock buffers; a leaf is a net that reaches a register's clock pin.
foreach name $clock_nets {
  lassign $eco_clock($name) root_inst root_pin
  set root [[find_start_inst $root_inst] findITerm $root_pin]
  set frontier [list [$root getNet]]
  set leaves {}
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$inst isBlock]} {
        incr sinks
      } elseif {[string match clk* [$inst getName]] || [string match clkbuf_* [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  if {[llength $leaves] == 0} {
    error "eco: no leaf found below $root_inst/$root_pin"
  }
  foreach iterm $clock_pins {
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
      set loads 0
      set driver ""
      foreach other [$leaf getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        } else {
          incr loads
        }
      }
      if {$driver eq "" || $loads >= $eco_clock_fanout} {
        continue
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "eco: no leaf of $name has room for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    lappend changed_nets [$best getName]
    puts [format "eco: %s/%s joins %s, %.0f um from its driver" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
  }
}
global_connect

# long branches
# A boundary net whose new branch runs far from its driver gets a buffer beside the driver for that branch.
set buffer_master [$db findMaster $::env(ECO_LOAD_BUFFER)]
set buffered 0
foreach entry $eco_unit_boundary {
  lassign $entry name direction outside
  if {[lsearch -exact $clock_nets $name] >= 0} {
    continue
  }
  set net $nets($name)
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set new [expr {[lsearch -exact $added [[$iterm getInst] getName]] >= 0}]
    if {$direction eq "out"} {
      set new [expr {!$new}]
    }
    lassign [$iterm getAvgXY] found x y
    if {$new && abs($x - $driver_x) + abs($y - $driver_y) > $eco_branch_reach * $dbu} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  incr buffered
  set buffer_name "${eco_unit}/branch_buffer_$buffered"
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  set branch [odb::dbNet_create $block "${eco_unit}/branch_$buffered"]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $buffer setLocation $driver_x $driver_y
  $buffer setPlacementStatus PLACED
  lappend added $buffer_name
  lappend changed_nets [$branch getName]
  puts "eco: the far loads of [$net getName] hang on $buffer_name beside [[$driver getInst] getName]"
}
global_connect
if {$buffered > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# route the changed nets
set changed_nets [lsort -unique $changed_nets]
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name is missing"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_functional_eco.rpt
set_thread_count $::env(ECO_ROUTE_THREADS)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_functional_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_functional_eco_drc.rpt -verbose 1
  incr rounds
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/functional_eco_antennas.log]} {
  error "eco: antenna violations remain after $rounds rounds of repair"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The mode's constraints are read again on the changed tree, as after the tree step, and written for the ECO
# stage that follows.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb

# figures against the start: fillers apart, since the fill is placed again around the new cells
set figures {cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0 fillers_added 0 fillers_removed 0}
set lines {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set filler [expr {[$inst getMaster] ne "NULL" && [[$inst getMaster] isFiller]}]
  set final($name) 1
  if {![info exists start($name)]} {
    dict incr figures [expr {$filler ? "fillers_added" : "cells_added"}]
    lappend lines "added $name [[$inst getMaster] getName]"
    continue
  }
  lassign $start($name) master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    dict incr figures [expr {$filler ? "fillers_added" : "cells_resized"}]
    lappend lines "resized $name $master [[$inst getMaster] getName]"
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    dict incr figures cells_moved
    lappend lines "moved $name"
  }
}
foreach name [array names start] {
  if {![info exists final($name)]} {
    dict incr figures [expr {[string match FILLER_* $name] ? "fillers_removed" : "cells_removed"}]
    lappend lines "removed $name [lindex $start($name) 0]"
  }
}
dict set figures nets_rerouted [llength $changed_nets]

set file [open $::env(RESULTS_DIR)/functional_eco.txt w]
dict for {key value} $figures {
  puts $file "$key $value"
}
foreach line [lsort $lines] {
  puts $file $line
}
foreach name $changed_nets {
  puts $file "rerouted $name"
}
close $file
puts "eco: $figures"
