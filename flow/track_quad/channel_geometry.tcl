set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo_x [expr {round($::env(SRAM_HALO) * $dbu)}]
set halo_y [expr {round($::env(SRAM_HALO) * $dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# srams from south to north
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend srams [list [[$inst getBBox] yMin] $inst]
  }
}
set srams [lmap entry [lsort -integer -index 0 $srams] {lindex $entry 1}]

# channels
# An SRAM placed MX has its pins on its north edge, one placed R0 on its south edge. The lowest SRAM faces the
# track logic, every other one a channel that is open only to the east column. The north channel's edge is the
# core's, and it is counted a halo beyond it, so that every band below is the channel less its halos.
set channels {}
for {set index 0} {$index < [llength $srams]} {incr index} {
  set inst [lindex $srams $index]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set above [lindex $srams [expr {$index + 1}]]
    set y0 [$box yMax]
    set y1 [expr {$above eq "" ? [$core yMax] + $halo_y : [[$above getBBox] yMin]}]
    set side north
  } elseif {$index > 0} {
    set y0 [[[lindex $srams [expr {$index - 1}]] getBBox] yMax]
    set y1 [$box yMin]
    set side south
  } else {
    continue
  }
  lappend channels [list $inst $side $y0 $y1 [expr {[$box xMax] + $halo_x}]]
}
