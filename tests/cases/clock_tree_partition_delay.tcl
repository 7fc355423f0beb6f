# thirty delay cells between the top's clk_trk tree and the clk_trk pin of u_quad2
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set pin [[$block findInst u_quad2] findITerm clk_trk]
set box [$pin getBBox]
set previous [$pin getNet]
$pin disconnect
for {set index 0} {$index < 30} {incr index} {
  set cell [odb::dbInst_create $block $master fault_delay_$index]
  $cell setLocation [$box xMin] [expr {[$box yMax] + 4000}]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $previous
  set previous [odb::dbNet_create $block fault_clock_$index]
  [$cell findITerm X] connect $previous
}
$pin connect $previous
write_db $::env(FAULT_OUT)
