set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# halos
# A hard blockage over each macro and its halo keeps global placement out of the halo too, where rows alone
# bind only the legalizer. It is made after macro placement, which would count the macro twice.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set margin_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
  set margin_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
  odb::dbBlockage_create $block [expr {max([$box xMin] - $margin_x, [$core xMin])}] [expr {[$box yMin] - $margin_y}] \
    [expr {[$box xMax] + $margin_x}] [expr {min([$box yMax] + $margin_y, [$core yMax])}]
}
