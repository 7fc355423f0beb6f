# clock balance across the levels
# The tree builder strings the partitions' clock pins on chains of delay buffers, one partition behind another,
# and routing then moves the four pins up to 0.29 ns apart. Each partition clock gets a trunk of its own
# instead: from the domain's scan clock mux, a delay line, a centre buffer midway between the four pins, and
# two branch buffers each midway between two pins, so every pin sees the same cells and wire lengths. The
# delay line brings the partitions' mean register arrival to the top's, which is also where the port budgets
# of both levels count from. Before that, the clock mux's gates get their pad clocks through inverter pairs
# of their own, and the top's earliest leaves are lifted by a buffer.
set ::trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set ::trunk_lift [expr {$::env(TRUNK_HEIGHT) * [[ord::get_db_block] getDbUnitsPerMicron]}]
set_propagated_clock [all_clocks]

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_arrival {pin} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      set time [$path arrival]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  return $latest
}

# tree builder's buffers that serve the given pins alone, removed, with the pins left unconnected
# Buffers that also drive other sinks stay, since the tree builder hangs clock gates on the same chains.
proc remove_tree_buffers {root pins} {
  set candidates [dict create]
  foreach pin $pins {
    set net [$pin getNet]
    while {[$net getName] ne [$root getName]} {
      set inst [[driver_of $net] getInst]
      if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
        error "clock balance: [$inst getName] between [$pin getName] and [$root getName] is no buffer"
      }
      dict set candidates [$inst getName] $inst
      set net [[$inst findITerm A] getNet]
    }
  }
  set served [dict create]
  foreach pin $pins {
    dict set served [[$pin getInst] getName]/[[$pin getMTerm] getName] 1
  }
  set doomed [dict create]
  set grown 1
  while {$grown} {
    set grown 0
    dict for {name inst} $candidates {
      if {[dict exists $doomed $name]} {
        continue
      }
      set alone 1
      foreach load [[[$inst findITerm X] getNet] getITerms] {
        set owner [[$load getInst] getName]
        if {![$load isOutputSignal] && ![dict exists $doomed $owner] &&
            ![dict exists $served $owner/[[$load getMTerm] getName]]} {
          set alone 0
        }
      }
      if {$alone} {
        dict set doomed $name $inst
        set grown 1
      }
    }
  }
  foreach pin $pins {
    $pin disconnect
  }
  dict for {name inst} $doomed {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  return [dict size $doomed]
}

proc place_buffer {name input x y {master ""}} {
  set block [ord::get_db_block]
  if {$master eq ""} {
    set master $::trunk_master
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [output_of $inst] connect $net
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

proc build_trunk {clock pin_name mux_name} {
  set block [ord::get_db_block]
  set mux [$block findInst $mux_name]
  if {$mux eq "NULL"} {
    error "partition trunk: $mux_name is missing"
  }
  set root [[output_of $mux] getNet]

  # the tree builder's buffers between the root and the partition pins
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "track_quad"} {
      lappend pins [$inst findITerm $pin_name]
    }
  }
  remove_tree_buffers $root $pins

  # pins from west to east, and the trunk's geometry from them
  set placed {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend placed [list $pin $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  if {[llength $placed] != 4} {
    error "partition trunk: [llength $placed] partition pins on $clock, four expected"
  }
  set height [expr {[lindex $placed 0 2] + $::trunk_lift}]
  set west_x [expr {([lindex $placed 0 1] + [lindex $placed 1 1]) / 2.0}]
  set east_x [expr {([lindex $placed 2 1] + [lindex $placed 3 1]) / 2.0}]
  set centre_x [expr {($west_x + $east_x) / 2.0}]

  set centre_net [place_buffer "trunk_${clock}_centre" $root $centre_x $height]
  set west_net [place_buffer "trunk_${clock}_west" $centre_net $west_x $height]
  set east_net [place_buffer "trunk_${clock}_east" $centre_net $east_x $height]
  foreach entry [lrange $placed 0 1] {
    [lindex $entry 0] connect $west_net
  }
  foreach entry [lrange $placed 2 3] {
    [lindex $entry 0] connect $east_net
  }
  return [list $root [lmap entry $placed {lindex $entry 0}]]
}

# arrival at each of the top's registers of one clock
proc register_arrivals {clock_name} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock_name]] {
    set name [get_full_name $pin]
    if {[string match {u_quad*} $name]} {
      continue
    }
    set time [clock_arrival $pin]
    if {$time ne ""} {
      lappend arrivals [list $pin $time]
    }
  }
  if {[llength $arrivals] == 0} {
    error "clock balance: no top register of $clock_name has a clock arrival"
  }
  return $arrivals
}

proc mean_of {arrivals} {
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  return [expr {$sum / [llength $arrivals]}]
}

