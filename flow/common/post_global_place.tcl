source $::env(FLOW_LIBRARY)/common/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set domains [scan_domains]

# scan registers by domain
set members [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {[dict exists $domains $root]} {
    set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu}]
    set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0 / $dbu}]
    dict lappend members $root [list $inst $x $y]
  }
}

# The input buffer that buffer_ports put on a scan input, if any, is where the chain starts.
proc chain_input {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    [$block findBTerm "scan_in\[$index\]"] connect $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_buf} [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  return $net
}

# The scan output is tied low until stitching, perhaps behind an output buffer. The tie is replaced by the chain.
proc chain_output {index net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set sink [$bterm getNet]
  set pin $bterm
  while {$sink ne "NULL"} {
    set driver [$sink getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set pin [[$driver getInst] findITerm A]
    set sink [$pin getNet]
  }
  $pin disconnect
  $pin connect $net
  if {$sink ne "NULL" && [llength [$sink getITerms]] <= 1 && [llength [$sink getBTerms]] == 0} {
    foreach iterm [$sink getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $sink
  }
}

proc q_net {inst} {
  set block [ord::get_db_block]
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# stitch by location
# Each domain is cut into upright strips, one a chain, and each strip is walked in bands of 40 um from
# north to south, turning at the end of every band.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {root chains} $domains {
  if {![dict exists $members $root]} {
    error "scan: no registers found on clock root $root"
  }
  set registers [lsort -real -index 1 [dict get $members $root]]
  set count [llength $registers]
  set strips [llength $chains]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set chain [lindex $chains $strip]
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set ordered {}
    foreach entry [lrange $registers $first $last] {
      lassign $entry inst x y
      set band [expr {int($y / 40.0)}]
      lappend ordered [list $inst [expr {-$band}] [expr {$band % 2 ? -$x : $x}]]
    }
    set ordered [lsort -real -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]
    set previous [chain_input $chain]
    foreach entry $ordered {
      set inst [lindex $entry 0]
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [q_net $inst]
    }
    chain_output $chain $previous
    set line "chain $chain domain $root registers [llength $ordered] first [[lindex $ordered 0 0] getName] last [[lindex $ordered end 0] getName]"
    puts "scan: $line"
    puts $report $line
  }
}
close $report

# Port buffers came after the power grid, so their supply pins are joined here.
global_connect
