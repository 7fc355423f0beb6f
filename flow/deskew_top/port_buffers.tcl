# port buffers
# Detector pins are wired straight to the partition pin above them, whose own port flop and buffer drive or
# take them, so their buffers are taken out again and the partition pin joins the port's net. Every other port
# keeps its buffer.
estimate_parasitics -placement
buffer_ports
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  if {![string match det_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    set buffer [$iterm getInst]
    if {![regexp {^sg13g2_buf} [[$buffer getMaster] getName]]} {
      continue
    }
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    set inner [expr {$input eq $port_net ? $output : $input}]
    set partition_pins [lmap pin [$inner getITerms] {expr {[$pin getInst] eq $buffer ? [continue] : $pin}}]
    odb::dbInst_destroy $buffer
    foreach pin $partition_pins {
      $pin disconnect
      $pin connect $port_net
    }
    odb::dbNet_destroy $inner
    incr removed
  }
}
if {$removed != 384} {
  error "expected 384 detector port buffers, removed $removed"
}
puts "port buffers: $removed detector buffers taken out"
