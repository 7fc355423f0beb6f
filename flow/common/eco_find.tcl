# what the ECO repairs, found on extracted wires
# The routed wires are extracted with the platform's rules. With their capacitance raised by ECO_CAP_MARGIN
# percent, every driver that breaks its load limit, or whose net breaks a slew limit, is named. With it lowered by 12%, as sign-off reads the fast
# corner, every endpoint whose hold slack lies under ECO_HOLD_MARGIN ns there is named.
# A second round after the ECO's edits reads the edited database and writes lists of its own.
set database [expr {[info exists ::env(ECO_FIND_DATABASE)] ? $::env(ECO_FIND_DATABASE) : "5_3_fillcell.odb"}]
set stem [expr {[info exists ::env(ECO_FIND_STEM)] ? $::env(ECO_FIND_STEM) : "5_4_eco"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $database 5_route.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)

proc read_report {name} {
  set file [open $name]
  set text [read $file]
  close $file
  puts $text
  return [split $text "\n"]
}

proc write_list {name items} {
  set file [open $name w]
  puts $file [join [lsort -unique $items] "\n"]
  close $file
}

# The database escapes the brackets of an instance's name, not those of its pin.
proc database_name {pin} {
  set slash [string last / $pin]
  set inst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]
  return "$inst [string range $pin [expr {$slash + 1}] end]"
}

# loads
set factor [expr {1.0 + $::env(ECO_CAP_MARGIN) / 100.0}]
adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
write_spef $::env(RESULTS_DIR)/${stem}_loads.spef
read_spef $::env(RESULTS_DIR)/${stem}_loads.spef
report_check_types -max_capacitance -violators > $::env(REPORTS_DIR)/${stem}_loads.rpt
set drivers {}
foreach line [read_report $::env(REPORTS_DIR)/${stem}_loads.rpt] {
  if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
    lappend drivers [database_name $pin]
  }
}

# A pin over its slew limit names the driver of its net, since the buffer beside the driver takes the load.
report_check_types -max_slew -violators > $::env(REPORTS_DIR)/${stem}_slews.rpt
set slow_nets 0
foreach line [read_report $::env(REPORTS_DIR)/${stem}_slews.rpt] {
  if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $load direction] eq "output"} {
        lappend drivers [database_name [get_full_name $load]]
        incr slow_nets
      }
    }
  }
}
puts "eco: $slow_nets pins over their slew limit name a driver"
write_list $::env(RESULTS_DIR)/${stem}_loads.txt $drivers
puts "eco: [llength [lsort -unique $drivers]] drivers near their load or slew limit"

# hold
set factor [expr {0.88 / $factor}]
adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
write_spef $::env(RESULTS_DIR)/${stem}_hold.spef
read_spef $::env(RESULTS_DIR)/${stem}_hold.spef
report_checks -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $::env(ECO_HOLD_MARGIN) -format end > $::env(REPORTS_DIR)/${stem}_hold.rpt
set endpoints {}
foreach line [read_report $::env(REPORTS_DIR)/${stem}_hold.rpt] {
  if {[regexp {^(\S+/\S+)\s+(?:\(\S+\)\s+)?[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> pin slack]} {
    lappend endpoints [database_name $pin]
  }
}
write_list $::env(RESULTS_DIR)/${stem}_hold.txt $endpoints
puts "eco: [llength [lsort -unique $endpoints]] endpoints within $::env(ECO_HOLD_MARGIN) ns of a hold miss"
