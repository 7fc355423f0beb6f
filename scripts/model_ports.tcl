sta::worst_slack_cmd max

# An input is judged by its slack, which counts the driving cell's delay into the port's load as the chip will
# time it: into the model's pin capacitance, or into the flat block's wire.
proc bound {pin kind side} {
  set found {}
  foreach edge {rise fall} {
    set slack [get_property $pin slack_${side}_$edge]
    set arrival [get_property $pin arrival_${side}_$edge]
    if {$slack eq "INF" || $arrival eq "INF" || $arrival eq "-INF" || $slack eq "-INF"} {
      continue
    }
    lappend found [expr {$kind eq "slack" ? $slack : $arrival}]
  }
  if {![llength $found]} {
    return none
  }
  set worst [expr {$kind eq "slack" || $side eq "min" ? "min" : "max"}]
  return [format %.4f [tcl::mathfunc::$worst {*}$found]]
}

# every signal port
foreach port [get_ports *] {
  set name [get_full_name $port]
  set pin [sta::find_pin $name]
  if {[sta::is_clock_src $pin]} {
    continue
  }
  switch [get_property $port direction] {
    input {
      puts "INPUT $name [bound $pin slack max] [bound $pin slack min]"
    }
    output {
      puts "OUTPUT $name [bound $pin arrival max] [bound $pin arrival min]"
    }
  }
}

# clock latency
# A timing model's clock tree is not a register, so the cell session gives the arrival at the model's clock pins
# and the comparison adds the model's own clock tree paths.
if {[info exists ::env(MODEL_CELL)]} {
  foreach clock [sta::all_clocks] {
    set name [get_property $clock name]
    foreach source [get_property $clock sources] {
      set pin [sta::find_pin $::env(MODEL_CELL)/[get_full_name $source]]
      set times {}
      foreach edge {rise fall} {
        foreach side {min max} {
          set edge_time [sta::time_sta_ui [$clock time $edge]]
          lappend times [format %.4f [expr {[get_property $pin arrival_${side}_$edge] - $edge_time}]]
        }
      }
      puts "CLOCK_PIN $name [get_full_name $source] [join $times]"
    }
  }
} else {
  sta::redirect_string_begin
  report_clock_latency -digits 4
  set report [sta::redirect_string_end]
  set clock ""
  set edges ""
  foreach line [split $report "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      set edges ""
    } elseif {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
      set edges [expr {$from eq $to ? $from : ""}]
    } elseif {$edges ne "" && [regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> early late]} {
      puts "LATENCY $clock $edges $early $late"
    }
  }
}
