set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_SOURCE)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
file mkdir $views

define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
if {[info exists ::env(VIEW_ODB)]} {
  read_db $::env(VIEW_ODB)
} else {
  read_db $::env(RESULTS_DIR)/$stage.odb
}
source $::env(PLATFORM_DIR)/setRC.tcl

# The view is timed from the flow's SDC without driving cells, since write_timing_model would count the driver into
# every arc. scan_en is left free there, so the view keeps the scan arcs for the top's shift mode.
set ::timing_view 1
set ::flow_scan 1
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} elseif {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

# write_timing_model counts source latency into the model, and the top's tree supplies its own.
set_clock_latency -source 0 [all_clocks]

set model ${design}_$corner
write_timing_model -library_name $model -cell_name $design $views/$model.lib

# write_timing_model lists the supply ports as plain inputs without arcs. They are taken out of the model, because
# the abstract and the netlist with supplies carry them.
set channel [open $views/$model.lib]
set text [read $channel]
close $channel
foreach terminal [[ord::get_db_block] getBTerms] {
  if {[$terminal getSigType] in {POWER GROUND}} {
    regsub -all [format {\n\s*pin\("%s"\) \{[^{}]*\}} [$terminal getName]] $text {} text
  }
}
set channel [open $views/$model.lib w]
puts -nonewline $channel $text
close $channel

# mean register insertion from each clock pin, by the transition at the pin, which the top's clock balance reads
# The top drives these pins from its own trunk buffers, whose slew differs from any driving cell's, so the table
# starts at the pin itself. A driving cell would add its own delay, about 0.1 ns, which the top does not see.
if {$corner eq "slow" && [info exists ::env(VIEW_INSERTION_CLOCKS)]} {
  set channel [open $views/${design}_insertion.txt w]
  foreach clock $::env(VIEW_INSERTION_CLOCKS) {
    foreach transition $::env(VIEW_INSERTION_TRANSITIONS) {
      set_input_transition $transition [get_ports $clock]
      sta::worst_slack_cmd max
      set times {}
      foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        set latest ""
        foreach vertex [$pin vertices] {
          set paths [$vertex path_iterator rise max]
          while {[$paths has_next]} {
            set time [[$paths next] arrival]
            if {$latest eq "" || $time > $latest} {
              set latest $time
            }
          }
          $paths finish
        }
        if {$latest ne ""} {
          lappend times $latest
        }
      }
      if {[llength $times] == 0} {
        error "views: no register of $clock has a clock arrival"
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}]
      puts $channel [format "%s %.3f %.3f %d" $clock $transition $mean [llength $times]]
      puts [format "views: %s mean register insertion %.3f ns at a transition of %.3f ns, over %d registers" $clock $mean \
        $transition [llength $times]]
    }
  }
  close $channel
}

# abstract
if {$corner eq "slow"} {
  source [file join [file dirname [info script]] abstract.tcl]
}
