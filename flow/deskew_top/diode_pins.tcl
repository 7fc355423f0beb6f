# The partition's abstract has no antenna values, so check_antennas sees neither the gates behind its inputs
# nor the drivers behind its outputs. Each such net needs a diode at its gate end: beside the partition pin for
# an input, and beside every top gate that a partition output drives.
# Detector inputs are left out. Their only wire at the top runs about 15 um from the port buffer in the south
# rows to the pin, far below any antenna ratio.
proc diode_pins {} {
  set pins {}
  set inputs 0
  foreach partition [[ord::get_db_block] getInsts] {
    if {![[$partition getMaster] isBlock]} {
      continue
    }
    set partition_box [$partition getBBox]
    foreach pin [$partition getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set direction [[$pin getMTerm] getIoType]
      if {$direction eq "INPUT"} {
        if {[[$pin getBBox] yMin] <= [$partition_box yMin]} {
          continue
        }
        lappend pins $pin
        incr inputs
      } elseif {$direction eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          if {![$sink isInputSignal] || [[[$sink getInst] getMaster] getType] in {BLOCK CORE_ANTENNACELL}} {
            continue
          }
          lappend pins $sink
        }
      }
    }
  }
  if {$inputs != 4 * 76} {
    error "expected 304 partition inputs off the south edge, found $inputs"
  }
  return $pins
}
