# deskew_top as one cell of its timing model, in a wrapper whose ports carry the block's port names
foreach library $::env(MODEL_LIBS) {
  read_liberty $library
}
read_verilog $::env(MODEL_WRAPPER)
link_design deskew_top_wrapper
source $::env(MODEL_SDC)
source [file join [file dirname [info script]] model_ports.tcl]
