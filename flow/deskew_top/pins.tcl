set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set south 0.4
set north [expr {$height - 0.4}]

proc place_pin_at {name x y} {
  set x_track [expr {round($x / 0.48) * 0.48}]
  place_pin -pin_name $name -layer Metal2 -location [list $x_track $y] -pin_size {0.2 0.8} -force_to_die_boundary
}

proc place_row {names y start step} {
  set x $start
  foreach name $names {
    place_pin_at $name $x $y
    set x [expr {$x + $step}]
  }
}

proc bus {name low high} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# ring, west end of the south edge
set names [concat [bus ring_in_data 0 7] ring_in_valid [bus ring_out_data 0 7] ring_out_valid]
place_row $names $south 8.0 1.92

# detector, south edge
# Each detector pin stands exactly below the same pin of the partition that serves its track.
# Partition p will stand at PARTITION_WEST plus p pitches, so its pins are known before it is placed.
set master [[ord::get_db] findMaster track_quad]
set fields {det_bits 2 det_count 2 det_error 8 det_dropout 1 det_phase 10 det_locked 1}
for {set quad 0} {$quad < 4} {incr quad} {
  set origin [expr {$::env(PARTITION_WEST) + $quad * $::env(PARTITION_PITCH)}]
  foreach {field bits} $fields {
    for {set bit 0} {$bit < 4 * $bits} {incr bit} {
      set pin [$master findMTerm "$field\[$bit\]"]
      set box [lindex [[lindex [$pin getMPins] 0] getGeometry] 0]
      set x [expr {$origin + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      place_pin_at "$field\[[expr {4 * $bits * $quad + $bit}]\]" $x $south
    }
  }
}

# formatter, east end of the south edge
set names [concat [bus fmt_data 0 63] [bus fmt_erasure 0 15] [bus fmt_column 0 11] fmt_valid fmt_ready]
place_row $names $south [expr {$width - 20.0 - 0.96 * [llength $names]}] 0.96

# clocks, resets and test, centre of the north edge
set names [concat clk_ring clk_fmt clk_nat clk_leg clk_scan rst_trk_n rst_fmt_n rst_ring_n scan_mode scan_en \
  [bus scan_in 0 18] [bus scan_out 0 18]]
place_row $names $north [expr {$width / 2.0 - 0.96 * [llength $names] / 2.0}] 0.96
