set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

# The top is read flat with its partitions, so the model times the paths through them on their own cells and
# counts their registers into each clock pin's insertion. The constraints are the mode's own, without driving
# cells, since write_timing_model would count the driver into every arc. The partition has one model for every
# mode, so scan_en is left free there and the scan arcs stay in.
set ::timing_view 1
if {[info exists ::env(VIEW_SCAN_FREE)]} {
  set ::flow_scan 1
}
source [file join [file dirname [info script]] .. .. scripts flat_load.tcl]

# Each input carries the slew that the hand-off driving cell gives it, so the arcs see the edge that the chip's
# driver will give, while its delay stays out of them.
source $::env(VIEW_SLEWS)

# The chip times its driver into the model's pin capacitance, which holds the input net's wire. The input nets'
# wire delays are therefore zero in the model, so that the arcs begin at the loads.
set wires 0
foreach port [all_inputs] {
  set pin [sta::find_pin [get_full_name $port]]
  set loads [$pin connected_pin_iterator]
  while {[$loads has_next]} {
    set load [$loads next]
    if {[$load is_leaf] && [$load is_load]} {
      set_assigned_delay -net -from $pin -to $load 0
      incr wires
    }
  }
  $loads finish
}
puts "views: wire delay of $wires input loads set to zero"

# write_timing_model relates arcs only to clocks on ports. clk_trk is generated on the clock mux's output, so it
# is removed here, and its registers are timed from the pad clock that the mode passes through the mux.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}

# The chip's tree supplies the source latency.
set_clock_latency -source 0 [all_clocks]

# write_timing_model sets the SDC's derates aside. The block's OCV comes from the early and late libraries and
# parasitics of the scene instead.
write_timing_model -scene ocv -library_name $::env(VIEW_LIBRARY) -cell_name $flat_design $::env(VIEW_MODEL)
