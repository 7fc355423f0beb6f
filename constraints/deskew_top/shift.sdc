source [file join [file dirname [info script]] common.sdc]

# clk_nat and clk_leg
# Both pad clocks keep running for the clock mux's own synchronizers, which are on no chain.
create_clock -name clk_nat -period 7.5 [get_ports clk_nat]
set_clock_uncertainty -setup 0.25 [get_clocks clk_nat]
set_clock_uncertainty -hold 0.05 [get_clocks clk_nat]
create_clock -name clk_leg -period 10.0 [get_ports clk_leg]
set_clock_uncertainty -setup 0.3 [get_clocks clk_leg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_leg]

# clk_scan
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 1.0 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test inputs
# scan_mode and scan_en are held high by the tester for the whole shift, so every scan mux passes clk_scan.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# every port
# Each port gets half a clk_scan cycle. The flow's own reading of this mode (flow_shift) shares its session with
# the native mode, where clk_scan's mean arrival can't be measured and the ports already carry native delays. There
# the ports count from the register that a session of shift mode alone chose (shift_reference), and their shift
# delays are added beside the native ones. That session times only the shift mode, so a hold cell that it adds
# can take a native budget. It therefore gets only the ports whose native budgets are 20 ns on clk_ring, the
# ring ports and chain 18's scan ports, and the other ports keep their shift-mode hold to the sign-off reading.
if {[info exists ::flow_shift] && $::flow_shift} {
  if {![info exists ::shift_reference]} {
    error "shift.sdc: the flow's reading of shift mode needs ::shift_reference, the register that its ports count from"
  }
  set scan [list -clock clk_scan -reference_pin [get_pins $::shift_reference] -add_delay]
  set inputs [get_ports {ring_in_data[*] ring_in_valid scan_in[18]}]
  set outputs [get_ports {ring_out_data[*] ring_out_valid scan_out[18]}]
} else {
  set scan [at_mean_arrival clk_scan]
  set inputs [get_ports {det_bits[*] det_count[*] det_error[*] det_dropout[*] fmt_ready ring_in_data[*] ring_in_valid scan_in[*]}]
  set outputs [all_outputs]
}
set_input_delay {*}$scan -max 20.0 $inputs
set_input_delay {*}$scan -min 0.0 $inputs
set_output_delay {*}$scan -max 20.0 $outputs
set_output_delay {*}$scan -min 0.0 $outputs

# resets
set reset_inputs [get_ports {rst_trk_n rst_fmt_n rst_ring_n}]
# The reset pins are asynchronous and each is released through its own synchronizer.
set_max_delay 7.5 -from $reset_inputs
# asynchronous reset pins, no hold check
set_false_path -hold -from $reset_inputs

# crossings
# The ring's registers shift on clk_scan, and the clock mux's synchronizers stay on the pad clocks.
# clock select into the native synchronizer
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_scan] -to [get_clocks clk_nat]
# clock select into the native synchronizer, no hold check
set_false_path -hold -from [get_clocks clk_scan] -to [get_clocks clk_nat]
# clock select into the legacy synchronizer
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_scan] -to [get_clocks clk_leg]
# clock select into the legacy synchronizer, no hold check
set_false_path -hold -from [get_clocks clk_scan] -to [get_clocks clk_leg]
# native enable into the legacy busy synchronizer
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_nat] -to [get_clocks clk_leg]
# native enable into the legacy busy synchronizer, no hold check
set_false_path -hold -from [get_clocks clk_nat] -to [get_clocks clk_leg]
# legacy enable into the native busy synchronizer
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_leg] -to [get_clocks clk_nat]
# legacy enable into the native busy synchronizer, no hold check
set_false_path -hold -from [get_clocks clk_leg] -to [get_clocks clk_nat]
# legacy active and busy flags into their ring synchronizers
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_leg] -to [get_clocks clk_scan]
# legacy active and busy flags into their ring synchronizers, no hold check
set_false_path -hold -from [get_clocks clk_leg] -to [get_clocks clk_scan]
# native busy flag into its ring synchronizer
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_nat] -to [get_clocks clk_scan]
# native busy flag into its ring synchronizer, no hold check
set_false_path -hold -from [get_clocks clk_nat] -to [get_clocks clk_scan]
