source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FLOW_LIBRARY)/common/fastroute.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(ECO_SRAM_OUTPUT_REACH) * $dbu}]
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

remove_fillers
global_route -start_incremental

# sram outputs
# The placer's estimate takes an SRAM output's route straight over the SRAMs, but the route runs round them,
# so a capture register placed beyond an SRAM's edge loaded an output past its 64 fF at sign-off. Every
# output whose nearest load lies farther than the reach gets a buffer at its pin.
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
  }
}
set touched {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set below [expr {[$inst getOrient] eq "R0"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [centre [$iterm getBBox]] pin_x pin_y
    set nearest ""
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst} {
        continue
      }
      lassign [centre [$load getBBox]] load_x load_y
      set distance [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq "" || $nearest <= $reach} {
      continue
    }
    set y [expr {$below ? $pin_y - $halo - 4 * $dbu : $pin_y + $halo + 4 * $dbu}]
    set name "eco_[string map {/ _ [ _ ] _} [$inst getName]]_[[$iterm getMTerm] getName]"
    insert_buffer -buffer_cell $::env(ECO_BUFFER) -net [$net getName] \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name
    puts [format "eco: %s/%s, nearest load %.0f um away, buffered" [$inst getName] [[$iterm getMTerm] getName] \
      [expr {double($nearest) / $dbu}]]
    lappend touched $net
  }
}
puts "eco: [llength $touched] SRAM outputs buffered"

# Only the new buffers move, so that no other wire is broken.
foreach inst $unchanged {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
global_connect

foreach net $touched {
  foreach load [$net getITerms] {
    set buffer [$load getInst]
    if {[string match eco_* [$buffer getName]]} {
      foreach pin [$buffer getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getWire] ne "NULL"} {
          odb::dbWire_destroy [[$pin getNet] getWire]
        }
      }
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUTPUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT)].sdc
