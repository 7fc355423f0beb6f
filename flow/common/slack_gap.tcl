# flow's final timing against sign-off's, step by step
# The flow's session reads both corners, its own extraction and scan_en left free. Each step below changes one
# of those towards the sign-off run's reading, and reports the worst setup and hold slack of each corner.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

proc report_step {step} {
  foreach scene {slow fast} {
    puts [format "gap %s %s setup %.3f hold %.3f" $step $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}

report_step flow

# scan_en held low, as sign-off holds it in the functional modes
set_case_analysis 0 [get_ports scan_en]
report_step scan_en_low

# the sign-off run's own parasitics of each corner
foreach {scene corner} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  set spef $::env(GAP_SIGNOFF)/parasitics/$corner.spef
  if {![file exists $spef]} {
    error "gap: $spef is missing"
  }
  read_spef -corner $scene $spef
}
report_step signoff_parasitics
report_checks -path_delay max -scenes slow -format end -group_path_count 3
report_checks -path_delay min -scenes fast -format end -group_path_count 3
