include = ["signoff/deskew_top.limits.toml", "signoff/deskew_top_decks_$decks.toml",
  "signoff/deskew_top_release_$release.toml"]

# The DRC deck is chosen with -D decks=main or -D decks=full. Release 1.10 is laid out from the design's own
# files. The configurations of release 1.5 (-D release=1_5 and 1_5_base) run at commit 977a123.
[vars]
decks = "main"
release = "1_10"

# workload power
# Release 1.2 spent 114.68 mW in the workload run, the four partitions' 88.72 mW included (its make signoff run,
# runs/clock_select_hold.rst). Release 1.3 must spend at least 10% less.
[[goal]]
figure = "power_mw"
max = 103.2

# corners
# The cells are timed with the PDK's own Liberty (revision 0.1.4), which the flow reads too.
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "track_quad"
lef = "build/track_quad/views/track_quad.lef"
gds = "build/track_quad/final/track_quad.gds"
lib = { slow = "build/track_quad/views/track_quad_slow.lib", typical = "build/track_quad/views/track_quad_typ.lib", fast = "build/track_quad/views/track_quad_fast.lib" }

[[mode]]
name = "native"
sdc = ["constraints/deskew_top/native.sdc"]

[[mode]]
name = "legacy"
sdc = ["constraints/deskew_top/legacy.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/deskew_top/shift.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplanning and stitched by location after global placement"

# clock-domain crossings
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

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_reset_ring.stage1", "u_reset_ring.stage2"]
modes = ["native", "legacy"]
reason = "asserted asynchronously and released through the clk_ring reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fmt_n"]
to = ["u_reset_fmt.stage1", "u_reset_fmt.stage2"]
modes = ["native", "legacy"]
reason = "asserted asynchronously and released through the clk_fmt reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_fmt.read_data", "u_bridge_trk.read_data", "u_bridge_fmt.target_error", "u_bridge_trk.target_error"]
reason = "read data and error of a bridge are held until the ring domain takes them on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_trk.held_write", "u_bridge_trk.held_address", "u_bridge_trk.held_data", "u_bridge_fmt.held_address"]
reason = "a ring access is held in the bridge's request fields, which no reset clears, until the target takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_position_snapshot.request_valid", "u_position_snapshot.request_column"]
reason = "the read column and its valid bit are held until clk_trk takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_position_snapshot.snapshot_first", "u_position_snapshot.snapshot_locked", "u_position_snapshot.snapshot_column"]
reason = "the snapshot of all 16 positions is held until clk_fmt takes it on the synchronized request"
