include = "signoff/track_quad.limits.toml"
design = "designs/track_quad.json"

[files]
synth = "build/track_quad/synth/track_quad.v"
odb = "build/track_quad/final/track_quad.odb"
gds = "build/track_quad/final/track_quad.gds"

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
