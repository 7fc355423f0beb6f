set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# srams by track
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "expected 4 instances of $::env(SRAM_MASTER), found [llength $srams]"
}
# Heights are rounded up to the 0.42 um track grid. Back-to-back pairs stand 2.52 um apart, because the SRAMs'
# n-wells reach their edges and the kit wants 1.8 um of p-well between n-wells of different nets (NW.b1).
set height [expr {[[[$block findInst [lindex $srams 0]] getMaster] getHeight] / double($dbu)}]
set height [expr {ceil($height / 0.42) * 0.42}]
set pair_gap 2.52

# one column in the north-west corner
# From the north: SRAM 3 (MX) faces the north channel, SRAM 2 (R0) sits back to back with it, the shared
# channel follows, then SRAM 1 (MX) faces it and SRAM 0 (R0) faces the track logic below.
set y3 [expr {floor(($core_top - $::env(NORTH_CHANNEL) - $height) / 0.42) * 0.42}]
set y2 [expr {$y3 - $height - $pair_gap}]
set y1 [expr {$y2 - $::env(SRAM_CHANNEL) - $height}]
set y0 [expr {$y1 - $height - $pair_gap}]
set places [list [list $y0 R0] [list $y1 MX] [list $y2 R0] [list $y3 MX]]

foreach name $srams place $places {
  lassign $place y orientation
  place_macro -macro_name $name -location [list $core_left $y] -orientation $orientation -exact
}

