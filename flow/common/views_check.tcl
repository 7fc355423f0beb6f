set design $::env(VIEW_DESIGN)
set views $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
set failures {}

proc judge {ok line failure} {
  global failures
  puts "views $line"
  if {!$ok} {
    lappend failures $failure
    puts "views FAIL $failure"
  }
}

# every file of the level
foreach name $::env(VIEW_FILES) {
  set path $views/$name
  set size [expr {[file exists $path] ? [file size $path] : 0}]
  judge [expr {$size > 0}] "$name: $size bytes" "$name is missing or empty"
}

# abstract
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "CHECK views FAIL $design.lef holds no macro $design"
  exit 1
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set lef_pins {}
set supply_pins {}
set shape_layers {}
foreach terminal [$master getMTerms] {
  set layers {}
  foreach pin [$terminal getMPins] {
    foreach box [$pin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  lappend shape_layers {*}$layers
  if {![llength $layers]} {
    judge 0 "pin [$terminal getName] has no shape" "pin [$terminal getName] of $design.lef has no shape"
  }
  if {[$terminal getSigType] in {POWER GROUND}} {
    lappend supply_pins "[$terminal getName] on [join $layers {, }]"
  } else {
    dict set lef_pins [$terminal getName] $layers
  }
}
set obstructed {}
foreach box [$master getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}
set obstructed [lsort -unique $obstructed]
lappend shape_layers {*}$obstructed
judge [expr {[llength $supply_pins] >= 2}] "$design.lef: [format %.2f [expr {double([$master getWidth]) / $units}]] by\
  [format %.2f [expr {double([$master getHeight]) / $units}]] um, [dict size $lef_pins] signal pins, supply\
  [join $supply_pins {; }]" "$design.lef has no supply pins"
foreach layer $::env(VIEW_OBSTRUCTED) {
  judge [expr {$layer in $obstructed}] "$design.lef: $layer obstructed" "$design.lef leaves $layer unobstructed"
}
foreach layer $::env(VIEW_FREE) {
  judge [expr {$layer ni $shape_layers}] "$design.lef: no shape on $layer" "$design.lef has shapes on $layer"
}

# timing models, one corner each
define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach library $::env(CHECK_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
foreach corner {slow typ fast} {
  foreach library $::env(VIEW_LIBERTY_[string toupper $corner]) {
    read_liberty -corner $corner $views/$library.lib
    set cell [get_lib_cells $library/$design]
    set roles {}
    set clocks {}
    foreach arcs [$cell timing_arc_sets] {
      dict incr roles [$arcs role]
      if {[$arcs role] eq "setup"} {
        lappend clocks [[$arcs from] name]
      }
    }
    set clocks [lsort -unique $clocks]
    set lib_pins {}
    foreach port [get_lib_pins $library/$design/*] {
      if {![$port is_bus] && ![$port is_pwr_gnd]} {
        lappend lib_pins [$port name]
      }
    }
    set lib_pins [lsort -unique $lib_pins]
    set counts [lmap role {setup hold {Reg Clk to Q} {min clock tree path} {max clock tree path}} {
      expr {[dict exists $roles $role] ? [dict get $roles $role] : 0}
    }]
    judge [expr {[lindex $counts 0] && [lindex $counts 1] && [lindex $counts 2] && [lindex $counts 3] && [lindex $counts 4]}] \
      "$library.lib: [join $counts /] setup/hold/clock-to-output/insertion min/max arcs, setup to [join $clocks {, }]" \
      "$library.lib lacks setup, hold, clock-to-output or insertion arcs"
    foreach clock $::env(VIEW_CLOCKS) {
      judge [expr {$clock in $clocks}] "$library.lib: setup arcs to $clock" "$library.lib has no setup arc to $clock"
    }
    set missing [lmap pin [dict keys $lef_pins] { expr {$pin in $lib_pins ? [continue] : $pin} }]
    set extra [lmap pin $lib_pins { expr {[dict exists $lef_pins $pin] ? [continue] : $pin} }]
    judge [expr {![llength $missing] && ![llength $extra]}] "$library.lib: [llength $lib_pins] signal pins, those of the abstract" \
      "$library.lib and $design.lef differ in pins: [lrange [concat $missing $extra] 0 4]"
  }
}

# netlist
read_verilog $views/$design.v
link_design $design
set ports [lmap term [[ord::get_db_block] getBTerms] {
  expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}
}]
set missing [lmap pin [dict keys $lef_pins] { expr {$pin in $ports ? [continue] : $pin} }]
set extra [lmap pin $ports { expr {[dict exists $lef_pins $pin] ? [continue] : $pin} }]
judge [expr {![llength $missing] && ![llength $extra]}] \
  "$design.v: [llength [get_cells *]] instances, [llength $ports] signal ports, those of the abstract" \
  "$design.v and $design.lef differ in ports: [lrange [concat $missing $extra] 0 4]"

# netlist with supplies
# Every instance of the plain netlist is in it, and each one connects to both VDD and VSS.
proc instances {path} {
  set channel [open $path]
  set statements [split [read $channel] \;]
  close $channel
  set found {}
  foreach statement $statements {
    if {[regexp {^\s*(\S+)\s+(\S+)\s*\(} $statement -> cell name] && $cell ni {module input output inout wire assign}} {
      dict set found $name [expr {[string match *(VDD)* $statement] && [string match *(VSS)* $statement]}]
    }
  }
  return $found
}
set plain [instances $views/$design.v]
set powered [instances $views/${design}_power.v]
set unpowered [dict keys [dict filter $powered value 0]]
set missing [lmap name [dict keys $plain] { expr {[dict exists $powered $name] ? [continue] : $name} }]
judge [expr {![llength $missing] && ![llength $unpowered] && [dict size $plain] == [dict size $powered]}] \
  "${design}_power.v: [dict size $powered] instances, each on VDD and VSS" \
  "${design}_power.v differs from $design.v or leaves instances off a supply: [lrange [concat $missing $unpowered] 0 4]"

# parasitics
# A driver with no load (a clock tree's dummy loads, unused outputs) needs no parasitics and is not counted.
proc has_load {driver} {
  set found 0
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {$pin ne $driver && [$pin is_load]} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}
foreach corner {slow typ fast} {
  read_spef -corner $corner $views/${design}_$corner.spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set bare {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      set driver [sta::find_pin $name]
      if {$driver eq "NULL" || [has_load $driver]} {
        lappend bare $name
      }
    }
  }
  judge [expr {![llength $bare]}] "${design}_$corner.spef: every loaded net annotated" \
    "${design}_$corner.spef leaves [llength $bare] nets unannotated, first [lindex $bare 0]"
}

# constraints of the mode
set sdc $views/${design}_$mode.sdc
set channel [open $sdc]
set commands [lsort -unique [lmap line [split [read $channel] \n] {
  expr {[regexp {^([a-z_]+)} $line -> command] ? $command : [continue]}
}]]
close $channel
set foreign [lmap command $commands {
  expr {$command in {source if foreach proc set read_sdc read_verilog} ? $command : [continue]}
}]
judge [expr {![llength $foreign]}] "${design}_$mode.sdc: commands [join $commands {, }]" \
  "${design}_$mode.sdc runs $foreign"
puts "views reading ${design}_$mode.sdc"
read_sdc $sdc
set defined [lmap clock [all_clocks] { get_name $clock }]
foreach clock $::env(VIEW_SDC_CLOCKS) {
  judge [expr {$clock in $defined}] "${design}_$mode.sdc: clock $clock" "${design}_$mode.sdc defines no $clock"
}

if {[llength $failures]} {
  puts "CHECK views FAIL $design $mode: [lindex $failures 0]"
  exit 1
}
puts "CHECK views PASS $design $mode"
