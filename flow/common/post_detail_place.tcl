# shared tie cells
# The floorplan's tie repair gives every tied pin a tie cell of its own, 568 of them in the partition, most on
# the SRAMs' test and delay pins a few um apart. Tie cells of one kind within TIE_SHARE_REACH um of a kept one
# hand it their loads, up to the kit's fanout limit of 8, and are removed. The spare groups keep their own.
proc tie_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "shared tie cells: [$inst getName] has no output"
}

set block [ord::get_db_block]
set reach [expr {$::env(TIE_SHARE_REACH) * [$block getDbUnitsPerMicron]}]
set removed 0
foreach kind {sg13g2_tielo sg13g2_tiehi} {
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $kind && ![string match spare_* [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend ties [list $inst $x $y]
    }
  }
  set ties [lsort -integer -index 1 $ties]
  set count [llength $ties]
  set taken [lrepeat $count 0]
  for {set index 0} {$index < $count} {incr index} {
    if {[lindex $taken $index]} {
      continue
    }
    lset taken $index 1
    lassign [lindex $ties $index] keeper keeper_x keeper_y
    set net [tie_net $keeper]
    set loads [expr {[llength [$net getITerms]] - 1}]
    for {set other [expr {$index + 1}]} {$other < $count && $loads < 8} {incr other} {
      lassign [lindex $ties $other] inst x y
      if {$x - $keeper_x > $reach} {
        break
      }
      if {[lindex $taken $other] || abs($x - $keeper_x) + abs($y - $keeper_y) > $reach} {
        continue
      }
      set other_net [tie_net $inst]
      set moved {}
      foreach iterm [$other_net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend moved $iterm
        }
      }
      if {$loads + [llength $moved] > 8} {
        continue
      }
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $net
      }
      incr loads [llength $moved]
      lset taken $other 1
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $other_net
      incr removed
    }
  }
}
puts "shared tie cells: $removed removed"

# repair buffers join the supplies
global_connect
