# the level as one cell of its timing models, in a wrapper whose ports carry the level's port names
# The late model serves max analysis and the early model min analysis.
foreach library [lsort -unique [concat $::env(MODEL_LIBS_MAX) $::env(MODEL_LIBS_MIN)]] {
  read_liberty $library
}
read_verilog $::env(MODEL_WRAPPER)
link_design $::env(MODEL_TOP)
define_scene model -mode default -liberty_min $::env(MODEL_LIBS_MIN) -liberty_max $::env(MODEL_LIBS_MAX)
source $::env(MODEL_SDC)

# The models hold the block's OCV, so the chip's derates stop at the block's cell.
set_timing_derate -early 1.0 -cell_delay [get_cells $::env(MODEL_CELL)]
set_timing_derate -late 1.0 -cell_delay [get_cells $::env(MODEL_CELL)]
source [file join [file dirname [info script]] model_ports.tcl]
