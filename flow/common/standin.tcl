set design $::env(STANDIN_DESIGN)
set work $::env(STANDIN_DIR)
file mkdir $work
set failures {}

proc judge {ok line failure} {
  global failures
  puts "standin $line"
  if {!$ok} {
    lappend failures $failure
    puts "standin FAIL $failure"
  }
}

proc microns {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

# libraries and the abstract
foreach lef $::env(STANDIN_KIT_LEFS) {
  read_lef $lef
}
read_lef $::env(STANDIN_LEF)
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  puts "standin FAIL $::env(STANDIN_LEF) holds no macro $design"
  exit 1
}

# chip stand-in
# The margin is a whole number of Metal2 and Metal3 pitches, so the block's pins keep their place on the tracks.
# FIRM is odb's name for DEF's FIXED. A block built in odb must be announced to the timer before
# initialize_floorplan accepts it.
set margin [expr {round($::env(STANDIN_MARGIN) * $dbu)}]
set chip [odb::dbChip_create $db $tech standin]
set block [odb::dbBlock_create $chip standin]
set die_x [expr {[$master getWidth] + 2 * $margin}]
set die_y [expr {[$master getHeight] + 2 * $margin}]
set inst [odb::dbInst_create $block $master u_block]
$inst setOrient R0
$inst setOrigin $margin $margin
$inst setPlacementStatus FIRM
ord::design_created
initialize_floorplan -site CoreSite -die_area "0 0 [microns $die_x] [microns $die_y]" \
  -core_area "10 10 [microns [expr {$die_x - 10 * $dbu}]] [microns [expr {$die_y - 10 * $dbu}]]"
make_tracks
puts "standin die [microns $die_x] by [microns $die_y] um, $design at ([microns $margin], [microns $margin]) R0"

# one net and one chip pin for each signal port
set ports {}
foreach terminal [$master getMTerms] {
  if {[$terminal getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$terminal getName]
  set net [odb::dbNet_create $block $name]
  [$inst findITerm $name] connect $net
  set pin [odb::dbBTerm_create $net $name]
  $pin setIoType [$terminal getIoType]
  lappend ports $name
}
puts "standin [llength $ports] signal ports of $design"

# The chip's pins keep 2 um apart, against 0.96 um between the block's densest ports, so those ports are reached
# by routes that jog on Metal3 to Metal5 rather than by straight lines.
place_pins -hor_layers $::env(STANDIN_HORIZONTAL) -ver_layers $::env(STANDIN_VERTICAL) -min_distance 2

# chip grid on TopMetal2
# The straps run east to west over the whole die, and the block's TopMetal1 supply pins take a TopVia2 wherever
# a strap of their net crosses them.
add_global_connection -net VDD -inst_pattern u_block -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern u_block -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
set strap_pitch $::env(STANDIN_STRAP_PITCH)
set strap_width $::env(STANDIN_STRAP_WIDTH)
define_pdn_grid -name chip -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid chip -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $::env(STANDIN_STRAP_OFFSET) \
  -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -extend_to_boundary
define_pdn_grid -name block -macro -instances u_block -voltage_domains CORE
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen
puts "standin grid: TopMetal2 straps $strap_width um wide at a pitch of $strap_pitch um for each net"

# vias on every supply pin
# The rectangles of a supply pin that share their x span form one strap of the abstract.
set origin [$inst getOrigin]
foreach net_name {VDD VSS} {
  set straps {}
  foreach pin [[$master findMTerm $net_name] getMPins] {
    foreach box [$pin getGeometry] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set x_min [expr {[lindex $origin 0] + [$box xMin]}]
      set x_max [expr {[lindex $origin 0] + [$box xMax]}]
      dict lappend straps "$x_min $x_max" [list [expr {[lindex $origin 1] + [$box yMin]}] [expr {[lindex $origin 1] + [$box yMax]}]]
    }
  }
  set vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      set via_layers [lmap part [$via getBoxes] {[$part getTechLayer] getName}]
      if {"TopVia2" in $via_layers} {
        lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  set bare {}
  set landed 0
  set counts {}
  dict for {span rows} $straps {
    lassign $span x_min x_max
    set count 0
    foreach via $vias {
      lassign $via x y
      if {$x < $x_min || $x > $x_max} {
        continue
      }
      foreach row $rows {
        if {$y >= [lindex $row 0] && $y <= [lindex $row 1]} {
          incr count
          break
        }
      }
    }
    incr landed $count
    lappend counts $count
    if {!$count} {
      lappend bare [microns [expr {($x_min + $x_max) / 2 - [lindex $origin 0]}]]
    }
  }
  set counts [lsort -integer $counts]
  judge [expr {![llength $bare] && $landed == [llength $vias]}] "grid $net_name: [dict size $straps] TopMetal1 straps of\
    the abstract with [lindex $counts 0] to [lindex $counts end] TopVia2 vias each, $landed of [llength $vias] vias on them" \
    "$net_name straps of the abstract without a via at x = [join $bare {, }]"

  # vias along each chip strap
  set spans {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        set count 0
        foreach via $vias {
          if {[lindex $via 1] >= [$box yMin] && [lindex $via 1] <= [$box yMax]} {
            incr count
          }
        }
        lappend spans [list [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $count]
      }
    }
  }
  puts "standin grid $net_name: TopVia2 vias along each TopMetal2 strap (y in um):\
    [join [lmap span [lsort -real -index 0 $spans] {join $span :}] {, }]"
}

# signal routes
# Congestion is let through, so that the detailed router names a port that it cannot reach. The log check fails the
# run on the congestion warning instead.
set_routing_layers -signal $::env(STANDIN_ROUTING_LAYERS)
set start [clock milliseconds]
global_route -guide_file $work/route.guide -verbose -allow_congestion
set global_time [expr {([clock milliseconds] - $start) / 1000.0}]

set start [clock milliseconds]
detailed_route -output_drc $work/route_drc.rpt -verbose 1
puts "standin route: global route [format %.1f $global_time] s, detailed route\
  [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s"
set unrouted {}
foreach name $ports {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
judge [expr {![llength $unrouted] && [design_is_routed -verbose]}] \
  "route: [expr {[llength $ports] - [llength $unrouted]}] of [llength $ports] ports routed" \
  "ports left unrouted: [join $unrouted {, }]"

# The router's checks pass over fixed shapes alone, such as the grid's and the abstract's, so they judge the chip
# grid only where a route meets it.
set route_markers $work/route_check.rpt
drt::check_drc -output_file $route_markers -marker_name route
set count [llength [lsearch -all [split [read [set channel [open $route_markers]]] \n] "violation type:*"]]
close $channel
judge [expr {$count == 0}] "route: $count markers of the router's checks after detailed route" \
  "the routed stand-in has $count markers of the router's checks"
write_db $work/standin.odb

if {[llength $failures]} {
  puts "CHECK standin FAIL [join $failures {; }]"
  exit 1
}
puts "CHECK standin PASS"
