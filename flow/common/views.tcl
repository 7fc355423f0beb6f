set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_SOURCE)
set views $::env(VIEWS_DIR)
file mkdir $views

define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The view is timed from the flow's SDC without driving cells, since write_timing_model would count the
# driver into every arc. scan_en is left free there, so the view keeps the scan arcs for the top's shift mode.
set ::timing_view 1
set ::flow_scan 1
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc $::env(FLOW_SDC)
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

# write_timing_model counts source latency into the model, and the top's tree supplies its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}

# TopMetal1 holds only the supply straps, which are pins. Its blanket obstruction is dropped, so the top's own
# straps can land on the pins and its signals can pass between them.
if {$corner eq "slow"} {
  set channel [open $views/$::env(DESIGN_NAME).lef]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set in_obstruction 0
  set dropping 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set dropping [expr {$layer eq "TopMetal1"}]
    }
    if {!($in_obstruction && $dropping)} {
      lappend kept $line
    }
  }
  set channel [open $views/$::env(DESIGN_NAME).lef w]
  puts -nonewline $channel [join $kept \n]
  close $channel
}
