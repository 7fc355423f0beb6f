set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
file mkdir $views
read_db $::env(VIEW_ODB)

# netlists
# Fill cells have neither signal pins nor devices, so both netlists leave them out. Antenna diodes stay in.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap terminal [$master getMTerms] {
      expr {[$terminal getSigType] in {POWER GROUND} ? [continue] : 1}
    }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $views/${design}_power.v

# parasitics
# The database carries the flow's via resistance of 2 ohms a cut from setRC.tcl. Extraction takes the kit's own
# figures from its technology LEF instead.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The rules give nominal capacitance. The slow corner takes 1.12 times it and the fast corner 0.88 times, with the
# same resistance at every corner. adjust_rc scales from the extracted values, not from the last adjustment.
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $views/${design}_$corner.spef
}

# abstract
# The timing models are written in sta sessions without the database, so each level's abstract is written here.
if {[info exists ::env(VIEW_ABSTRACT)] && $::env(VIEW_ABSTRACT)} {
  # The top's straps over the partitions are special wires without pins, since the flow carries them on after
  # pdngen has written the supply pins. Each supply stripe on a layer of VIEW_STRAP_PINS that no pin shape
  # holds gets a pin shape of its own for the abstract, so that the chip's grid can land on it.
  set block [ord::get_db_block]
  set strap_layers [expr {[info exists ::env(VIEW_STRAP_PINS)] ? $::env(VIEW_STRAP_PINS) : ""}]
  foreach net_name {VDD VSS} {
    set terminal [$block findBTerm $net_name]
    set added 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $strap_layers || [$box getWireShapeType] ne "STRIPE"} {
          continue
        }
        set held 0
        foreach bpin [$terminal getBPins] {
          foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getName] eq [$layer getName] && [$shape xMin] <= [$box xMin]
                && [$shape xMax] >= [$box xMax] && [$shape yMin] <= [$box yMin] && [$shape yMax] >= [$box yMax]} {
              set held 1
            }
          }
        }
        if {!$held} {
          set bpin [odb::dbBPin_create $terminal]
          odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          $bpin setPlacementStatus FIRM
          incr added
        }
      }
    }
    puts "views: $net_name stripes given pin shapes for the abstract: $added"
  }
  source [file join [file dirname [info script]] abstract.tcl]
}
