source $::env(FLOW_LIBRARY)/common/post_global_place.tcl
source $::env(FLOW_LIBRARY)/deskew_top/port_buffers.tcl
global_connect
