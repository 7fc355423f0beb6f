proc fail {message} {
  puts "Error: power_breakdown: $message"
  exit 1
}

proc plain {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc clock_names {pin} {
  return [join [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]] ,]
}

# inputs
foreach name {POWER_ODB POWER_SDC POWER_ACTIVITY POWER_LIBS POWER_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set spef [expr {[info exists ::env(POWER_SPEF)] ? [string trim $::env(POWER_SPEF)] : ""}]
foreach file [list $::env(POWER_ODB) $::env(POWER_SDC) $::env(POWER_ACTIVITY) {*}$::env(POWER_LIBS) {*}$spef] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
set out $::env(POWER_OUT)
file mkdir $out

# design
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_db $::env(POWER_ODB)

# constraints
# The native SDC is read as the flow's own timing scripts read it, and it sets the output loads that the switching
# power of the port nets includes. Clocks are propagated only once the tree is built (a stage from 4_cts on, or a
# final database), because the single clock net of a placed database gives every clock pin a slew far beyond the
# tree's and more than triples the register clock pins' internal power.
set ::clock_tree_built [expr {[string index [file tail $::env(POWER_ODB)] 0] >= 4}]
read_sdc $::env(POWER_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
write_sdc -no_timestamp -digits 4 $out/mode.sdc

# parasitics
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted $spef"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# activity
# The annotation keys each pin or port by its name with '/' written as '.', and applies its values itself.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
if {![array exists ::so::activity] || [array size ::so::activity] == 0} {
  fail "$::env(POWER_ACTIVITY) holds no activity"
}
set matched 0
foreach object [concat [get_pins -hierarchical *] [get_ports *]] {
  if {[info exists ::so::activity([string map {\\ {} / .} [get_full_name $object]])]} {
    incr matched
  }
}
if {$matched == 0} {
  fail "no name of $::env(POWER_ACTIVITY) matches a pin or port of the design"
}

# register and clock pins
foreach pin [all_registers -clock_pins] {
  set register_clock([plain $pin]) 1
}
foreach inst [all_registers -cells] {
  set register([plain $inst]) 1
}

# instances, their pins and power
# A cell is clock network when any output carries a clock, so clock gates and the clock muxes' gates are in it.
set scene [sta::cmd_scene]
set table [open $out/instances.tsv w]
set pins [open $out/pins.tsv w]
set left [open $out/unannotated.txt w]
puts $table [join {instance cell group domain unit internal switching leakage total} \t]
puts $pins [join {instance pin direction net clock} \t]
set signal_pins 0
set clock_pins 0
set unannotated 0
set macros {}
foreach inst [sta::network_leaf_instances] {
  set name [plain $inst]
  set cell [get_property $inst ref_name]
  set library_cell [$inst liberty_cell]
  set outputs 0
  set clock_out ""
  set clock_in ""
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    set net [$pin net]
    if {$net eq "NULL"} continue
    set pin_name [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    set clocks [clock_names $pin]
    set is_clock [info exists register_clock($name/$pin_name)]
    puts $pins [join [list $name $pin_name $direction [plain $net] [expr {$is_clock ? "clock" : "-"}]] \t]
    if {$direction eq "output"} {
      incr outputs
      if {$clocks ne ""} {
        set clock_out $clocks
      }
    } elseif {$clocks ne ""} {
      set clock_in $clocks
    }
    if {$library_cell ne "NULL"} {
      incr signal_pins
      set origin [lindex [get_property $pin activity] 2]
      if {$origin eq "clock"} {
        incr clock_pins
      } elseif {$origin ne "user"} {
        incr unannotated
        puts $left "[plain $pin]\t$origin"
      }
    }
  }

  set master [[sta::sta_to_db_inst $inst] getMaster]
  set domain -
  if {[$master isBlock]} {
    set group [expr {[string match RM_IHPSG13* $cell] ? "sram" : "partition"}]
    lappend macros $inst
  } elseif {$clock_out ne ""} {
    set group clock
    set domain $clock_out
  } elseif {$outputs == 0 && $clock_in ne ""} {
    # tree load cells, with no output net
    set group clock
    set domain $clock_in
  } elseif {$outputs == 0} {
    set group physical
  } elseif {[info exists register($name)]} {
    set group register
  } elseif {$library_cell ne "NULL" && [get_property $library_cell is_buffer]} {
    set group buffer
  } else {
    set group logic
  }
  if {$group in {register sram partition}} {
    set clocks {}
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[get_property $pin direction] eq "input"} {
        lappend clocks {*}[split [clock_names $pin] ,]
      }
    }
    set domain [expr {[llength $clocks] ? [join [lsort -unique $clocks] ,] : "none"}]
  }
  set unit [file dirname $name]
  if {$unit eq "."} {
    set unit -
  }

  if {$library_cell eq "NULL"} {
    set power {0 0 0 0}
  } else {
    set power [sta::instance_power $inst $scene]
  }
  puts $table [join [list $name $cell $group $domain $unit {*}[lmap value $power {format %.6e $value}]] \t]
}
close $table
close $pins
close $left

