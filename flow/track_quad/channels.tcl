source $::env(FLOW_LIBRARY)/common/halos.tcl
source $::env(FLOW_LIBRARY)/track_quad/channel_geometry.tcl

# Global placement keeps out of the channels, so that no cell there joins logic beyond the far side of an SRAM.
# The blockages are soft and are removed after global placement, so that legalization can still use the
# channels for the ties and for buffers that repair puts on the SRAM nets.
set blocked {}
foreach channel $channels {
  lassign $channel inst side y0 y1 x1
  set band [list [$core xMin] [expr {$y0 + $halo_y}] $x1 [expr {$y1 - $halo_y}]]
  if {[lsearch -exact $blocked $band] < 0} {
    set blockage [odb::dbBlockage_create $block {*}$band]
    $blockage setSoft
    lappend blocked $band
  }
}
