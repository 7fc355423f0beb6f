# deskew_top with every track_quad copy linked in from its own netlist, in one sta session and one corner
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design deskew_top

# parasitics
# Each entry is an instance path, empty for the top, and a SPEF file. The file's own divider is used while it is
# read, because a flat layout's names hold slashes that are no hierarchy.
set parasitics_read 0
foreach {path spef} $::env(FLAT_SPEF) {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  sta::set_path_divider /
  incr parasitics_read
}

# constraints
# The clock tree is built, so the SDC propagates the clocks and times ports from the registers' mean arrival.
set ::clock_tree_built 1
source $::env(FLAT_SDC)