# lift early leaves
# A leaf buffer whose registers all arrive more than LIFT_MARGIN before the clock's latest top register gets
# one buffer ahead of it, in up to LIFT_ROUNDS rounds, each measured again. The leaves still early after the
# last round are counted, since the skew check judges them.
proc lift_early_leaves {clock clock_name} {
  set block [ord::get_db_block]
  set lifted 0
  for {set round 1} {$round <= $::env(LIFT_ROUNDS) + 1} {incr round} {
    estimate_parasitics -placement
    set arrivals [register_arrivals $clock_name]
    set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
    set limit [expr {$latest - $::env(LIFT_MARGIN) * 1e-9}]
    set leaves [dict create]
    foreach entry $arrivals {
      lassign $entry pin time
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict lappend leaves [$net getName] $time
    }
    set early 0
    dict for {name times} $leaves {
      if {[tcl::mathfunc::max {*}$times] >= $limit} {
        continue
      }
      set leaf [[driver_of [$block findNet $name]] getInst]
      if {![string match {sg13g2_buf_*} [[$leaf getMaster] getName]]} {
        continue
      }
      if {$round > $::env(LIFT_ROUNDS)} {
        incr early
        continue
      }
      set sink [$leaf findITerm A]
      set parent [$sink getNet]
      lassign [$sink getAvgXY] found x y
      $sink disconnect
      incr lifted
      incr early
      $sink connect [place_buffer "lift_${clock}_$lifted" $parent $x $y [$leaf getMaster]]
    }
    if {$round > $::env(LIFT_ROUNDS)} {
      puts [format "clock balance: %d leaves of %s still early after %d rounds, latest top register %.3f ns" $early \
        $clock_name $::env(LIFT_ROUNDS) [expr {$latest * 1e9}]]
      break
    }
    puts [format "clock balance: round %d lifts %d leaves of %s, latest top register %.3f ns" $round $early \
      $clock_name [expr {$latest * 1e9}]]
    if {$early == 0} {
      break
    }
  }
}

# the partition's insertion at the given transition on its clock pin, in ns, from the views' table
proc insertion_at {table transition} {
  set points [lsort -real -index 0 $table]
  if {$transition < [lindex $points 0 0] || $transition > [lindex $points end 0]} {
    error "clock balance: a transition of $transition ns at a partition clock pin lies outside the views' table"
  }
  foreach low [lrange $points 0 end-1] high [lrange $points 1 end] {
    lassign $low low_transition low_insertion
    lassign $high high_transition high_insertion
    if {$transition <= $high_transition} {
      set share [expr {($transition - $low_transition) / ($high_transition - $low_transition)}]
      return [expr {$low_insertion + $share * ($high_insertion - $low_insertion)}]
    }
  }
  return [lindex $points end 1]
}

