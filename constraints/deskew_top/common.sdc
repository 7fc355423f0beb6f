source /opt/signoff/sdc.tcl

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# Timing views are written without the driving cell, because write_timing_model would add its delay to every arc.
# They are also written without the output load, which the models' output tables add for the chip's own load. The
# timer keeps an output net's reduced parasitics with the load that it first saw, so removing the load later in
# the session does not take it back out.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
  set_load 0.020 [all_outputs]
}
