set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(TIMING_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built [expr {[string index [file tail $::env(TIMING_ODB)] 0] >= 4}]
read_sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)/$mode.sdc
estimate_parasitics -placement

# slack by clock
set report [open $::env(REPORTS_DIR)/timing_${mode}_$corner.txt w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -to [get_clocks $clock]]
    set worst 1e9
    set total 0.0
    foreach path $paths {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    set line [format "%-6s %-9s %-4s wns %8.3f tns %10.3f endpoints %d" $mode $clock $side \
      [expr {[llength $paths] ? $worst : 0.0}] $total [llength $paths]]
    puts $line
    puts $report $line
  }
}

# worst paths with their depth, from any start and between registers
# Each search is printed before the next, because a new search frees the paths of the last.
proc print_paths {paths report} {
  foreach path $paths {
    set depth 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        incr depth
      }
    }
    set line [format "path slack %7.3f depth %3d from %s to %s" [get_property $path slack] $depth \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $line
    puts $report $line
  }
}
print_paths [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] $report
print_paths [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -from [all_registers -edge_triggered] -to [all_registers -edge_triggered]] $report
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 3 >> $::env(REPORTS_DIR)/timing_${mode}_$corner.txt
close $report
