# diodes beside the ports
# Every signal and clock port gets an sg13g2_antennanp in a row at its pin before global placement, LOCKED,
# so that the placer leaves it the room beside the pin. It joins the port's net at global route, after the
# repairs (global_route.tcl), so that no port buffer comes between the pin and its diode.
proc port_diode_rows {block height edge depth} {
  set core [$block getCoreArea]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set from_edge [expr {$edge eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
    if {$from_edge < $depth * $height} {
      lappend rows [list $from_edge [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    }
  }
  lsort -integer -index 0 $rows
}

proc place_port_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]
  set height [$master getHeight]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set farthest 0
  set count 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$port getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set edge [expr {[$box yMin] > $middle ? "north" : "south"}]
    set target [expr {(($pin_x - $width / 2 - [$core xMin]) / $site) * $site + [$core xMin]}]
    set best ""
    foreach row [port_diode_rows $block $height $edge 8] {
      lassign $row from_edge row_y row_x0 row_x1 orient
      if {$best ne "" && $from_edge >= [lindex $best 0]} {
        break
      }
      for {set step 0} {$step * $site < 40000} {incr step} {
        set found 0
        foreach x [list [expr {$target - $step * $site}] [expr {$target + $step * $site}]] {
          if {$x < $row_x0 || $x + $width > $row_x1} {
            continue
          }
          set free 1
          foreach span [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
              set free 0
              break
            }
          }
          if {$free} {
            set cost [expr {$from_edge + abs($x - $target)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $x $row_y $orient]
            }
            set found 1
            break
          }
        }
        if {$found} {
          break
        }
      }
    }
    if {$best eq ""} {
      error "port diodes: no room beside [$port getName]"
    }
    lassign $best cost x y orient
    set diode [odb::dbInst_create $block $master port_antenna_$count]
    odb::dbStringProperty_create $diode port [$port getName]
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus LOCKED
    dict lappend taken $y [list $x [expr {$x + $width}]]
    set farthest [expr {max($farthest, $cost)}]
    incr count
  }
  puts [format "port diodes: %d placed, farthest %.2f um from its pin's x in the edge row" $count \
    [expr {$farthest / double([$block getDbUnitsPerMicron])}]]
}

# The diodes join their ports' nets.
proc connect_port_diodes {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst port]
    if {$property eq "NULL"} {
      continue
    }
    set port [$block findBTerm [$property getValue]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "port diodes: [$inst getName] names no port with a net"
    }
    set pin [$inst findITerm A]
    if {[$pin getNet] ne "NULL"} {
      continue
    }
    $pin connect [$port getNet]
    incr count
  }
  puts "port diodes: $count joined their ports' nets"
}
