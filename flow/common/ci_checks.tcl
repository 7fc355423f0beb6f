foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set mode $::env(CHECK_MODE)
set failed 0

# constraints of the mode
# Object names that match nothing are reported by OpenSTA as warnings and counted from the log afterwards.
read_sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)/$mode.sdc
estimate_parasitics -placement

# check_setup writes nothing when every endpoint is constrained and every register has a clock.
set report $::env(REPORTS_DIR)/check_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
set findings [string trim [read [set channel [open $report]]]]
close $channel

# spare flops
# A spare flop's clock pin is tied low until a metal-only fix uses it, so OpenSTA lists it as unclocked. Such a
# pin is taken out of the findings only when its net is driven by a tie cell of a spare group.
set kept {}
set unclocked {}
set spares 0
set section ""
foreach line [split $findings "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ unclocked register/latch pins?\.$} $line]} {
    set section unclocked
    continue
  }
  if {$section eq "unclocked" && [regexp {^\s+(\S+)$} $line -> name]} {
    set pin [$block findITerm $name]
    set net [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {[string match spare_* $name] && $driver ne "NULL" && [string match spare_* [[$driver getInst] getName]]
        && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
      incr spares
    } else {
      lappend unclocked $line
    }
    continue
  }
  set section ""
  lappend kept $line
}
if {[llength $unclocked]} {
  lappend kept "Warning: There are [llength $unclocked] unclocked register/latch pins." {*}$unclocked
}
set findings [string trim [join $kept "\n"]]
puts "ci $mode: $spares spare flop clock pins tied low, not counted as unclocked"
if {$findings ne ""} {
  incr failed
  puts "ci $mode: check_setup reports\n$findings"
}
puts "ci $mode: check_setup [expr {$findings eq "" ? "clean" : "not clean"}]"

# macros
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  set problems {}
  if {![$macro isFixed]} {
    lappend problems "not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "off the manufacturing grid"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$next xMax] && [$box xMax] > [$next xMin]
        && [$box yMin] < [$next yMax] && [$box yMax] > [$next yMin]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  if {[llength $problems]} {
    incr failed
    puts "ci $mode: macro [$macro getName] [join $problems {, }]"
  }
}
puts "ci $mode: [llength $macros] macros checked"

# supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} {
        puts "ci $mode: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
puts "ci $mode: $open unconnected supply pins"
if {$open} {
  incr failed
}
puts "ci $mode: [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed > 0}]
