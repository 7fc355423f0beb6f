source [file join [file dirname [info script]] flat_load.tcl]

# clock arrival at each register that the hand-off constraints name as a port delay's reference
sta::worst_slack_cmd max
foreach name $::env(MODEL_REFERENCES) {
  set pin [get_pins $name]
  puts "REFERENCE $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
}
