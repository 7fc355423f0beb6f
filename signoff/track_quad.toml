include = "signoff/track_quad.limits.toml"
design = "designs/track_quad.json"

[files]
synth = "build/track_quad/synth/track_quad.v"
odb = "build/track_quad/final/track_quad.odb"
gds = "build/track_quad/final/track_quad.gds"

# workload power
# Release 1.2 spent 22.18 mW in the workload run (its make signoff run, runs/clock_select_hold.rst). Release 1.3
# must spend at least 10% less.
[[goal]]
figure = "power_mw"
max = 19.96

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

[[mode]]
name = "native"
sdc = ["constraints/track_quad/native.sdc"]

[[mode]]
name = "legacy"
sdc = ["constraints/track_quad/legacy.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/track_quad/shift.sdc"]

# port budgets: half a cycle on each side of the boundary, less the uncertainty
# The detector inputs keep the top's budgets, held 0.3 ns and valid 3.4 or 4.5 ns, with 0.1 ns for the top's
# port buffer and wire taken off the hold and added to the valid time.
[[timing.port]]
name = ["det_bits", "det_count", "det_error", "det_dropout"]
modes = ["native"]
input_ns = [0.2, 3.5]

[[timing.port]]
name = ["det_bits", "det_count", "det_error", "det_dropout"]
modes = ["legacy"]
input_ns = [0.2, 4.6]

[[timing.port]]
name = ["det_phase", "det_locked"]
modes = ["native"]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["det_phase", "det_locked"]
modes = ["legacy"]
output_ns = [0.0, 4.1]

[[timing.port]]
name = ["rst_trk_n", "est_velocity", "cfg_select", "cfg_write", "cfg_address", "cfg_wdata", "rd_column_trk", "rd_column_valid", "scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_en"]
modes = ["native"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = ["rst_trk_n", "est_velocity", "cfg_select", "cfg_write", "cfg_address", "cfg_wdata", "rd_column_trk", "rd_column_valid", "scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_en"]
modes = ["legacy"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["est_interval", "est_strobe", "cfg_rdata", "pos_column", "pos_first", "pos_locked", "scan_out[0]", "scan_out[1]", "scan_out[2]"]
modes = ["native"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["est_interval", "est_strobe", "cfg_rdata", "pos_column", "pos_first", "pos_locked", "scan_out[0]", "scan_out[1]", "scan_out[2]"]
modes = ["legacy"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["rst_fmt_n", "rd_enable", "rd_address", "scan_in[3]"]
modes = ["native", "legacy"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["rd_data", "scan_out[3]"]
modes = ["native", "legacy"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplanning and stitched by location after global placement"
