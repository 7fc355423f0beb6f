source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

# hold cells out
# The tree database's own hold cells are taken out, so that repair for HOLD_MODES alone shows what those
# modes call for.
set holds {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} {
    lappend holds [$inst getName]
  }
}
puts "hold cells read: [llength $holds]"
if {[llength $holds]} {
  remove_buffers {*}$holds
}

set ::clock_tree_built 1
set constraints $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)
set modes $::env(HOLD_MODES)
set ::flow_scan 1
if {[lindex $modes 0] eq "shift"} {
  read_sdc $constraints/shift.sdc
} else {
  read_sdc $constraints/[lindex $modes 0].sdc
}
if {"shift" in [lrange $modes 1 end]} {
  set ::flow_shift 1
  if {[info exists ::env(SHIFT_REFERENCE)]} {
    set channel [open $::env(SHIFT_REFERENCE)]
    set ::shift_reference [string trim [read $channel]]
    close $channel
  }
  read_sdc -mode shift $constraints/shift.sdc
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -min
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set added [expr {[llength [$block getInsts]] - $before}]
report_worst_slack -min

# cells by the pins they serve
set groups [dict create sram 0 detector 0 output 0 other 0]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} continue
  set net [[$inst findITerm X] getNet]
  set kind other
  while {$net ne "NULL"} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} {
        set kind sram
      } elseif {[regexp {^hold[0-9]+$} [lindex [split [$load getName] /] end]]} {
        set next [[$load findITerm X] getNet]
      } elseif {[regexp {_port(\\?\[|\$)} [$load getName]]} {
        set kind detector
      } elseif {[regexp {^output[0-9]+$} [$load getName]] || [llength [$net getBTerms]]} {
        set kind output
      }
    }
    if {$next eq ""} break
    set net $next
  }
  dict incr groups $kind
}
puts [format "hold need %s: %d cells, %d at SRAM pins, %d at detector port flops, %d at output ports, %d elsewhere" \
  $modes $added {*}[dict values $groups]]
