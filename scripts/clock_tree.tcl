source [file join [file dirname [info script]] flat_load.tcl]

# sinks
# Register clock pins and the SRAMs' clock pins of every level. Clock gates are part of the tree, not sinks.
set sinks [all_registers -clock_pins]
foreach sram [get_cells -hierarchical -filter "ref_name == $::env(FLAT_SRAM)"] {
  set name [get_full_name $sram]
  foreach pin {A_CLK B_CLK} {
    lappend sinks [get_pins "$name/$pin"]
  }
}
sta::worst_slack_cmd max

# latest arrival of the rising edge at each sink, by clock, from the clock's source port
proc late_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} {
      continue
    }
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

set arrivals {}
foreach pin [lsort -unique $sinks] {
  dict for {clock time} [late_arrivals $pin] {
    set name [get_full_name $pin]
    set level [expr {[regexp {^(u_quad\d+)/} $name -> quad] ? $quad : "top"}]
    dict lappend arrivals $clock [list $time $level $name]
  }
}

foreach clock $::env(CLOCK_TREE_CLOCKS) {
  if {![dict exists $arrivals $clock]} {
    puts "CLOCK $clock 0 none none"
    continue
  }
  set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
  foreach level [lsort -unique [lmap entry $sorted {lindex $entry 1}]] {
    set mine [lsearch -all -inline -index 1 $sorted $level]
    puts [format "SINKS %s %s %d %.3f %.3f %s %s" $clock $level [llength $mine] [lindex $mine 0 0] [lindex $mine end 0] \
      [lindex $mine 0 2] [lindex $mine end 2]]
  }
  set earliest [lindex $sorted 0 0]
  set latest [lindex $sorted end 0]
  puts [format "CLOCK %s %d %.3f %.3f" $clock [llength $sorted] $latest [expr {$latest - $earliest}]]
}
