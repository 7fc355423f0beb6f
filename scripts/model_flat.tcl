source [file join [file dirname [info script]] flat_load.tcl]
source [file join [file dirname [info script]] model_ports.tcl]
