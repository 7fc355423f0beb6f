source $::env(FLOW_LIBRARY)/common/post_global_place.tcl

# port buffers
# They come after the scan chains are stitched, so that the scan ports, tied off until then, get theirs too.
estimate_parasitics -placement
buffer_ports
global_connect

# release the channels
# Legalization and every later repair may now use the channels, for the ties and for buffers on SRAM nets.
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "channels released: $released cells, $removed soft blockages"
