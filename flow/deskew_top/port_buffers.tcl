# port buffers
# Every port keeps the buffer that buffer_ports gives it. The detector buffers land in the rows south of the
# partitions, between each port and the partition pin above it.
estimate_parasitics -placement
buffer_ports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partition outputs
# A partition drives its ports through small buffers, and a net that crosses the north strip from a partition
# pin to the register file or the aligner is over a millimetre long. Each output pin off the south edge gets a
# buffer of its own just beyond the partition's 10 um halo, so the long wire is driven from the top's side.
set master [[ord::get_db] findMaster sg13g2_buf_4]
set halo [expr {round(10.5 * $dbu)}]
set count 0
foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock]} {
    continue
  }
  set partition_box [$partition getBBox]
  foreach pin [$partition getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$pin isOutputSignal]} {
      continue
    }
    set pin_box [$pin getBBox]
    if {[$pin_box yMin] <= [$partition_box yMin]} {
      continue
    }
    incr count
    set buffer [odb::dbInst_create $block $master "partition_output_$count"]
    set inner [odb::dbNet_create $block "partition_output_net_$count"]
    $pin disconnect
    $pin connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
    $buffer setLocation [$pin_box xMin] [expr {[$partition_box yMax] + $halo}]
    $buffer setPlacementStatus PLACED
  }
}
puts "port buffers: $count partition outputs buffered beside the partition"
