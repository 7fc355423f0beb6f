# diodes at the partitions' pins
source $::env(FLOW_LIBRARY)/common/pin_diodes.tcl
set diode_nets [add_pin_diodes [diode_pins] partition_antenna]
puts "pin diodes: [llength $diode_nets] added"
global_connect
detailed_placement
check_placement -verbose
report_pin_diodes [diode_pins] $::env(REPORTS_DIR)/5_1_pin_diodes.txt

# wire capacitance
# Metal5 carries most of the north strip's long nets, and extraction of the routed top gives it 0.209 fF/um
# against the platform's 0.086, so repair at global route left slew and capacitance misses that only the
# extracted parasitics showed. The fitted value stands in for this stage's estimate.
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.087E-04

# repair margins
# Extracted capacitance still spreads 20% either side of the fit from net to net.
set ::env(CAP_MARGIN) 20
set ::env(SLEW_MARGIN) 20
