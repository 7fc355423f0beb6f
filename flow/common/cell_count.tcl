set stage [expr {[info exists ::env(COUNT_STAGE)] ? $::env(COUNT_STAGE) : "1_synth"}]
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set counts [dict create all 0 logic 0 macros 0]
set areas [dict create all 0.0 logic 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set kinds {macros}
  } elseif {[regexp {^sg13g2_(buf_|dlygate|tiehi|tielo)} [$master getName]]} {
    set kinds {all}
  } else {
    set kinds {all logic}
  }
  foreach kind $kinds {
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
}

set report [open $::env(REPORTS_DIR)/cell_count_$stage.txt w]
foreach kind {logic all macros} {
  set line [format "%-7s %7d cells %12.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
  puts $line
  puts $report $line
}
close $report
