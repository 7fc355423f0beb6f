set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# Pins stand on the 0.48 um track grid of the vertical layers.
proc place_row {names edge start step {layers Metal2}} {
  upvar height height
  set y [expr {$edge eq "south" ? 0.4 : $height - 0.4}]
  set x $start
  set index 0
  foreach name $names {
    set x_track [expr {round($x / 0.48) * 0.48}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $name -layer $layer -location [list $x_track $y] -pin_size {0.2 0.8} -force_to_die_boundary
    set x [expr {$x + $step}]
    incr index
  }
}

proc bus {name low high} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# detector, south edge
# Each track's 24 pins fill the middle of its own quarter of the edge, tracks 0 to 3 from west to east.
set quarter [expr {$width / 4.0}]
for {set track 0} {$track < 4} {incr track} {
  set names [concat \
    [bus det_bits [expr {2 * $track}] [expr {2 * $track + 1}]] \
    [bus det_count [expr {2 * $track}] [expr {2 * $track + 1}]] \
    [bus det_error [expr {8 * $track}] [expr {8 * $track + 7}]] \
    [list "det_dropout\[$track\]"] \
    [bus det_phase [expr {10 * $track}] [expr {10 * $track + 9}]] \
    [list "det_locked\[$track\]"]]
  set step 4.8
  set start [expr {($track + 0.5) * $quarter - 0.5 * $step * ([llength $names] - 1)}]
  place_row $names south $start $step
}

# clocks, centre of the north edge
set middle [expr {$width / 2.0}]
place_row {clk_fmt clk_trk} north [expr {$middle - 2.88}] 2.88

# north signal pins over the east column
# The SRAMs block every vertical layer below Metal5, so a pin above them could reach the logic only through
# the north channel. They are spread over the column's width, and Metal2 and Metal4 alternate, so that pins on
# one layer keep at least one free track between them.
set sram [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set column_left [expr {$core_left + [$sram getWidth] / double($dbu) + $::env(SRAM_HALO)}]
set names [concat [bus rd_data 0 63] [bus rd_address 0 7] rd_enable rst_fmt_n {scan_in[3]} {scan_out[3]} \
  rst_trk_n [bus rd_column_trk 0 11] rd_column_valid \
  [bus est_velocity 0 17] [bus est_interval 0 47] [bus est_strobe 0 3] \
  cfg_select cfg_write [bus cfg_address 0 7] [bus cfg_wdata 0 15] [bus cfg_rdata 0 15] \
  [bus pos_column 0 47] [bus pos_first 0 47] [bus pos_locked 0 3] \
  scan_en scan_mode [bus scan_in 0 2] [bus scan_out 0 2]]
set step [expr {($width - $column_left - 9.6) / ([llength $names] - 1)}]
place_row $names north [expr {$column_left + 4.8}] $step {Metal2 Metal4}
