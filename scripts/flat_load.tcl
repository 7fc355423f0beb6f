# deskew_top with every track_quad copy linked in from its own netlist, in one sta session and one corner, or
# the level that FLAT_DESIGN names
# With FLAT_LIBS_MAX and FLAT_LIBS_MIN the late and early analyses read libraries of their own, and with
# FLAT_SPEF_MAX and FLAT_SPEF_MIN parasitics of their own, in one scene named ocv.
set sides [info exists ::env(FLAT_LIBS_MAX)]
if {$sides} {
  set libraries [lsort -unique [concat $::env(FLAT_LIBS_MAX) $::env(FLAT_LIBS_MIN)]]
} else {
  set libraries $::env(FLAT_LIBS)
}
foreach lib $libraries {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
set flat_design [expr {[info exists ::env(FLAT_DESIGN)] ? $::env(FLAT_DESIGN) : "deskew_top"}]
link_design $flat_design

# parasitics
# Each entry is an instance path, empty for the top, and a SPEF file. sta maps the file's divider onto its own and
# escapes the slashes of the flat names, so the path divider must stay at its default while the files are read.
set parasitics_read 0
if {$sides} {
  foreach side {max min} {
    foreach {path spef} $::env(FLAT_SPEF_[string toupper $side]) {
      if {$path eq ""} {
        read_spef -name $side $spef
      } else {
        read_spef -name $side -path $path $spef
      }
      incr parasitics_read
    }
  }
  define_scene ocv -mode default -liberty_min $::env(FLAT_LIBS_MIN) -liberty_max $::env(FLAT_LIBS_MAX) \
    -spef_min min -spef_max max
} else {
  foreach {path spef} $::env(FLAT_SPEF) {
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
    incr parasitics_read
  }
}

# nets without parasitics, by level
# A driver with no load (a clock tree's dummy loads, unused outputs) needs no parasitics and is not counted.
proc has_load {driver} {
  set found 0
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {$pin ne $driver && [$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing [dict create $flat_design {}]
foreach {path spef} $::env([expr {$sides ? "FLAT_SPEF_MAX" : "FLAT_SPEF"}]) {
  if {$path ne ""} {
    dict set missing $path {}
  }
}
set kind bare
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ partially} $line]} {
    set kind partial
  } elseif {[regexp {^Found \d+ unannotated} $line]} {
    set kind bare
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set driver [sta::find_pin $name]
    if {$driver ne "NULL" && ![has_load $driver]} {
      continue
    }
    set level $flat_design
    foreach path [dict keys $missing] {
      if {[string match $path/* $name]} {
        set level $path
      }
    }
    dict lappend missing $level [list $kind $name]
  }
}
dict for {level drivers} $missing {
  set bare [llength [lsearch -all -index 0 $drivers bare]]
  set partial [llength [lsearch -all -index 0 $drivers partial]]
  set example [expr {[llength $drivers] ? [lindex $drivers 0 1] : "-"}]
  puts "UNANNOTATED $level $bare $partial $example"
}

# constraints
# The clock tree is built, so the SDC propagates the clocks and times ports from the registers' mean arrival.
set ::clock_tree_built 1
source $::env(FLAT_SDC)
