# release 1.1: the design as laid out, which the release 1.2 ECO starts from
design = "design.json"

[files]
synth = "build/deskew_top/synth/deskew_top.v"
odb = "build/deskew_top/final/deskew_top.odb"
gds = "build/deskew_top/final/deskew_top.gds"

[[mode]]
name = "native"
sdc = ["constraints/deskew_top/native.sdc"]

[[mode]]
name = "legacy"
sdc = ["constraints/deskew_top/legacy.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/deskew_top/shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_fmt.acknowledge", "u_bridge_fmt.request", "u_bridge_trk.acknowledge", "u_bridge_trk.request", "u_clock_mux.u_leg_enable", "u_clock_mux.u_nat_enable", "u_fmt_state.active", "u_position_snapshot.acknowledge", "u_position_snapshot.request", "u_register_ring.clock_select", "u_trk_state.active"]
reason = "request and acknowledge of the ring's bridges and of the position snapshot, the clock mux's enables and select, and the domains' reset states, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_trk_n"]
to = ["u_clock_mux.u_leg_reset1", "u_clock_mux.u_leg_reset2", "u_clock_mux.u_nat_reset1", "u_clock_mux.u_nat_reset2", "u_reset_trk.stage1", "u_reset_trk.stage2"]
modes = ["native", "legacy"]
reason = "asserted asynchronously and released through the clk_trk reset synchronizer and the clock mux's own reset synchronizers on clk_nat and clk_leg"
