# release 1.2: the routed release 1.1 top with the clock select hold added by a functional ECO
# The patched RTL and constraints are made in build/eco/src by make eco-source.
design = "designs/deskew_top_eco.json"

[files]
synth = "build/deskew_top_eco/synth/deskew_top.v"
odb = "build/deskew_top_eco/final/deskew_top.odb"
gds = "build/deskew_top_eco/final/deskew_top.gds"

# The ECO's start is the release 1.1 top that final-deskew_top rebuilds from this checkout's unchanged design files.
[frozen]
start = "build/deskew_top/final/deskew_top.odb"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_select_hold.*", "u_clock_mux.wire8516"]
reason = "the clock select hold's cells, whose seven registers join the clk_ring tree at its leaves, and the buffer that drove the mux's select synchronizers, left without a load when they moved to the hold's output"

[[mode]]
name = "native"
sdc = ["build/eco/src/constraints/deskew_top/native.sdc"]

[[mode]]
name = "legacy"
sdc = ["build/eco/src/constraints/deskew_top/legacy.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/deskew_top/shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_fmt.acknowledge", "u_bridge_fmt.request", "u_bridge_trk.acknowledge", "u_bridge_trk.request", "u_clock_mux.u_leg_enable", "u_clock_mux.u_nat_enable", "u_clock_mux.u_leg_busy2", "u_clock_mux.u_nat_busy2", "u_fmt_state.active", "u_position_snapshot.acknowledge", "u_position_snapshot.request", "u_select_hold.select_legacy", "u_trk_state.active"]
reason = "request and acknowledge of the ring's bridges and of the position snapshot, the clock mux's enables, busy flags and held select, and the domains' reset states, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_trk_n"]
to = ["u_clock_mux.u_leg_reset1", "u_clock_mux.u_leg_reset2", "u_clock_mux.u_nat_reset1", "u_clock_mux.u_nat_reset2", "u_reset_trk.stage1", "u_reset_trk.stage2", "u_select_hold.u_reset.stage1", "u_select_hold.u_reset.stage2"]
modes = ["native", "legacy"]
reason = "asserted asynchronously and released through the clk_trk reset synchronizer, the clock mux's own reset synchronizers on clk_nat and clk_leg, and the select hold's on clk_ring"

# The bench must fail when the mux takes the ring's select straight, as in release 1.1.
[[fault]]
name = "select_hold_bypass"
build = "make eco-source && patch -s -p1 -d build/eco/src < tests/cases/select_hold_bypass.patch"
fails = "bench"
release = true
