# The grid is checked on the floorplan, where the SRAMs are the only placed instances, because cells that
# global placement left off their rows show as open shapes.
read_db $::env(CHECK_ODB)
set failed 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "ci grid: $net is not one connected grid ($message)"
    incr failed
  } else {
    puts "ci grid: $net connects every placed supply pin"
  }
}
exit [expr {$failed > 0}]
