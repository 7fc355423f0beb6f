# spare cells
# Groups of spare gates stand on a grid over the logic area, so that a metal-only fix finds every kind within
# half a diagonal of the grid pitch. They come after global placement, where the grid can avoid the macros, and
# before legalization, which packs them among the logic. Every input of a group is tied low by its own tie cell.
# The gates and their tie nets are dont_touch, so repair neither sizes nor removes them. The flops are left free,
# because the tree builder stops on a dont_touch register, and each flop's tie cell is its own, so that the
# tie nets of the gates stay untouched.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set keepout [expr {round($::env(SPARE_KEEPOUT) * $dbu)}]
set tie_master [$db findMaster $::env(SPARE_TIE)]
set group_masters [lmap name $::env(SPARE_CELLS) {$db findMaster $name}]
set flop_master [$db findMaster $::env(SPARE_FLOP)]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# keep-outs
# macros and partitions with their halos, and hard placement blockages
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc spare_blocked {blocked x0 y0 x1 y1} {
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Free stretches of every row segment that overlaps the box x0 y0 x1 y1, clipped to it, as
# {start end y0 y1 orient}. A row is cut into several segments at one height where partitions or macros stand.
proc spare_stretches {block blocked x0 y0 x1 y1 site_width} {
  set stretches {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set free [list [list [expr {max($x0, [$box xMin])}] [expr {min($x1, [$box xMax])}]]]
    foreach keepout $blocked {
      lassign $keepout bx0 by0 bx1 by1
      if {$by0 >= [$box yMax] || $by1 <= [$box yMin]} {
        continue
      }
      set cut {}
      foreach stretch $free {
        lassign $stretch a b
        if {$bx1 <= $a || $bx0 >= $b} {
          lappend cut $stretch
          continue
        }
        if {$bx0 > $a} {
          lappend cut [list $a $bx0]
        }
        if {$bx1 < $b} {
          lappend cut [list $bx1 $b]
        }
      }
      set free $cut
    }
    foreach stretch $free {
      lassign $stretch a b
      # snap inwards to the row's sites
      set a [expr {[$box xMin] + ($a - [$box xMin] + $site_width - 1) / $site_width * $site_width}]
      set b [expr {[$box xMin] + ($b - [$box xMin]) / $site_width * $site_width}]
      lappend stretches [list $a $b [$box yMin] [$box yMax] [$row getOrient]]
    }
  }
  return $stretches
}

# The place in the box nearest its centre where a group of the given width fits, as {x y orient}, or nothing.
proc spare_spot {block blocked x0 y0 x1 y1 width site_width} {
  set centre_x [expr {($x0 + $x1) / 2}]
  set centre_y [expr {($y0 + $y1) / 2}]
  set best {}
  set best_distance 0
  foreach stretch [spare_stretches $block $blocked $x0 $y0 $x1 $y1 $site_width] {
    lassign $stretch a b row_y0 row_y1 orient
    if {$b - $a < $width} {
      continue
    }
    set start [expr {$centre_x - $width / 2}]
    set start [expr {$a + ($start - $a) / $site_width * $site_width}]
    set start [expr {min(max($start, $a), $b - $width)}]
    set distance [expr {abs($start + $width / 2 - $centre_x) + abs(($row_y0 + $row_y1) / 2 - $centre_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $start $row_y0 $orient]
      set best_distance $distance
    }
  }
  return $best
}

proc spare_tie {block master name} {
  set tie [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return [list $tie $net]
}

proc spare_inputs {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    }
  }
}

# Cells of one group side by side in one row from x, each PLACED for legalization to settle.
proc spare_place {cells x y orient} {
  foreach cell $cells {
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set x [expr {$x + [[$cell getMaster] getWidth]}]
  }
}

# One group, its cells named spare_<label>_<position>_<cell>. Its flops, and the flop that every other group adds, come last with a
# tie of their own.
proc spare_group {block label masters flop_master tie_master} {
  lassign [spare_tie $block $tie_master "spare_${label}_tie"] tie net
  lappend ::spare_kept $tie $net
  set cells [list $tie]
  set flops {}
  foreach master $masters {
    if {[$master isSequential]} {
      lappend flops $master
      continue
    }
    set cell [odb::dbInst_create $block $master "spare_${label}_[llength $cells]_[string map {sg13g2_ {}} [$master getName]]"]
    spare_inputs $cell $net
    lappend ::spare_kept $cell
    lappend cells $cell
  }
  if {$flop_master ne ""} {
    lappend flops $flop_master
  }
  if {[llength $flops]} {
    lassign [spare_tie $block $tie_master "spare_${label}_flop_tie"] flop_tie flop_net
    lappend cells $flop_tie
    foreach master $flops {
      set flop [odb::dbInst_create $block $master "spare_${label}_[llength $cells]_[string map {sg13g2_ {}} [$master getName]]"]
      spare_inputs $flop $flop_net
      lappend cells $flop
    }
  }
  return $cells
}

proc spare_width {cells} {
  set width 0
  foreach cell $cells {
    incr width [[$cell getMaster] getWidth]
  }
  return $width
}

set ::spare_kept {}
set group_width 0
foreach master [concat [list $tie_master $tie_master $flop_master] $group_masters] {
  incr group_width [$master getWidth]
}

# grid
# The core is cut into equal squares of at most the pitch. Each square gets one group, at the free place in its rows nearest the square's centre, so that a
# keep-out or a row cut by a partition moves the group but never drops it. A square with no row room is left
# out. Every other group has a flop.
set report [open $::env(REPORTS_DIR)/spares.txt w]
set index 0
set placed {}
set centres {}
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
set square_x [expr {[$core dx] / $columns}]
set square_y [expr {[$core dy] / $lines}]
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + $column * $square_x}]
    set y [expr {[$core yMin] + $line * $square_y}]
    set spot [spare_spot $block $blocked $x $y [expr {$x + $square_x}] [expr {$y + $square_y}] $group_width $site_width]
    if {$spot eq ""} {
      continue
    }
    lassign $spot start row_y orient
    set flop [expr {$index % 2 ? $flop_master : ""}]
    set cells [spare_group $block $index $group_masters $flop $tie_master]
    spare_place $cells $start $row_y $orient
    lappend placed {*}$cells
    lappend centres [list [expr {$start + [spare_width $cells] / 2}] $row_y]
    puts $report [format "group %d at %.2f %.2f, %d cells" $index [expr {double($start) / $dbu}] \
      [expr {double($row_y) / $dbu}] [llength $cells]]
    incr index
  }
}

