source $::env(FLOW_LIBRARY)/track_quad/channel_geometry.tcl

proc snap {value grid} {
  return [expr {int(floor(double($value) / $grid)) * $grid}]
}

proc rows_between {block x0 x1 y0 y1} {
  set found {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      lappend found [$box yMin]
    }
  }
  return [lsort -integer -unique $found]
}

# The cells on an SRAM's signal pins, each with the x of its pin, as ties and others.
proc pin_cells {inst placed_name} {
  upvar $placed_name placed
  set ties {}
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $pin in {A_CLK B_CLK}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [dict exists $placed [$cell getName]]} {
        continue
      }
      dict set placed [$cell getName] 1
      if {[regexp {^sg13g2_tie} [[$cell getMaster] getName]]} {
        lappend ties [list $pin_x $cell]
      } else {
        lappend others [list $pin_x $cell]
      }
    }
  }
  return [list $ties $others]
}

# Each cell goes to the first of the given rows, nearest first, with room at its pin's x, and else to the end
# of the nearest row.
proc beside_pins {entries rows left site_width depth} {
  set row_end [dict create]
  foreach row_y $rows {
    dict set row_end $row_y $left
  }
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry pin_x cell
    set width [[$cell getMaster] getWidth]
    set target [snap [expr {max($pin_x - $width / 2, $left)}] $site_width]
    set spot ""
    foreach row_y [lrange $rows 0 [expr {$depth - 1}]] {
      if {[dict get $row_end $row_y] <= $target} {
        set spot $row_y
        break
      }
    }
    if {$spot eq ""} {
      set spot [lindex $rows 0]
      set target [dict get $row_end $spot]
    }
    $cell setLocation $target $spot
    $cell setPlacementStatus FIRM
    dict set row_end $spot [expr {$target + $width}]
  }
}

# sram interface cells
# They are placed once the rows are cut, since cut_rows leaves whole any row that holds a placed cell. Ties stay
# in the channel beside their pins. Every other cell on an SRAM signal pin (the write and read
# request registers and the read capture registers) is placed at the channel's mouth in the east column, and
# the placer arranges the logic behind it from there. All are FIRM until global placement ends.
set placed [dict create]
set used [dict create]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set reach [expr {round(75.0 * $dbu)}]
set read_buffers 0
foreach channel $channels {
  lassign $channel inst side y0 y1 mouth_x
  lassign [pin_cells $inst placed] ties others
  set interface [lmap entry $others {lindex $entry 1}]

  # buffers on far read outputs
  # A read output more than 75 um from the channel's mouth gets a buffer beside its pin. Its wire along the
  # channel to the capture register at the mouth loaded the SRAM past its 64 fF at the slow corner. Outputs
  # 83 to 136 um out came within 2 fF of that limit in some builds and not in others, as the route to the
  # capture register varied, whereas those within 65 um stayed under 37 fF of wire.
  set buffers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match {B_DOUT*} [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {$mouth_x - $pin_x < $reach} {
      continue
    }
    incr read_buffers
    set buffer [odb::dbInst_create $block $buffer_master "read_buffer_$read_buffers"]
    set inner [odb::dbNet_create $block "read_buffer_net_$read_buffers"]
    $iterm disconnect
    $iterm connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
    lappend buffers [list $pin_x $buffer]
  }

  # ties and read buffers in the rows nearest the pins
  set rows [rows_between $block [$core xMin] $mouth_x [expr {$y0 + $halo_y}] [expr {$y1 - $halo_y}]]
  if {$side eq "south"} {
    set rows [lreverse $rows]
  }
  beside_pins [concat $ties $buffers] $rows [$core xMin] $site_width 4

  # interface cells in every other row of the east column, nearest the channel's middle first
  set middle [expr {($y0 + $y1) / 2}]
  set column_x [snap [expr {$mouth_x + $site_width - 1}] $site_width]
  set rows {}
  foreach row_y [rows_between $block $column_x [$core xMax] [$core yMin] [$core yMax]] {
    lappend rows [list [expr {abs($row_y - $middle)}] $row_y]
  }
  set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
  set pitch [snap [expr {round(20.16 * $dbu)}] $site_width]
  set per_row 5
  set index 0
  foreach row_y $rows {
    if {$index >= [llength $interface]} {
      break
    }
    set neighbour 0
    foreach taken [dict keys $used] {
      if {abs($taken - $row_y) < 2 * $row_height} {
        set neighbour 1
      }
    }
    if {$neighbour} {
      continue
    }
    dict set used $row_y 1
    for {set slot 0} {$slot < $per_row && $index < [llength $interface]} {incr slot} {
      set cell [lindex $interface $index]
      $cell setLocation [expr {$column_x + $slot * $pitch}] $row_y
      $cell setPlacementStatus FIRM
      incr index
    }
  }
  puts [format "channel of %s: %d ties and %d read buffers in the channel, %d interface cells at its mouth" \
    [$inst getName] [llength $ties] [llength $buffers] [llength $interface]]
}

# The lowest SRAM faces the south band. Its registers stand beside its pins there, because the placer drew its
# read capture registers up the east column towards the north edge, and the routes round the SRAM then loaded
# its outputs past their 64 fF.
set lowest [lindex $srams 0]
lassign [pin_cells $lowest placed] ties others
set rows [lreverse [rows_between $block [$core xMin] [[$lowest getBBox] xMax] [$core yMin] \
  [expr {[[$lowest getBBox] yMin] - $halo_y}]]]
beside_pins $others $rows [$core xMin] $site_width 6
puts [format "%s: %d interface cells beside its pins in the south band" [$lowest getName] [llength $others]]

source $::env(FLOW_LIBRARY)/track_quad/port_diodes.tcl
place_port_diodes
