# diodes at the SRAM inputs and the ports
# They join their nets after the flow's repairs at global route, so that no repair buffer comes between a diode
# and its pin, and the legalizer's moves are routed again incrementally.
source $::env(FLOW_LIBRARY)/common/pin_diodes.tcl
source $::env(FLOW_LIBRARY)/track_quad/port_diodes.tcl
global_route -start_incremental
connect_port_diodes
set diode_nets [add_pin_diodes [diode_pins] sram_antenna]
puts "pin diodes: [llength $diode_nets] added"
global_connect
detailed_placement
global_route -end_incremental -allow_congestion
report_pin_diodes [diode_pins] $::env(REPORTS_DIR)/5_1_pin_diodes.txt

# antennas
repair_antennas -iterations 5 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
