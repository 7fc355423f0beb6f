# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and supply pins
# The TopMetal1 straps are the partition's supply pins. The top repeats their pitch and offset, so its own
# straps land on them.
set pitch $::env(SUPPLY_STRAP_PITCH)
set offset $::env(SUPPLY_STRAP_OFFSET)
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $pitch -offset $offset \
  -spacing [expr {$pitch / 2.0 - 2.2}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# srams
# Their supply pins stand upright on Metal4, so Metal5 straps cross them and reach the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -spacing 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
