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

# The row that holds y, as its box and orientation, or nothing.
proc spare_row {block y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
    }
  }
  return {}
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
# Points that would put a group on a keep-out or past a row's end are left out. Every other group has a flop.
set report [open $::env(REPORTS_DIR)/spares.txt w]
set index 0
set placed {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set row [spare_row $block $y]
    if {$row eq ""} {
      continue
    }
    lassign $row row_x0 row_y0 row_x1 row_y1 orient
    set start [expr {$row_x0 + ($x - $row_x0) / $site_width * $site_width}]
    if {$start + $group_width > $row_x1
        || [spare_blocked $blocked $start $row_y0 [expr {$start + $group_width}] $row_y1]} {
      continue
    }
    set flop [expr {$index % 2 ? $flop_master : ""}]
    set cells [spare_group $block $index $group_masters $flop $tie_master]
    spare_place $cells $start $row_y0 $orient
    lappend placed {*}$cells
    puts $report [format "group %d at %.2f %.2f, %d cells" $index [expr {double($start) / $dbu}] \
      [expr {double($row_y0) / $dbu}] [llength $cells]]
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
  set row [spare_row $block [expr {$lowest - 1}]]
  lassign $row row_x0 row_y0 row_x1 row_y1 orient
  set masters [lmap name $::env(SPARE_ANCHOR_CELLS) {$db findMaster $name}]
  set cells [spare_group $block anchor $masters "" $tie_master]
  set start [expr {$row_x0 + ($left - $row_x0) / $site_width * $site_width}]
  spare_place $cells $start $row_y0 $orient
  lappend placed {*}$cells
  puts $report [format "group anchor at %.2f %.2f, %d cells, below %s" [expr {double($start) / $dbu}] \
    [expr {double($row_y0) / $dbu}] [llength $cells] $::env(SPARE_ANCHOR)]
}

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
