# The SRAM's LEF gives the gate area of its inputs but not the wire inside the macro, so the flow's repair can
# leave a net to an SRAM input over the kit's limit in the GDS. Every input of an SRAM gets a diode beside it,
# the tied ones too, since a tie cell can stand 60 um away and serve nine pins.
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
  return $pins
}
