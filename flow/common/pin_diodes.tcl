# diodes beside the gates that check_antennas can't see
# A macro's LEF gives no gate area and no wire inside it, so the flow's antenna check passes nets whose metal,
# added to the macro's own, breaks the kit's ratio in the GDS. Each level names those gate pins, and the ports
# whose nets continue in the level above, in its diode_pins.tcl, and each gets an sg13g2_antennanp on its net. A buffer that a later repair puts ahead of
# such a pin leaves the diode on the driver's side, so the ECO stage adds diodes again on the routed database.
# A diode within 60 um counts, because the rows below an SRAM are full and the legalizer moved diodes up to
# 55 um from their pins.
source $::env(FLOW_LIBRARY)/$::env(DESIGN_NAME)/diode_pins.tcl
set ::diode_reach 60.0

proc is_port {pin} {
  string match *dbBTerm $pin
}

proc pin_name {pin} {
  if {[is_port $pin]} {
    return [$pin getName]
  }
  return [[$pin getInst] getName]/[[$pin getMTerm] getName]
}

proc pin_center {pin} {
  set box [$pin getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# distance in um from a pin to the nearest diode on its net, or -1 with none
proc diode_distance {pin} {
  lassign [pin_center $pin] x y
  set nearest -1
  foreach sink [[$pin getNet] getITerms] {
    if {[[[$sink getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    lassign [pin_center $sink] diode_x diode_y
    set distance [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest < 0} {
    return -1
  }
  return [expr {$nearest / 1000.0}]
}

# Each new diode starts on the pin, just outside a macro's edge or in the core's nearest row, and the legalizer
# moves it to the nearest free site. Returns the nets that got one.
proc add_pin_diodes {pins prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set height [$master getHeight]
  set width [$master getWidth]
  set nets {}
  foreach pin $pins {
    set distance [diode_distance $pin]
    if {$distance >= 0 && $distance <= $::diode_reach} {
      continue
    }
    set count 0
    while {[$block findInst "${prefix}_$count"] ne "NULL"} {
      incr count
    }
    set diode [odb::dbInst_create $block $master "${prefix}_$count"]
    lassign [pin_center $pin] x y
    if {[is_port $pin]} {
      set core [$block getCoreArea]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    } elseif {[[[$pin getInst] getMaster] isBlock]} {
      set box [[$pin getInst] getBBox]
      set edges [list [expr {$y - [$box yMin]}] bottom [expr {[$box yMax] - $y}] top \
        [expr {$x - [$box xMin]}] left [expr {[$box xMax] - $x}] right]
      switch [lindex [lsort -stride 2 -integer -index 0 $edges] 1] {
        bottom { set y [expr {[$box yMin] - $height}] }
        top { set y [$box yMax] }
        left { set x [expr {[$box xMin] - $width}] }
        right { set x [$box xMax] }
      }
    } else {
      set box [[$pin getInst] getBBox]
      set x [$box xMax]
      set y [$box yMin]
    }
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$pin getNet]
    lappend nets [[$pin getNet] getName]
  }
  return $nets
}

# every named pin with its nearest diode, and the farthest of them
proc report_pin_diodes {pins file} {
  set report [open $file w]
  set farthest 0.0
  set missing 0
  foreach pin $pins {
    set distance [diode_distance $pin]
    puts $report [format "%-60s %8.2f" [pin_name $pin] $distance]
    if {$distance < 0} {
      incr missing
    } elseif {$distance > $farthest} {
      set farthest $distance
    }
  }
  close $report
  puts [format "pin diodes: %d pins, %d without a diode, farthest diode %.2f um" [llength $pins] $missing $farthest]
  list $missing $farthest
}
