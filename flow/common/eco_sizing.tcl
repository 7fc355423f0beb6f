# drivers to size up, found on extracted wires
# The native mode is read at the slow corner as sign-off reads it, with scan_en held by case analysis, and the
# routed wires are extracted with their capacitance raised by ECO_CAP_MARGIN percent. A driver whose load lies
# above load_fraction of its limit, or within load_headroom of it, gets the next size of its function. So does
# a cell on the worst path to an endpoint under setup_margin ns that drives more than load_per_drive fF for
# each unit of its drive. Those sizes are tried here in rounds and kept only while the worst of the endpoints
# gains.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)/native.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
set factor [expr {1.0 + $::env(ECO_CAP_MARGIN) / 100.0}]
adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
write_spef $::env(RESULTS_DIR)/5_4_eco_sizing.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_sizing.spef

set setup_margin 0.3
set load_per_drive 40e-15
set load_fraction 0.75

# The ECO's own hold cells and reroutes come after this reading, and their routes added up to 88 fF of coupling
# to a long port wire beside them.
set load_headroom 0.1
set dont_use [lmap pattern $::env(DONT_USE_CELLS) { string map {* .*} $pattern }]

# the next size of a cell's function, or none
proc next_size {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> function drive]} {
    return ""
  }
  foreach size {2 4 8} {
    if {$size <= $drive} {
      continue
    }
    set candidate ${function}_$size
    if {[get_lib_cells -quiet */$candidate] eq ""} {
      continue
    }
    foreach pattern $::dont_use {
      if {[regexp "^$pattern\$" $candidate]} {
        set candidate ""
        break
      }
    }
    if {$candidate ne ""} {
      return $candidate
    }
  }
  return ""
}

proc drive_of {master} {
  regexp {_([0-9]+)$} $master -> drive
  return $drive
}

proc output_load {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  return [$net capacitance [sta::cmd_scene] max]
}

proc master_of {inst} {
  return [get_property [get_property $inst liberty_cell] name]
}

proc worst_endpoints {} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $::setup_margin] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $ends
}

set sized {}

# loads near their limit
# A driver on a clock net is left to the tree.
report_check_types -max_capacitance -max_count 100000 -digits 4 -no_line_splits \
  > $::env(REPORTS_DIR)/5_4_eco_sizing_loads.rpt
set file [open $::env(REPORTS_DIR)/5_4_eco_sizing_loads.rpt]
set lines [split [read $file] "\n"]
close $file
set checked 0
foreach line $lines {
  if {![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+[-0-9.e]+\s+\((VIOLATED|MET)\)} $line -> name limit load]} {
    continue
  }
  incr checked
  if {$load <= $load_fraction * $limit && $load <= $limit - $load_headroom} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [sta::is_clock $pin]} {
    continue
  }
  set inst [get_cells -of_objects $pin]
  set master [master_of $inst]
  set bigger [next_size $master]
  if {$bigger eq ""} {
    puts "eco: $name ($master) has no larger size"
    continue
  }
  dict set sized [get_full_name $inst] $bigger
  replace_cell $inst $bigger
  puts "eco: $name $master to $bigger, $load pF of $limit"
}
if {$checked == 0} {
  error "eco: no load check was read from 5_4_eco_sizing_loads.rpt"
}

# setup
set ends [worst_endpoints]
puts "eco: [llength $ends] endpoints under $setup_margin ns of setup slack"
foreach end $ends {
  puts "eco:   [lindex $end 0] [format %.3f [lindex $end 1]]"
}
set targets [lmap end $ends { lindex $end 0 }]
set worst [tcl::mathfunc::min $setup_margin {*}[lmap end $ends { lindex $end 1 }]]

# weak gates on those paths
# A gate that has no larger size and drives more than load_per_drive fF for each unit of its drive gets a
# buffer beside it that takes all its loads, inserted by eco.tcl. Its sizes here are tried without it.
set weak {}
foreach target $targets {
  set path [lindex [find_timing_paths -path_delay max -to [get_pins $target]] 0]
  if {$path eq ""} {
    continue
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set master [master_of $inst]
    if {![regexp {^sg13g2_(and|or|nand|nor|a2|o2|xor|xnor|mux)} $master] || [next_size $master] ne ""} {
      continue
    }
    set load [output_load $pin]
    if {$load > $load_per_drive * [drive_of $master] && ![dict exists $weak [get_full_name $pin]]} {
      dict set weak [get_full_name $pin] [list [get_full_name $inst] [get_property $pin lib_pin_name]]
      puts [format "eco: %s (%s) drives %.0f fF and gets a buffer" [get_full_name $pin] $master [expr {$load * 1e15}]]
    }
  }
}
set file [open $::env(RESULTS_DIR)/5_4_eco_sizing_buffers.txt w]
dict for {pin driver} $weak {
  lassign $driver inst_name pin_name
  puts $file "[string map {[ \\[ ] \\]} $inst_name] $pin_name"
}
close $file
for {set round 1} {$round <= 4 && [llength $targets] > 0} {incr round} {
  set changes {}
  foreach target $targets {
    set path [lindex [find_timing_paths -path_delay max -to [get_pins $target]] 0]
    if {$path eq ""} {
      continue
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      set master [master_of $inst]
      if {[dict exists $changes $name] || ![regexp {^sg13g2_(buf|inv|and|or|nand|nor|a2|o2|xor|xnor|mux)} $master]} {
        continue
      }
      set load [output_load $pin]
      if {$load <= $load_per_drive * [drive_of $master]} {
        continue
      }
      set bigger [next_size $master]
      if {$bigger ne ""} {
        dict set changes $name [list $master $bigger $load]
      }
    }
  }
  if {[dict size $changes] == 0} {
    break
  }
  dict for {name change} $changes {
    replace_cell [get_cells $name] [lindex $change 1]
  }
  set after [tcl::mathfunc::min {*}[lmap target $targets { get_property [get_pins $target] slack_max }]]
  if {$after <= $worst} {
    dict for {name change} $changes {
      replace_cell [get_cells $name] [lindex $change 0]
    }
    puts "eco: setup round $round gains nothing ([format %.3f $after] ns), its sizes are dropped"
    break
  }
  dict for {name change} $changes {
    lassign $change from to load
    dict set sized $name $to
    puts [format "eco: %s %s to %s, %.0f fF" $name $from $to [expr {$load * 1e15}]]
  }
  puts [format "eco: setup round %d, worst of the endpoints %.3f to %.3f ns" $round $worst $after]
  set worst $after
}

set file [open $::env(RESULTS_DIR)/5_4_eco_sizing.txt w]
dict for {name master} $sized {
  puts $file "[string map {[ \\[ ] \\]} $name] $master"
}
close $file
puts "eco: [dict size $sized] cells to size up"
