# The SRAM's LEF gives the gate area of its inputs but not the wire inside the macro, so the flow's repair can
# leave a net to an SRAM input over the kit's limit in the GDS. Every input of an SRAM gets a diode beside it,
# the tied ones too, since a tie cell can stand 60 um away and serve nine pins.
# Every port gets one beside it as well. The top's wire reaches a port on the port's layer or above, and the
# top's router may join its own diodes only from Metal5, so a gate in here, or a top gate that an output
# drives, would carry the top's metal and this level's up to the port's layer with no diode. A diode that this
# level's short route joins at the port counts from the port's layer.
proc diode_pins {} {
  set pins {}
  foreach sram [[ord::get_db_block] getInsts] {
    if {![[$sram getMaster] isBlock]} {
      continue
    }
    foreach pin [$sram getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || ![$pin isInputSignal]} {
        continue
      }
      lappend pins $pin
    }
  }
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    lappend pins $port
  }
  return $pins
}
