source [file join [file dirname [info script]] flat_load.tcl]
puts "PARASITICS $parasitics_read"
set ::clock_tree_built 1
source $::env(FLAT_SDC)
sta::worst_slack_cmd max

# latest rising arrival at a pin, by clock, in ns from the clock's edge
proc rise_arrivals {pin side} {
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} {
        continue
      }
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
      if {![dict exists $found $clock] || ($side eq "max" && $time > [dict get $found $clock]) ||
          ($side eq "min" && $time < [dict get $found $clock])} {
        dict set found $clock $time
      }
    }
    $paths finish
  }
  return $found
}

proc level_of {name} {
  if {[regexp {^(u_quad\d+)/} $name -> quad]} {
    return $quad
  }
  return top
}

# register arrivals by clock and level, late and early, and their midpoint as the port budgets count it
set registers {}
foreach pin [all_registers -clock_pins] {
  set late [rise_arrivals $pin max]
  set early [rise_arrivals $pin min]
  dict for {clock time} $late {
    if {[dict exists $early $clock]} {
      dict lappend registers $clock [list [level_of [get_full_name $pin]] $time [dict get $early $clock]]
    }
  }
}
foreach clock [lsort [dict keys $registers]] {
  set entries [dict get $registers $clock]
  foreach level [concat [lsort -unique [lmap entry $entries {lindex $entry 0}]] all] {
    set mine [expr {$level eq "all" ? $entries : [lsearch -all -inline -index 0 $entries $level]}]
    set late [lmap entry $mine {lindex $entry 1}]
    set early [lmap entry $mine {lindex $entry 2}]
    set middle [lmap entry $mine {expr {([lindex $entry 1] + [lindex $entry 2]) / 2}}]
    puts [format "REGISTERS %s %s count %d late mean %.3f min %.3f max %.3f early mean %.3f midpoint mean %.3f" \
      $clock $level [llength $mine] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
      [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] \
      [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]]
  }
}

# each partition clock pin: the top's driver and the partition's first loads, late arrival and slew
foreach quad {u_quad0 u_quad1 u_quad2 u_quad3} {
  foreach pin_name {clk_trk clk_fmt} {
    set pins [[get_pins $quad/$pin_name] connected_pin_iterator]
    set leaves {}
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_leaf]} {
        lappend leaves $pin
      }
    }
    $pins finish
    foreach pin $leaves {
      set name [get_full_name $pin]
      set arrivals [rise_arrivals $pin max]
      set slew [expr {[get_property $pin slew_max] * 1}]
      dict for {clock time} $arrivals {
        puts [format "PIN %s/%s %s %s %s arrival %.3f slew %.3f" $quad $pin_name $clock \
          [expr {[string match $quad/* $name] ? "load" : "driver"}] $name $time $slew]
      }
    }
  }
}

# port references as read
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set pin $::clock_arrival::chosen($key)
  set late [rise_arrivals $pin max]
  set early [rise_arrivals $pin min]
  set clock [lindex [split $key ,] 0]
  puts [format "REFERENCE %s %s late %.3f early %.3f" $clock [get_full_name $pin] [dict get $late $clock] \
    [dict get $early $clock]]
}

# port flops of each port group: the registers that the inputs reach and that drive the outputs
proc port_flops {ports direction} {
  sta::redirect_string_begin
  if {$direction eq "in"} {
    report_checks -path_delay max -from $ports -group_path_count 100000 -endpoint_path_count 1 -format summary
  } else {
    report_checks -path_delay max -to $ports -group_path_count 100000 -endpoint_path_count 1 -format summary
  }
  set text [sta::redirect_string_end]
  set clocks {}
  set seen {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)(?:\s+\(\S+\))?\s+(\S+)(?:\s+\(\S+\))?\s+-?[0-9.]+$} $line -> start end]} {
      continue
    }
    set name [expr {$direction eq "in" ? $end : $start}]
    set cell [file dirname $name]
    if {$cell eq "." || [dict exists $seen $cell]} {
      continue
    }
    dict set seen $cell 1
    foreach pin [get_pins -quiet $cell/CLK] {
      dict for {clock time} [rise_arrivals $pin max] {
        dict lappend clocks $clock $time
      }
    }
  }
  return $clocks
}
foreach {group direction patterns} {
  detector in {det_bits[*] det_count[*] det_error[*] det_dropout[*]}
  detector out {det_phase[*] det_locked[*]}
  formatter in {fmt_ready}
  formatter out {fmt_data[*] fmt_erasure[*] fmt_column[*] fmt_valid}
  ring in {ring_in_data[*] ring_in_valid}
  ring out {ring_out_data[*] ring_out_valid}
  scan in {scan_in[*]}
  scan out {scan_out[*]}
} {
  dict for {clock times} [port_flops [get_ports $patterns] $direction] {
    puts [format "PORTFLOPS %s %s %s count %d late mean %.3f min %.3f max %.3f" $group $direction $clock [llength $times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}

# port paths with little hold slack
puts "THIN inputs"
report_checks -path_delay min -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.05 \
  -format end -digits 3
puts "THIN outputs"
report_checks -path_delay min -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.05 \
  -format end -digits 3
if {[info exists ::env(FLAT_PATH_FROM)]} {
  report_checks -path_delay min -from [get_ports $::env(FLAT_PATH_FROM)] -format full_clock_expanded -digits 3
}
