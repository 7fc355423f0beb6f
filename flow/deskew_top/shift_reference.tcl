# shift-mode port reference
# The hold repair reads shift mode beside the native one, and a session of two modes cannot measure clk_scan's
# mean arrival. This session reads shift mode alone on the tree database, as the sign-off run does, and keeps the
# register that its port budgets count from, so the repair times the scan ports against the same register.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)/shift.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set chosen [array names ::clock_arrival::chosen clk_scan,*]
if {[llength $chosen] != 1} {
  error "shift reference: the shift constraints chose [llength $chosen] reference registers for clk_scan, one expected"
}
set name [string range [lindex $chosen 0] [string length clk_scan,] end]
set channel [open $::env(SHIFT_REFERENCE) w]
puts $channel $name
close $channel
puts [format "shift reference: %s, clk_scan's mean arrival %.3f ns" $name [mean_clock_arrival clk_scan slow]]
