# shift-mode hold on extracted wires
# The flow's reading of shift mode leaves the ports to the native mode, because their budgets take a reference
# pin that a session of two corners places wrongly. This session reads shift mode alone at the fast corner, as
# sign-off does, and adds every endpoint within ECO_HOLD_MARGIN ns of a hold miss to the ECO's list.
# A second round after the ECO's edits reads the edited database and writes lists of its own.
set database [expr {[info exists ::env(ECO_FIND_DATABASE)] ? $::env(ECO_FIND_DATABASE) : "5_3_fillcell.odb"}]
set stem [expr {[info exists ::env(ECO_FIND_STEM)] ? $::env(ECO_FIND_STEM) : "5_4_eco"}]
foreach library $::env(FAST_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$database
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)/shift.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(RESULTS_DIR)/${stem}_shift.spef
read_spef $::env(RESULTS_DIR)/${stem}_shift.spef

report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN) \
  -format end > $::env(REPORTS_DIR)/${stem}_hold_shift.rpt
set file [open $::env(REPORTS_DIR)/${stem}_hold_shift.rpt]
set lines [split [read $file] "\n"]
close $file
set endpoints {}
foreach line $lines {
  puts $line
  if {[regexp {^(\S+)/(\S+)\s+(?:\(\S+\)\s+)?[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> inst pin slack]} {
    lappend endpoints "[string map {[ \\[ ] \\]} $inst] $pin"
  }
}
set file [open $::env(RESULTS_DIR)/${stem}_hold.txt a]
foreach endpoint [lsort -unique $endpoints] {
  puts $file $endpoint
}
close $file
puts "eco: [llength [lsort -unique $endpoints]] shift-mode endpoints within $::env(ECO_HOLD_MARGIN) ns of a hold miss"
