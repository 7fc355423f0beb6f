source $::env(FLOW_LIBRARY)/common/halos.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# srams from south to north
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend srams [list [[$inst getBBox] yMin] $inst]
  }
}
set srams [lmap entry [lsort -integer -index 0 $srams] {lindex $entry 1}]

# channels
# An SRAM placed MX has its pins on its north edge, one placed R0 on its south edge. The lowest SRAM faces the
# track logic, every other one a channel that is open only to the east column. The north channel's edge is the
# core's, and it is counted a halo beyond it, so that every band below is the channel less its halos.
set channels {}
for {set index 0} {$index < [llength $srams]} {incr index} {
  set inst [lindex $srams $index]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set above [lindex $srams [expr {$index + 1}]]
    set y0 [$box yMax]
    set y1 [expr {$above eq "" ? [$core yMax] + $halo_y : [[$above getBBox] yMin]}]
    set side north
  } elseif {$index > 0} {
    set y0 [[[lindex $srams [expr {$index - 1}]] getBBox] yMax]
    set y1 [$box yMin]
    set side south
  } else {
    continue
  }
  lappend channels [list $inst $side $y0 $y1 [expr {[$box xMax] + $halo_x}]]
}

# Global placement keeps out of the channels, so that no cell there joins logic beyond the far side of an SRAM.
# The blockages are soft and are removed after global placement, so that legalization can still use the
# channels for the ties and for buffers that repair puts on the SRAM nets.
set blocked {}
foreach channel $channels {
  lassign $channel inst side y0 y1 x1
  set band [list [$core xMin] [expr {$y0 + $halo_y}] $x1 [expr {$y1 - $halo_y}]]
  if {[lsearch -exact $blocked $band] < 0} {
    set blockage [odb::dbBlockage_create $block {*}$band]
    $blockage setSoft
    lappend blocked $band
  }
}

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

# sram interface cells
# Ties stay in the channel beside their pins. Every other cell on an SRAM signal pin (the write and read
# request registers and the read capture registers) is placed at the channel's mouth in the east column, and
# the placer arranges the logic behind it from there. All are FIRM until global placement ends.
set placed [dict create]
set used [dict create]
foreach channel $channels {
  lassign $channel inst side y0 y1 mouth_x
  set ties {}
  set interface {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $pin in {A_CLK B_CLK}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [dict exists $placed [$cell getName]]} {
        continue
      }
      dict set placed [$cell getName] 1
      if {[regexp {^sg13g2_tie} [[$cell getMaster] getName]]} {
        set pin_box [$iterm getBBox]
        lappend ties [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $cell]
      } else {
        lappend interface $cell
      }
    }
  }

  # ties in the rows nearest the pins
  set rows [rows_between $block [$core xMin] $mouth_x [expr {$y0 + $halo_y}] [expr {$y1 - $halo_y}]]
  if {$side eq "south"} {
    set rows [lreverse $rows]
  }
  set row_end [dict create]
  foreach row_y $rows {
    dict set row_end $row_y [$core xMin]
  }
  foreach entry [lsort -integer -index 0 $ties] {
    lassign $entry pin_x cell
    set width [[$cell getMaster] getWidth]
    set target [snap [expr {$pin_x - $width / 2}] $site_width]
    set spot ""
    foreach row_y [lrange $rows 0 3] {
      if {[dict get $row_end $row_y] <= $target} {
        set spot $row_y
        break
      }
    }
    if {$spot eq ""} {
      set spot [lindex $rows 0]
      set target [dict get $row_end $spot]
    }
    $cell setLocation [expr {max($target, [$core xMin])}] $spot
    $cell setPlacementStatus FIRM
    dict set row_end $spot [expr {$target + $width}]
  }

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
  puts [format "channel of %s: %d ties in the channel, %d interface cells at its mouth" \
    [$inst getName] [llength $ties] [llength $interface]]
}
