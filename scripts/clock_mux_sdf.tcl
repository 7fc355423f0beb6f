foreach lib $::env(MUX_LIBS) {
  read_liberty $lib
}
read_verilog $::env(MUX_NETLIST)
link_design deskew_top

# parasitics
# The path divider stays at its default while the SPEF is read, so that sta maps the file's divider onto its own.
read_spef $::env(MUX_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    dict set unannotated $name 1
  }
}

# nets of the cut without parasitics, by their drivers
set nets {}
foreach name $::env(MUX_INSTANCES) {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set net [$pin net]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
}
foreach net [lsort -unique $nets] {
  foreach driver [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
    if {[dict exists $unannotated [get_full_name $driver]]} {
      puts "UNANNOTATED [get_full_name $net]"
    }
  }
}

# constraints
set ::clock_tree_built 1
source $::env(MUX_SDC)
# The SDF carries no derates, so they are removed before the arrivals below, which the simulation must reproduce.
unset_timing_derate

# pad to clk_trk
# clk_trk is generated at the merge gate, so its arrivals at the scan mux output are those of the pad clock.
sta::redirect_string_begin
report_arrival -digits 4 u_scan_mux_trk/u_cell/X
set arrivals [sta::redirect_string_end]
set fall [expr {[[sta::find_clock $::trk_source] time fall] * 1e9}]
foreach line [split $arrivals "\n"] {
  if {[regexp {^\(clk_trk \^\) r ([0-9.]+):([0-9.]+)} $line -> early late]} {
    puts "ARRIVAL $::trk_source rise $early $late"
  } elseif {[regexp {^\(clk_trk v\) r \S+ f ([0-9.]+):([0-9.]+)} $line -> early late]} {
    puts [format "ARRIVAL %s fall %.4f %.4f" $::trk_source [expr {$early - $fall}] [expr {$late - $fall}]]
  }
}

if {$::env(MUX_SDF) ne ""} {
  write_sdf -divider / -digits 4 -no_timestamp -no_version $::env(MUX_SDF)
  puts "SDF $::env(MUX_SDF)"
}
