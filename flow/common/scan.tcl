# Clock roots are found by walking back from a register's clock pin through buffers, inverters and clock gates.
# The net where the walk stops names the register's domain.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $name]} {
      set input [[$driver getInst] findITerm A]
    } elseif {[regexp {^sg13g2_s?lgcp} $name]} {
      set input [[$driver getInst] findITerm CLK]
    } else {
      return [$net getName]
    }
    set net [$input getNet]
  }
  return ""
}

# SCAN_DOMAINS pairs each clock root net with its chains, for example "clk_trk:0,1,2 clk_fmt:3".
proc scan_domains {} {
  set domains [dict create]
  foreach entry $::env(SCAN_DOMAINS) {
    lassign [split $entry :] root chains
    dict set domains $root [split $chains ,]
  }
  return $domains
}

proc scan_excluded {name} {
  foreach pattern [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
