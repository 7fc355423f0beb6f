include = "signoff/deskew_top.limits.toml"
design = "design.json"

[files]
synth = "build/deskew_top/synth/deskew_top.v"
odb = "build/deskew_top/final/deskew_top.odb"
gds = "build/deskew_top/final/deskew_top.gds"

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
