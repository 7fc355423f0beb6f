source [file join [file dirname [info script]] flat_load.tcl]
puts "PARASITICS $parasitics_read"

# slack
foreach {check side} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
  set failing [sta::endpoint_violation_count $side]
  puts [format "SLACK %s %.3f %.3f %d" $check $worst $total $failing]
}

# worst paths
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
