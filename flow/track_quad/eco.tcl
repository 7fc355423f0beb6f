source $::env(FLOW_LIBRARY)/common/eco_loads.tcl
source $::env(FLOW_LIBRARY)/common/eco_sizing_apply.tcl
source $::env(FLOW_LIBRARY)/common/eco_hold.tcl
