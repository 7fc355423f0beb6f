# cell boxes around the spare group below the clock mux, for the excerpt picture
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(PICTURE_WINDOW) x0 y0 x1 y1
set file [open $::env(PICTURE_BOXES) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set bottom [expr {double([$box yMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  set top [expr {double([$box yMax]) / $dbu}]
  if {$right < $x0 || $left > $x1 || $top < $y0 || $bottom > $y1} {
    continue
  }
  set kind [expr {[string match spare_* [$inst getName]] ? "spare" : [string match u_clock_mux/* [$inst getName]] ? "mux" : "cell"}]
  puts $file "$kind $left $bottom $right $top"
}
close $file
