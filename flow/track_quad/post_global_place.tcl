source $::env(FLOW_LIBRARY)/common/post_global_place.tcl

# scan port buffers
# The flow buffers the ports before global placement, while the scan ports are still tied off, so each scan
# port gets its own buffer here, once its chain is stitched.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set count 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} {
    continue
  }
  set port_net [$bterm getNet]
  set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set drivers [lmap iterm [$port_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set members [expr {$input ? $loads : $drivers}]
  if {[llength [$port_net getITerms]] == 1 && [regexp {^sg13g2_buf} [[[[lindex $members 0] getInst] getMaster] getName]]} {
    continue
  }
  set name "scan_port_buffer_$count"
  incr count
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {min([$pin_box yMin], [[$block getCoreArea] yMax] - 4000)}]
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block "${name}_net"]
  if {$input} {
    foreach load $loads {
      $load disconnect
      $load connect $inner
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $inner
  }
  puts "scan port buffer: [$bterm getName]"
}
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

source $::env(FLOW_LIBRARY)/common/spares.tcl
