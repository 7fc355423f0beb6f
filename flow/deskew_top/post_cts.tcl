# scan clock into the ring
# In shift mode clk_scan reaches the ring's registers through the ring's short tree about 1.75 ns before the
# registers of the other domains, and the port registers must lie within 1.2 ns of their mean arrival. Delay
# cells on the ring mux's clk_scan input take up the difference in shift mode alone, and clk_ring keeps its
# own path in the functional modes.
set block [ord::get_db_block]
set mux [$block findInst u_scan_mux_ring/u_cell]
if {$mux eq "NULL"} {
  error "the ring's scan clock mux is missing"
}
set sink [$mux findITerm A1]
set net [$sink getNet]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
$sink disconnect
for {set stage 1} {$stage <= $::env(SCAN_CLOCK_DELAY_CELLS)} {incr stage} {
  set cell [odb::dbInst_create $block $master "scan_clock_delay_$stage"]
  set next [odb::dbNet_create $block "scan_clock_delay_net_$stage"]
  $next setSigType CLOCK
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $next
  $cell setLocation {*}[$mux getLocation]
  $cell setPlacementStatus PLACED
  set net $next
}
$sink connect $net
puts "post cts: $::env(SCAN_CLOCK_DELAY_CELLS) delay cells on clk_scan ahead of the ring's clock mux"

source $::env(FLOW_LIBRARY)/common/post_cts.tcl
