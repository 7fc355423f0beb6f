# hold repair on extracted wires
# Each endpoint that eco_find.tcl names gets a delay cell ahead of it, on its own pin alone, where its setup
# slack in this session leaves room for the cell's delay.
# An endpoint that both the native and the shift-mode readings name gets one cell.
set file [open $::env(RESULTS_DIR)/$::eco_hold_list]
set endpoints [lsort -unique [split [string trim [read $file]] "\n"]]
close $file

estimate_parasitics -placement
set master [[ord::get_db] findMaster $::env(ECO_HOLD_CELL)]
set delayed 0
foreach name $endpoints {
  if {$name eq ""} {
    continue
  }
  lassign [split $name " "] inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: endpoint $inst_name is missing"
  }
  set pin [$inst findITerm $pin_name]
  # A macro's bus pin is found by its plain name, a cell's pin behind an escaped instance name.
  set sta_pin [get_pins -quiet "$inst_name/$pin_name"]
  if {$sta_pin eq ""} {
    set sta_pin [get_pins -quiet "$inst_name/[string map {[ \\[ ] \\]} $pin_name]"]
  }
  if {$sta_pin eq ""} {
    error "eco: the timer does not find $inst_name/$pin_name"
  }
  set setup [get_property $sta_pin slack_max]
  if {$setup < $::env(ECO_HOLD_SETUP_ROOM)} {
    puts "eco: $inst_name/$pin_name keeps its hold miss, setup slack $setup ns leaves no room"
    continue
  }
  set net [$pin getNet]
  # a later ECO on the same database numbers on from the cells already there
  incr delayed
  while {[$block findInst "eco_hold_delay_$delayed"] ne "NULL"} {
    incr delayed
  }
  set cell [odb::dbInst_create $block $master "eco_hold_delay_$delayed"]
  set output [odb::dbNet_create $block "eco_hold_net_$delayed"]
  $pin disconnect
  $pin connect $output
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  lassign [$pin getAvgXY] found x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend ::eco_nets [$net getName] [$output getName]
  puts "eco: $inst_name/$pin_name behind eco_hold_delay_$delayed"
}
global_connect
