# ECO round on the routed database
# The level's own eco.tcl makes the edits and lists the nets whose pins it changed in ::eco_nets. Only new
# cells are legalized, and only the listed nets are routed again, so every other cell and wire
# stays where the route left it. With no edits the routed database passes through unchanged.
set level_eco $::env(FLOW_LIBRARY)/$::env(DESIGN_NAME)/eco.tcl
proc pass_through {} {
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
  puts "eco: no edits, the routed database passes through"
  exit
}
if {![file exists $level_eco]} {
  pass_through
}

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIBRARY)/common/pin_diodes.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set ::eco_nets {}
set ::eco_load_outputs {}
set ::eco_resized 0
set ::eco_hold_list 5_4_eco_hold.txt
set block [ord::get_db_block]

# edits
remove_fillers
set before [llength [$block getInsts]]
foreach inst [$block getInsts] {
  set existing([$inst getName]) 1
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental
source $level_eco
set diode_nets [add_pin_diodes [diode_pins] eco_antenna]
puts "eco: [llength $diode_nets] pins given a diode again"
lappend ::eco_nets {*}$diode_nets
set ::eco_nets [lsort -unique $::eco_nets]
puts "eco: [llength $::eco_nets] nets to route again, [expr {[llength [$block getInsts]] - $before}] cells added"

if {[llength $::eco_nets] == 0} {
  pass_through
}

# legalize the new cells alone and route the changed nets
# Every placed cell is locked for the legalizer and released after it. A rerouted long net can break an
# antenna rule again, so antennas are repaired and routed again, as the route stage does, up to three rounds.
proc place_and_route {} {
  global existing
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists existing([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  foreach name $::eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: net $name is missing"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  set_thread_count $::env(ECO_ROUTE_THREADS)
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }

  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
    incr rounds
  }
  if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]} {
    error "eco: antenna violations remain after $rounds rounds of repair"
  }
}

place_and_route

# hold after the edits
# A load buffer takes a long wire off its driver, and a larger driver drives it faster, so either can make a
# path a few tenths of a ns faster than the extraction before the edits saw. A partition's SRAM address lost
# 0.38 ns so and missed hold by 0.011 ns at sign-off. When the edits added buffers or sized cells up, the
# edited database is extracted again in a session of its own, and the endpoints that it names get delay cells
# in a second round.
if {[llength $::eco_load_outputs] > 0 || $::eco_resized > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_edited.odb
  set ::env(ECO_FIND_DATABASE) 5_4_eco_edited.odb
  set ::env(ECO_FIND_STEM) 5_4_eco_edited
  exec $::env(OPENROAD_EXE) -threads 2 -no_init -no_splash -exit $::env(FLOW_LIBRARY)/common/eco_find.tcl \
    >& $::env(LOG_DIR)/5_4_eco_find_edited.log
  exec $::env(OPENROAD_EXE) -threads 2 -no_init -no_splash -exit $::env(FLOW_LIBRARY)/common/eco_find_shift.tcl \
    >& $::env(LOG_DIR)/5_4_eco_find_shift_edited.log
  set ::eco_hold_list 5_4_eco_edited_hold.txt
  set ::eco_nets {}
  foreach inst [$block getInsts] {
    set existing([$inst getName]) 1
  }
  global_route -start_incremental
  source $::env(FLOW_LIBRARY)/common/eco_hold.tcl
  set diode_nets [add_pin_diodes [diode_pins] eco_antenna]
  puts "eco: second round, [llength $diode_nets] pins given a diode again"
  lappend ::eco_nets {*}$diode_nets
  set ::eco_nets [lsort -unique $::eco_nets]
  puts "eco: second round, [llength $::eco_nets] nets to route again"
  if {[llength $::eco_nets] > 0} {
    place_and_route
  } else {
    global_route -end_incremental
  }
}

# Every named pin must leave the stage with a diode on its net.
if {[lindex [report_pin_diodes [diode_pins] $::env(REPORTS_DIR)/5_4_pin_diodes.txt] 0] > 0} {
  error "eco: pins without a diode remain"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
