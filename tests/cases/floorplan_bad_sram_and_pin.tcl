# SRAM 1 turned to R0 and det_bits[0] moved to the north edge, both against the floorplan
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set sram [$block findInst [lindex [lsort -dictionary $srams] 1]]
set corner [list [[$sram getBBox] xMin] [[$sram getBBox] yMin]]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setLocation {*}$corner

set bterm [$block findBTerm {det_bits[0]}]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set top [[$block getDieArea] yMax]
odb::dbBox_create $bpin $layer 100000 [expr {$top - 800}] 100200 $top
$bpin setPlacementStatus FIRM
