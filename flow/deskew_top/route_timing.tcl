# slack by corner
# The flow's own reports give one figure over both corners, so each corner is written apart. Paths from
# scan_en are counted apart too, because the flow leaves scan_en free and the native mode holds it at 0.
set stage global_route
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set stage detail_route
    break
  }
}
set report [open $::env(REPORTS_DIR)/timing_$stage.txt w]
foreach scene {slow fast} {
  foreach side {max min} {
    set violating [find_timing_paths -scenes $scene -path_delay $side -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    set scan_enable 0
    foreach path $violating {
      set total [expr {$total + [get_property $path slack]}]
      if {[get_full_name [get_property $path startpoint]] eq "scan_en"} {
        incr scan_enable
      }
    }
    set worst [lindex [find_timing_paths -scenes $scene -path_delay $side -sort_by_slack] 0]
    set line [format "%-4s %-3s worst %7.3f tns %9.3f violating %4d from scan_en %4d" $scene $side \
      [get_property $worst slack] $total [llength $violating] $scan_enable]
    foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 2000 -endpoint_path_count 5 \
        -sort_by_slack] {
      if {[get_full_name [get_property $path startpoint]] ne "scan_en"} {
        append line [format " | other %7.3f from %s to %s" [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        break
      }
    }
    puts $line
    puts $report $line
  }
}
close $report
