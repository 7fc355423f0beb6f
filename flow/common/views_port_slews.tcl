# input slews under the hand-off driving cells, as set_input_transition commands for the model sessions
source [file join [file dirname [info script]] .. .. scripts flat_load.tcl]

sta::worst_slack_cmd max
set channel [open $::env(VIEW_SLEWS) w]
set count 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  set pin [sta::find_pin $name]
  foreach edge {rise fall} {
    foreach side {min max} {
      set slew [get_property $pin slew_${side}_$edge]
      if {![string is double -strict $slew] || $slew <= 0} {
        error "views: no slew at input $name ($edge, $side): $slew"
      }
      puts $channel [format "set_input_transition -%s -%s %.5f \[get_ports {%s}\]" $edge $side $slew $name]
    }
  }
  incr count
}
close $channel
puts "views: slews of $count inputs under their driving cells"
