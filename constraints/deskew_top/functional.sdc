source [file join [file dirname [info script]] common.sdc]

# clk_nat and clk_leg
# Both pad clocks run in every mode, because the clock mux keeps its own synchronizers on each.
create_clock -name clk_nat -period 7.5 [get_ports clk_nat]
set_clock_uncertainty -setup 0.25 [get_clocks clk_nat]
set_clock_uncertainty -hold 0.05 [get_clocks clk_nat]
create_clock -name clk_leg -period 10.0 [get_ports clk_leg]
set_clock_uncertainty -setup 0.3 [get_clocks clk_leg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_leg]

# clk_trk
# The glitch-free mux passes one pad clock in each mode, so its output is a clock generated from that pad.
create_generated_clock -name clk_trk -combinational -source [get_ports $trk_source] [get_pins u_clock_mux/u_merge/Y]
set_clock_uncertainty -setup $trk_uncertainty [get_clocks clk_trk]
set_clock_uncertainty -hold 0.05 [get_clocks clk_trk]
# The other pad clock's gate is held off in this mode, so its inverted input of the merge gate stays high.
set_case_analysis 1 [get_pins u_clock_mux/u_merge/$idle_input]

# clk_fmt
create_clock -name clk_fmt -period 10.0 [get_ports clk_fmt]
set_clock_uncertainty -setup 0.3 [get_clocks clk_fmt]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fmt]

# clk_ring
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 1.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test inputs
# scan_mode is held low outside scan test, which selects the functional clock of every scan mux.
set_case_analysis 0 [get_ports scan_mode]

set trk [at_mean_arrival clk_trk]
set fmt [at_mean_arrival clk_fmt]
set ring [at_mean_arrival clk_ring]

# detector
set detector_inputs [get_ports {det_bits[*] det_count[*] det_error[*] det_dropout[*]}]
set detector_outputs [get_ports {det_phase[*] det_locked[*]}]
set_input_delay {*}$trk -max $detector_valid $detector_inputs
set_input_delay {*}$trk -min 0.3 $detector_inputs
set_output_delay {*}$trk -max $detector_due $detector_outputs
set_output_delay {*}$trk -min 0.0 $detector_outputs

# formatter
set_input_delay {*}$fmt -max 5.0 [get_ports fmt_ready]
set_input_delay {*}$fmt -min 0.0 [get_ports fmt_ready]
set formatter_outputs [get_ports {fmt_data[*] fmt_erasure[*] fmt_column[*] fmt_valid}]
set_output_delay {*}$fmt -max 4.0 $formatter_outputs
set_output_delay {*}$fmt -min 0.0 $formatter_outputs

# ring
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring -max 20.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring -max 20.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# resets
set reset_inputs [get_ports {rst_trk_n rst_fmt_n rst_ring_n}]
# The reset pins are asynchronous and each is released through its own synchronizer.
set_max_delay 7.5 -from $reset_inputs
# asynchronous reset pins, no hold check
set_false_path -hold -from $reset_inputs

# scan ports outside shift
# Chains 4p to 4p+2 of partition p and chain 16 shift on clk_trk, 4p+3 and 17 on clk_fmt, 18 on clk_ring.
set trk_chains {}
set fmt_chains {}
for {set quad 0} {$quad < 4} {incr quad} {
  lappend trk_chains [expr {4 * $quad}] [expr {4 * $quad + 1}] [expr {4 * $quad + 2}]
  lappend fmt_chains [expr {4 * $quad + 3}]
}
lappend trk_chains 16
lappend fmt_chains 17
# The scan inputs of the top's own clk_trk and clk_fmt chains keep 0.3 ns more hold margin, in the mode where
# the flow repairs hold. Shift mode counts them from the mean arrival of clk_scan over all three trees, which
# comes up to 0.3 ns before the first registers of chains 16 and 17.
set input_hold {16 -0.3 17 -0.3}
set output_hold {}
foreach {clock chains period} [list $trk $trk_chains $trk_period $fmt $fmt_chains 10.0 $ring 18 40.0] {
  foreach chain $chains {
    set input [get_ports "scan_in\[$chain\]"]
    set output [get_ports "scan_out\[$chain\]"]
    set_input_delay {*}$clock -max [expr {0.5 * $period}] $input
    set_input_delay {*}$clock -min [expr {[dict exists $input_hold $chain] ? [dict get $input_hold $chain] : 0.0}] $input
    set_output_delay {*}$clock -max [expr {0.5 * $period}] $output
    set_output_delay {*}$clock -min [expr {[dict exists $output_hold $chain] ? [dict get $output_hold $chain] : 0.0}] $output
  }
}