# group beside an anchor
# A level may ask for one more group, with its own cells, in the row below the lowest cell of its anchor.
if {[info exists ::env(SPARE_ANCHOR)] && $::env(SPARE_ANCHOR) ne ""} {
  set lowest ""
  set left ""
  foreach inst [$block getInsts] {
    if {[string match $::env(SPARE_ANCHOR) [$inst getName]]} {
      lassign [$inst getLocation] inst_x inst_y
      if {$lowest eq "" || $inst_y < $lowest} {
        set lowest $inst_y
      }
      if {$left eq "" || $inst_x < $left} {
        set left $inst_x
      }
    }
  }
  if {$lowest eq ""} {
    error "spares: the anchor $::env(SPARE_ANCHOR) matches no cell"
  }
  set row {}
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {$lowest - 1 >= [$box yMin] && $lowest - 1 < [$box yMax] && $left >= [$box xMin] && $left < [$box xMax]} {
      set row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$candidate getOrient]]
    }
  }
  if {$row eq ""} {
    error "spares: no row below the anchor $::env(SPARE_ANCHOR)"
  }
  lassign $row row_x0 row_y0 row_x1 row_y1 orient
  set masters [lmap name $::env(SPARE_ANCHOR_CELLS) {$db findMaster $name}]
  set cells [spare_group $block anchor $masters "" $tie_master]
  set start [expr {$row_x0 + ($left - $row_x0) / $site_width * $site_width}]
  spare_place $cells $start $row_y0 $orient
  lappend placed {*}$cells
  lappend centres [list [expr {$start + [spare_width $cells] / 2}] $row_y0]
  puts $report [format "group anchor at %.2f %.2f, %d cells, below %s" [expr {double($start) / $dbu}] \
    [expr {double($row_y0) / $dbu}] [llength $cells] $::env(SPARE_ANCHOR)]
}

# reach
# distance from each logic cell to the nearest group, in a straight line
set farthest 0.0
set farthest_cell ""
set beyond 0
set counted 0
set half_diagonal [expr {hypot($square_x, $square_y) / 2}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach centre $centres {
    lassign $centre group_x group_y
    set distance [expr {hypot($x - $group_x, $y - $group_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq ""} {
    error "spares: no group was placed"
  }
  incr counted
  if {$nearest > $half_diagonal} {
    incr beyond
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
}
puts $report [format "reach farthest %.1f um at %s, %d of %d cells beyond %.1f um" [expr {$farthest / $dbu}] \
  $farthest_cell $beyond $counted [expr {$half_diagonal / $dbu}]]

# inventory
set kinds [dict create]
set area 0.0
foreach cell $placed {
  set master [$cell getMaster]
  dict incr kinds [$master getName]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
dict for {kind count} $kinds {
  puts $report "cells $kind $count"
}
puts $report [format "total %d cells, %.1f um2" [llength $placed] $area]
close $report
puts [format "spares: %d grid groups and %d cells, %.1f um2" $index [llength $placed] $area]

# Supply pins are joined first, because global_connect skips a cell that is already dont_touch.
global_connect
foreach object $::spare_kept {
  $object setDoNotTouch 1
}