# macro outputs by launching clock
set arcs [open $out/macro_outputs.tsv w]
puts $arcs [join {instance pin clock} \t]
foreach inst $macros {
  foreach pin [get_pins -quiet -of_objects $inst] {
    set clocks [clock_names $pin]
    if {$clocks eq "" || [get_property $pin direction] ne "input"} continue
    foreach edge [get_timing_edges -from $pin] {
      set target [$edge to_pin]
      if {[get_property $target direction] eq "output"} {
        puts $arcs [join [list [plain $inst] [get_property $target lib_pin_name] $clocks] \t]
      }
    }
  }
}
close $arcs

# ports
set ports [open $out/ports.tsv w]
puts $ports [join {port direction net} \t]
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output inout}} continue
  set net [[sta::sta_to_db_port $port] getNet]
  set net [expr {$net eq "NULL" ? "-" : [$net getName]}]
  puts $ports [join [list [plain $port] $direction $net] \t]
}
close $ports

# registers with only the clock pin toggling
# Every other pin keeps its duty at density 0, so the difference to the full figure is the data side's power.
# The duties are all read before the first change, because each change makes the next read propagate again.
set registers {}
set quiet {}
foreach inst [all_registers -cells] {
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
  lappend registers $inst
  set name [plain $inst]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[info exists register_clock($name/[get_property $pin lib_pin_name])]} continue
    lappend quiet $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $quiet {
  sta::set_power_pin_activity $pin 0 $duty
}
set clock_only [open $out/register_clock.tsv w]
puts $clock_only [join {instance internal switching leakage total} \t]
foreach inst $registers {
  set power [sta::instance_power $inst $scene]
  puts $clock_only [join [list [plain $inst] {*}[lmap value $power {format %.6e $value}]] \t]
}
close $clock_only

# inputs as read
set summary [open $out/summary.tsv w]
puts $summary "database\t$::env(POWER_ODB)"
puts $summary "constraints\t$::env(POWER_SDC)"
puts $summary "parasitics\t$parasitics"
puts $summary "clocks\t[expr {$::clock_tree_built ? "propagated" : "ideal"}]"
puts $summary "activity\t$::env(POWER_ACTIVITY)"
puts $summary "libraries\t$::env(POWER_LIBS)"
puts $summary "activity_names\t[array size ::so::activity]"
puts $summary "matched_names\t$matched"
puts $summary "signal_pins\t$signal_pins"
puts $summary "clock_pins\t$clock_pins"
puts $summary "unannotated_pins\t$unannotated"
close $summary
puts "power_breakdown: $matched of [array size ::so::activity] activity names matched,\
  $clock_pins of $signal_pins pins at their clock's activity, $unannotated without annotation,\
  parasitics $parasitics"