# scan_en
set_input_delay {*}$trk -max [expr {0.5 * $trk_period}] [get_ports scan_en]
set_input_delay {*}$trk -min 0.0 [get_ports scan_en]
# The flow's own reading (flow_scan) leaves scan_en free, so that the shift paths get their hold repair.
if {[info exists ::flow_scan] && $::flow_scan} {
  set_input_delay {*}$fmt -max 5.0 -add_delay [get_ports scan_en]
  set_input_delay {*}$fmt -min 0.0 -add_delay [get_ports scan_en]
  set_input_delay {*}$ring -max 20.0 -add_delay [get_ports scan_en]
  set_input_delay {*}$ring -min 0.0 -add_delay [get_ports scan_en]
  # scan_en changes only with the clocks stopped, so its clk_trk budget does not apply to clk_fmt registers
  set_false_path -from [get_clocks clk_trk] -through [get_ports scan_en] -to [get_clocks clk_fmt]
  # scan_en changes only with the clocks stopped, so its clk_trk budget does not apply to clk_ring registers
  set_false_path -from [get_clocks clk_trk] -through [get_ports scan_en] -to [get_clocks clk_ring]
  # scan_en changes only with the clocks stopped, so its clk_fmt budget does not apply to clk_trk registers
  set_false_path -from [get_clocks clk_fmt] -through [get_ports scan_en] -to [get_clocks clk_trk]
  # scan_en changes only with the clocks stopped, so its clk_fmt budget does not apply to clk_ring registers
  set_false_path -from [get_clocks clk_fmt] -through [get_ports scan_en] -to [get_clocks clk_ring]
  # scan_en changes only with the clocks stopped, so its clk_ring budget does not apply to clk_trk registers
  set_false_path -from [get_clocks clk_ring] -through [get_ports scan_en] -to [get_clocks clk_trk]
  # scan_en changes only with the clocks stopped, so its clk_ring budget does not apply to clk_fmt registers
  set_false_path -from [get_clocks clk_ring] -through [get_ports scan_en] -to [get_clocks clk_fmt]
} else {
  # scan_en is held low outside scan test.
  set_case_analysis 0 [get_ports scan_en]
}

# crossings
# Each crossing below passes a synchronizer or a handshake whose data is held until it is acknowledged, so it is
# bounded by the shortest functional period and has no hold check.
# position snapshot, reset state and register bridge requests
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_trk] -to [get_clocks clk_fmt]
# position snapshot, reset state and register bridge requests, no hold check
set_false_path -hold -from [get_clocks clk_trk] -to [get_clocks clk_fmt]
# read column, reset state and bridge acknowledges
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_fmt] -to [get_clocks clk_trk]
# read column, reset state and bridge acknowledges, no hold check
set_false_path -hold -from [get_clocks clk_fmt] -to [get_clocks clk_trk]
# register bridge read data and reset state
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_trk] -to [get_clocks clk_ring]
# register bridge read data and reset state, no hold check
set_false_path -hold -from [get_clocks clk_trk] -to [get_clocks clk_ring]
# register bridge writes
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_trk]
# register bridge writes, no hold check
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_trk]
# register bridge read data and reset state
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_fmt] -to [get_clocks clk_ring]
# register bridge read data and reset state, no hold check
set_false_path -hold -from [get_clocks clk_fmt] -to [get_clocks clk_ring]
# register bridge writes
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_fmt]
# register bridge writes, no hold check
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_fmt]
# clock select into the native synchronizer
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_nat]
# clock select into the native synchronizer, no hold check
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_nat]
# clock select into the legacy synchronizer
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_leg]
# clock select into the legacy synchronizer, no hold check
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_leg]
# native enable into the legacy busy synchronizer
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_nat] -to [get_clocks clk_leg]
# native enable into the legacy busy synchronizer, no hold check
set_false_path -hold -from [get_clocks clk_nat] -to [get_clocks clk_leg]
# legacy enable into the native busy synchronizer
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_leg] -to [get_clocks clk_nat]
# legacy enable into the native busy synchronizer, no hold check
set_false_path -hold -from [get_clocks clk_leg] -to [get_clocks clk_nat]
# legacy active and busy flags into their ring synchronizers
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_leg] -to [get_clocks clk_ring]
# legacy active and busy flags into their ring synchronizers, no hold check
set_false_path -hold -from [get_clocks clk_leg] -to [get_clocks clk_ring]
# native busy flag into its ring synchronizer
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_nat] -to [get_clocks clk_ring]
# native busy flag into its ring synchronizer, no hold check
set_false_path -hold -from [get_clocks clk_nat] -to [get_clocks clk_ring]
