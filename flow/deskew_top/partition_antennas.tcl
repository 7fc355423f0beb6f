# The partition's abstract has no antenna values, so check_antennas sees neither the gates behind its inputs
# nor the drivers behind its outputs. Each such net gets a diode at its gate end: beside the partition pin for
# an input, and beside every top gate that a partition output drives.
proc add_partition_antenna {net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diode [odb::dbInst_create $block $master "partition_antenna_[incr ::partition_antenna_count]"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

# partition pins
# Detector inputs are left out. Their only wire at the top runs about 15 um from the port buffer in the south
# rows to the pin, far below any antenna ratio.
set block [ord::get_db_block]
set ::partition_antenna_count 0
set input_diodes 0
set output_diodes 0
foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock]} {
    continue
  }
  set partition_box [$partition getBBox]
  foreach pin [$partition getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin_box [$pin getBBox]
    set direction [[$pin getMTerm] getIoType]
    if {$direction eq "INPUT"} {
      if {[$pin_box yMin] <= [$partition_box yMin]} {
        continue
      }
      add_partition_antenna $net [$pin_box xMin] [$partition_box yMax]
      incr input_diodes
    } elseif {$direction eq "OUTPUT"} {
      foreach sink [$net getITerms] {
        set gate [$sink getInst]
        if {![$sink isInputSignal] || [[$gate getMaster] getType] in {BLOCK CORE_ANTENNACELL}} {
          continue
        }
        set gate_box [$gate getBBox]
        add_partition_antenna $net [$gate_box xMax] [$gate_box yMin]
        incr output_diodes
      }
    }
  }
}
puts "partition antennas: $input_diodes beside partition inputs, $output_diodes beside gates that partitions drive"
if {$input_diodes != 4 * 76} {
  error "expected 304 partition inputs off the south edge, found $input_diodes"
}

global_connect
detailed_placement
check_placement -verbose
