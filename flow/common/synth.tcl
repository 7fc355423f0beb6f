# technology mapping by module
# ORFS maps every module with one ABC script. The modules named in SYNTH_DELAY_MODULES keep it, and every other
# module is mapped for area with the script in ABC_AREA_SCRIPT.
proc abc {args} {
  set delay_modules [lmap module $::env(SYNTH_DELAY_MODULES) {string cat $module *}]
  set other_modules [list *]
  foreach module $delay_modules {
    lappend other_modules $module %d
  }
  set script [expr {[lsearch -exact $args -script] + 1}]
  if {$script == 0} {
    error "synth: the flow's abc call names no script"
  }
  yosys abc {*}$args {*}$delay_modules
  yosys abc {*}[lreplace $args $script $script $::env(ABC_AREA_SCRIPT)] {*}$other_modules
}

source $::env(SCRIPTS_DIR)/synth.tcl
