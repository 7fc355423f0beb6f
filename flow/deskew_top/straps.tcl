# straps over the partitions
# pdngen stops the top's straps short of each partition. Each strap is carried on over the partition, on its
# own supply pin, down into the stub below it and up into the top's strap, so they join by overlap. The stub
# below feeds the detector port buffers' rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(2 * $::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "track_quad"} {
    continue
  }
  set origin_x [[$inst getBBox] xMin]
  set origin_y [[$inst getBBox] yMin]
  set top [[$inst getBBox] yMax]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set count 0
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal1" || [$box yMax] - [$box yMin] < 100 * $dbu} {
          continue
        }
        odb::dbSBox_create $swire [$box getTechLayer] [expr {$origin_x + [$box xMin]}] [expr {max($origin_y - $reach, 0)}] \
          [expr {$origin_x + [$box xMax]}] [expr {$top + $reach}] STRIPE
        incr count
      }
    }
    puts "straps: [$inst getName] $net_name carried over $count pins"
  }
}