# delay line ahead of the centre buffer, one stage at a time
# Each partition's mean register arrival is its pin's arrival plus the views' insertion at the pin's transition.
# The line stops at the first stage count whose partitions' mean lies no more than TRUNK_STAGE_TOLERANCE short
# of the top registers' mean. A stage moves the pins by about 0.1 ns, so the means then agree within half a
# stage at this step's placement estimate.
proc tune_trunk {clock clock_name table root pins} {
  set block [ord::get_db_block]
  set centre [$block findInst "trunk_${clock}_centre"]
  lassign [[driver_of $root] getAvgXY] found mux_x mux_y
  set pins [lmap iterm $pins {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  set stage 0
  while {1} {
    estimate_parasitics -placement
    set arrivals [register_arrivals $clock_name]
    set mean [mean_of $arrivals]
    set pin_arrivals {}
    set transitions {}
    set partition_means {}
    foreach pin $pins {
      set time [clock_arrival $pin]
      set transition [get_property $pin slew_max]
      lappend pin_arrivals $time
      lappend transitions $transition
      lappend partition_means [expr {$time + [insertion_at $table $transition] * 1e-9}]
    }
    set partition_mean [expr {[tcl::mathop::+ {*}$partition_means] / [llength $partition_means]}]
    puts [format "clock balance: %s trunk with %d delay stages, pins %s ns, transitions %s ns, partitions' mean %.3f ns, top registers' mean %.3f ns" \
      $clock_name $stage [join [lmap time $pin_arrivals {format %.3f [expr {$time * 1e9}]}] " "] \
      [join [lmap transition $transitions {format %.3f $transition}] " "] [expr {$partition_mean * 1e9}] \
      [expr {$mean * 1e9}]]
    if {$partition_mean >= $mean - $::env(TRUNK_STAGE_TOLERANCE) * 1e-9} {
      break
    }
    if {$stage == $::env(TRUNK_MAX_DELAY_STAGES)} {
      error "clock balance: the $clock_name trunk is still short of the top's mean after $stage delay stages"
    }
    set sink [$centre findITerm A]
    set input [$sink getNet]
    $sink disconnect
    $sink connect [place_buffer "trunk_${clock}_delay_$stage" $input $mux_x $mux_y]
    incr stage
  }
}

# clock mux inputs
# The tree builder reaches each pad clock's gate through delay buffers that balance it against the mux's own
# flops, and each of those stages delays a falling edge more than a rising one, which the low phase of
# clk_trk cannot spare. Each gate takes its clock straight from its pad instead, through one pair of
# inverters beside the gate, whose two stages delay the two edges nearly alike.
proc feed_clock_gate {port gate} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  set pin [[$block findInst $gate] findITerm CLK]
  set removed [remove_tree_buffers $root [list $pin]]
  lassign [$pin getAvgXY] found x y
  set first [place_buffer "${port}_gate_invert_1" $root $x $y [[ord::get_db] findMaster $::env(MUX_INPUT_INVERTER)]]
  set second [place_buffer "${port}_gate_invert_2" $first $x $y [[ord::get_db] findMaster $::env(MUX_INPUT_INVERTER)]]
  $pin connect $second
  puts "clock balance: $gate takes $port through two inverters, $removed buffers removed"
}

feed_clock_gate clk_nat u_clock_mux/u_nat_gate
feed_clock_gate clk_leg u_clock_mux/u_leg_gate

# delay line of the top's registers
# The tree builder holds the top's register tree back behind a line of delay buffers that balances it against the
# partitions, and each of those stages delays a falling edge about 7 ps more than a rising one, which narrows the
# low phase of clk_trk at the top's registers. Each stage of the line becomes a pair of inverters at its place.
proc pair_delay_line {clock mux_name} {
  set block [ord::get_db_block]
  set mux [$block findInst $mux_name]
  if {$mux eq "NULL"} {
    error "delay line: $mux_name is missing"
  }
  set inverter [[ord::get_db] findMaster $::env(DELAY_LINE_INVERTER)]
  set net [[output_of $mux] getNet]
  set stages 0
  while {1} {
    set lines [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] && [string match delaybuf_* [[$iterm getInst] getName]] ? [$iterm getInst] : [continue]}
    }]
    if {[llength $lines] == 0} {
      break
    }
    if {[llength $lines] > 1} {
      error "delay line: [$net getName] drives [llength $lines] delay buffers"
    }
    set stage [lindex $lines 0]
    set input $net
    set net [[$stage findITerm X] getNet]
    lassign [$stage getLocation] x y
    set name [$stage getName]
    odb::dbInst_destroy $stage
    set first [odb::dbInst_create $block $inverter "${name}_invert_1"]
    set second [odb::dbInst_create $block $inverter "${name}_invert_2"]
    set middle [odb::dbNet_create $block "${name}_invert_net"]
    $middle setSigType CLOCK
    [$first findITerm A] connect $input
    [$first findITerm Y] connect $middle
    [$second findITerm A] connect $middle
    [$second findITerm Y] connect $net
    foreach inst [list $first $second] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    incr stages
  }
  puts "clock balance: $clock delay line of $stages stages made of inverter pairs"
}

pair_delay_line clk_trk u_scan_mux_trk/u_cell

# The partition's views give its mean register insertion from each clock pin at the slow corner, by the
# transition at the pin.
set channel [open $::env(PARTITION_INSERTION)]
set partition_insertion [dict create]
foreach line [split [string trim [read $channel]] \n] {
  if {[llength $line] != 4 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]]} {
    error "clock balance: $::env(PARTITION_INSERTION) has a line that is no clock, transition, insertion and count: $line"
  }
  dict lappend partition_insertion [lindex $line 0] [lrange $line 1 2]
}
close $channel
foreach clock_name {clk_fmt clk_trk} {
  if {![dict exists $partition_insertion $clock_name] || [llength [dict get $partition_insertion $clock_name]] < 2} {
    error "clock balance: $::env(PARTITION_INSERTION) gives no insertion table for $clock_name"
  }
  puts "clock balance: partition insertion of $clock_name [dict get $partition_insertion $clock_name], from $::env(PARTITION_INSERTION)"
}

foreach {clock clock_name pin_name mux_name insertion} [list \
  fmt clk_fmt clk_fmt u_scan_mux_fmt/u_cell [dict get $partition_insertion clk_fmt] \
  trk clk_trk clk_trk u_scan_mux_trk/u_cell [dict get $partition_insertion clk_trk]] {
  lift_early_leaves $clock $clock_name
  lassign [build_trunk $clock $pin_name $mux_name] root pins
  tune_trunk $clock $clock_name $insertion $root $pins
  set times [lmap entry [register_arrivals $clock_name] {lindex $entry 1}]
  puts [format "clock balance: %s top registers %.3f to %.3f ns" $clock_name [expr {[tcl::mathfunc::min {*}$times] * 1e9}] \
    [expr {[tcl::mathfunc::max {*}$times] * 1e9}]]
}
