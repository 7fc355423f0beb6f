foreach lib $::env(MUX_LIBS) {
  read_liberty $lib
}
read_verilog $::env(MUX_NETLIST)
link_design deskew_top

# parasitics
# The path divider stays at its default while the SPEF is read, so that sta maps the file's divider onto its own.
read_spef $::env(MUX_SPEF)

# nets of the cut without parasitics, by their drivers
if {$::env(MUX_INSTANCES) ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    puts "UNPARSED the annotation report has no count of unannotated drivers"
  }
  # The report escapes the divider inside a flat instance name (u_clock_mux\/u_merge), and get_full_name does not.
  set unannotated {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      dict set unannotated [string map {\\ ""} $name] 1
    }
  }
  set nets {}
  foreach name $::env(MUX_INSTANCES) {
    foreach pin [get_pins -of_objects [get_cells $name]] {
      set net [$pin net]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
  }
  foreach net [lsort -unique $nets] {
    # A net that drives nothing has no wire, so it has no parasitics to carry. A metal-only change leaves such
    # nets on the outputs of the cells that it no longer reads.
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {![llength $loads]} {
      puts "UNLOADED [get_full_name $net]"
      continue
    }
    foreach driver [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
      if {[dict exists $unannotated [get_full_name $driver]]} {
        puts "UNANNOTATED [get_full_name $net]"
      }
    }
  }
  puts "NETS [llength [lsort -unique $nets]]"
  exit
}

# constraints
set ::clock_tree_built 1
source $::env(MUX_SDC)
# The SDF carries no derates, so they are removed before the arrivals below, which the simulation must reproduce.
unset_timing_derate

# merge gate
# clk_trk must be generated at the merge gate's output, whose pin name differs between merge cells.
set merge [get_pins -of_objects [get_cells u_clock_mux/u_merge] -filter "direction == output"]
foreach pin $merge {
  puts "MERGE [get_full_name $pin]"
}
foreach pin [get_property [get_clocks clk_trk] sources] {
  puts "SOURCE [get_full_name $pin]"
}

# arrivals
# Each arrival is given from the clk_trk edge that launched it, which is the pad clock's edge of the same name.
set clock [sta::find_clock clk_trk]
set edge_time [dict create ^ [expr {[$clock time rise] * 1e9}] v [expr {[$clock time fall] * 1e9}]]
set reported {}
proc arrivals {pin} {
  global edge_time reported
  set name [get_full_name $pin]
  if {[dict exists $reported $name]} {
    return
  }
  dict set reported $name 1
  sta::redirect_string_begin
  report_arrival -digits 4 $pin
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\((\S+) ([\^v])\) r (\S+) f (\S+)$} $line -> clock edge rise fall]} {
      puts "UNPARSED $name $line"
      continue
    }
    foreach {transition times} [list rise $rise fall $fall] {
      if {$times eq "---:---"} {
        continue
      }
      if {![regexp {^(-?[0-9.]+):(-?[0-9.]+)$} $times -> early late]} {
        puts "UNPARSED $name $line"
      } elseif {$clock eq "clk_trk"} {
        set start [dict get $edge_time $edge]
        puts [format "ARRIVAL %s %s %s %.4f %.4f" $name $transition $edge [expr {$early - $start}] \
          [expr {$late - $start}]]
      }
    }
  }
}

foreach pin [concat $merge [get_pins u_scan_mux_trk/u_cell/X]] {
  arrivals $pin
}

# sinks
# Every register clock pin of clk_trk and the clock pin of each partition, each with the driver of its net, so
# that the last wire's delay can be told apart.
# A partition is a register of clk_trk too, so all its clock pins are listed with the registers' and those that
# clk_trk does not reach are dropped later.
set sinks {}
foreach pin [all_registers -clock clk_trk -clock_pins] {
  lappend sinks register $pin
}
foreach cell [get_cells -filter "ref_name == track_quad" *] {
  set pin [get_pins -quiet [get_full_name $cell]/clk_trk]
  if {$pin eq ""} {
    puts "NOPIN [get_full_name $cell]/clk_trk"
  } else {
    lappend sinks partition $pin
  }
}
foreach {kind pin} $sinks {
  set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  puts "SINK $kind [get_full_name $pin] [join [lmap driver $drivers {get_full_name $driver}] ,]"
  arrivals $pin
  foreach driver $drivers {
    arrivals $driver
  }
}

if {$::env(MUX_SDF) ne ""} {
  write_sdf -divider / -digits 4 -no_timestamp -no_version $::env(MUX_SDF)
  puts "SDF $::env(MUX_SDF)"
}
