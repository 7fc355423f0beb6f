# shift-mode port reference
# The hold repair reads shift mode beside the native one, and a session of two modes cannot measure clk_scan's
# mean arrival. This session reads shift mode alone on the tree database, as the sign-off run does, and keeps the
# register that its port budgets count from, so the repair times the scan ports against the same register.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The constraints pick their reference when they are read, so the wires are estimated first.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)/shift.sdc

set chosen [array names ::clock_arrival::chosen clk_scan,*]
if {[llength $chosen] != 1} {
  error "shift reference: the shift constraints chose [llength $chosen] reference registers for clk_scan, one expected"
}
set name [string range [lindex $chosen 0] [string length clk_scan,] end]
set channel [open $::env(SHIFT_REFERENCE) w]
puts $channel $name
close $channel
set pin [get_pins $name]
foreach corner {slow fast} {
  set mean [mean_clock_arrival clk_scan $corner]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals clk_scan $corner]} {
    error "shift reference: $name has no clk_scan arrival at the $corner corner"
  }
  puts [format "shift reference: %s, %.3f ns from clk_scan's mean arrival of %.3f ns at the %s corner" $name \
    [expr {[dict get $arrivals clk_scan $corner] * 1e9 - $mean}] $mean $corner]
}
