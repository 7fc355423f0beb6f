# hold repair with shift mode beside the native one
# In shift mode clk_scan drives every domain's tree, so the functional crossings between domains become paths
# on one clock, and the kit's scan flip-flops keep their D-pin hold checks while scan_en is high. This session
# reads shift mode as a second mode beside the flow's native one. Once shift mode is read, the session's
# native scenes report no path, so its repair sees shift mode alone and does not check native setup. Scenes
# must exist before the first parasitic estimate, or OpenROAD stops on an assertion, hence a session of its
# own after the tree step.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set ::flow_shift 1
# The top's scan ports count from the register that its session of shift mode alone chose.
if {[info exists ::env(SHIFT_REFERENCE)]} {
  set channel [open $::env(SHIFT_REFERENCE)]
  set ::shift_reference [string trim [read $channel]]
  close $channel
}
read_sdc -mode shift $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)/shift.sdc
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect
write_db $::env(RESULTS_DIR)/4_cts.odb
