# load repair on extracted wires
# Placement and the tree step repair loads on estimated wires, and an extracted net can come out heavier: a
# SRAM output led round the SRAM's edge, or a register that fans out across the partition. A session of its
# own extracts the routed wires and names the drivers near their limit and the endpoints near a hold miss
# (eco_find.tcl). The extraction stays out of this session, whose detailed route stopped on wires it could
# not read after one. Each named driver gets a buffer beside it that takes all its loads. Clock nets are
# left to the tree.
exec $::env(OPENROAD_EXE) -threads 2 -no_init -no_splash -exit $::env(FLOW_LIBRARY)/common/eco_find.tcl \
  >& $::env(LOG_DIR)/5_4_eco_find.log
exec $::env(OPENROAD_EXE) -threads 2 -no_init -no_splash -exit $::env(FLOW_LIBRARY)/common/eco_find_shift.tcl \
  >& $::env(LOG_DIR)/5_4_eco_find_shift.log
set file [open $::env(RESULTS_DIR)/5_4_eco_loads.txt]
set drivers [split [string trim [read $file]] "\n"]
close $file

set master [[ord::get_db] findMaster $::env(ECO_LOAD_BUFFER)]
set buffered 0
foreach name $drivers {
  if {$name eq ""} {
    continue
  }
  lassign [split $name " "] inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: driver $inst_name is missing"
  }
  set driver [$inst findITerm $pin_name]
  set net [$driver getNet]
  if {[$net getSigType] eq "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  incr buffered
  while {[$block findInst "eco_load_buffer_$buffered"] ne "NULL"} {
    incr buffered
  }
  set buffer [odb::dbInst_create $block $master "eco_load_buffer_$buffered"]
  set output [odb::dbNet_create $block "eco_load_net_$buffered"]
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
  lappend ::eco_load_outputs "eco_load_buffer_$buffered/X"
  puts "eco: $inst_name/$pin_name drives its [llength $loads] loads through eco_load_buffer_$buffered"
}
global_connect
