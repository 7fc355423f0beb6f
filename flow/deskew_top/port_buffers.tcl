# port buffers
# Every port keeps the buffer that buffer_ports gives it. The detector buffers land in the rows south of the
# partitions, between each port and the partition pin above it.
estimate_parasitics -placement
buffer_ports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# inputs that buffer_ports passes over
# buffer_ports skips an input under case analysis and one whose net placement has already buffered. The timing
# models take the chip's driver into lumped pin capacitance, which a long wire from the pin breaks, so every
# such input gets a buffer at its pin and the long wire is driven from inside.
set master [[ord::get_db] findMaster sg13g2_buf_4]
set reach [expr {round(50.0 * $dbu)}]
set core [$block getCoreArea]
set count 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getIoType] ne "INPUT" || [string match {clk_*} [$port getName]]} {
    continue
  }
  set port_box [$port getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set farthest 0
  foreach load [$net getITerms] {
    set load_box [$load getBBox]
    set distance [expr {abs(([$load_box xMin] + [$load_box xMax]) / 2 - $port_x) + abs(([$load_box yMin] + [$load_box yMax]) / 2 - $port_y)}]
    set farthest [expr {max($farthest, $distance)}]
  }
  if {$farthest <= $reach} {
    continue
  }
  incr count
  set buffer [odb::dbInst_create $block $master "port_input_$count"]
  set inner [odb::dbNet_create $block "port_input_net_$count"]
  foreach load [$net getITerms] {
    $load disconnect
    $load connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  set x [expr {min(max($port_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($port_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "port buffers: [$port getName] reached a load [expr {$farthest / $dbu}] um away, buffered at its pin"
}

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
