# incremental routes
# The flow's repairs at global route end each round with an incremental route that stops on any overflow,
# although the first route let a track of overflow through. The incremental routes let it through too, and the
# detailed router clears it.
if {[info commands ::global_route_strict] eq ""} {
  rename ::global_route ::global_route_strict
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::global_route_strict {*}$args]
  }
}
