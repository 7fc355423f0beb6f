# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap offset from the partition's pins
# The top's TopMetal1 straps continue the partitions' own straps, which are the partitions' supply pins, and join
# them by overlap. The offset is taken from the westmost VSS pin of the partition's abstract.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch $::env(SUPPLY_STRAP_PITCH)
set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set master [[ord::get_db] findMaster track_quad]
set centres {}
foreach mpin [[$master findMTerm VSS] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "TopMetal1"} {
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
}
set partition_centre [lindex [lsort -real $centres] 0]
set offset [expr {fmod($::env(PARTITION_WEST) + $partition_centre - $core_west, $pitch)}]
puts "pdn: TopMetal1 straps at pitch $pitch, offset $offset from the core's west edge"

# rails and supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $pitch -offset $offset \
  -spacing [expr {$pitch / 2.0 - 2.2}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
