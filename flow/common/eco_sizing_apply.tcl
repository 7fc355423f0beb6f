# sizes on extracted wires
# eco_sizing.tcl names, in a session of its own, the drivers to size up for setup and for load. A driver that
# eco_loads.tcl has just buffered keeps its size. A resized cell is legalized with the new cells, and every
# net on its pins is routed again.
exec $::env(OPENROAD_EXE) -threads 2 -no_init -no_splash -exit $::env(FLOW_LIBRARY)/common/eco_sizing.tcl \
  >& $::env(LOG_DIR)/5_4_eco_sizing.log
set file [open $::env(RESULTS_DIR)/5_4_eco_loads.txt]
set buffered_drivers [lmap line [split [string trim [read $file]] "\n"] { lindex [split $line " "] 0 }]
close $file
set file [open $::env(RESULTS_DIR)/5_4_eco_sizing.txt]
set sizes [split [string trim [read $file]] "\n"]
close $file
set resized 0
foreach line $sizes {
  if {$line eq ""} {
    continue
  }
  lassign [split $line " "] inst_name master_name
  if {$inst_name in $buffered_drivers} {
    continue
  }
  set inst [$block findInst $inst_name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: $inst_name or $master_name is missing"
  }
  puts "eco: $inst_name from [[$inst getMaster] getName] to $master_name"
  $inst swapMaster $master
  unset -nocomplain existing($inst_name)
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend ::eco_nets [$net getName]
    }
  }
  incr resized
}
puts "eco: $resized cells sized up"
set ::eco_resized $resized

# buffers for weak gates
# Each gate that eco_sizing.tcl names drives its loads through a buffer beside it. Its nets are routed again.
set file [open $::env(RESULTS_DIR)/5_4_eco_sizing_buffers.txt]
set weak [split [string trim [read $file]] "\n"]
close $file
set master [[ord::get_db] findMaster $::env(ECO_LOAD_BUFFER)]
set inserted 0
foreach line $weak {
  if {$line eq ""} {
    continue
  }
  lassign [split $line " "] inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: weak gate $inst_name is missing"
  }
  set driver [$inst findITerm $pin_name]
  set net [$driver getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  incr inserted
  set buffer [odb::dbInst_create $block $master "eco_setup_buffer_$inserted"]
  set output [odb::dbNet_create $block "eco_setup_net_$inserted"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  lassign [$driver getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::eco_nets [$net getName] [$output getName]
  lappend ::eco_load_outputs "eco_setup_buffer_$inserted/X"
  puts "eco: $inst_name/$pin_name drives its [llength $loads] loads through eco_setup_buffer_$inserted"
}
global_connect
