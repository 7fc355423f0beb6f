# Release 1.5 alone: runs at commit 977a123.
# base of release 1.5: the design's own files laid out with spare cells
design = "design.json"

[files]
synth = "build/deskew_top/synth/deskew_top.v"
odb = "build/deskew_top/final/deskew_top.odb"
gds = "build/deskew_top/final/deskew_top.gds"

# The bench must fail when the mux takes the ring's select straight, as in release 1.1.
[[fault]]
name = "select_hold_bypass"
patch = "tests/cases/select_hold_bypass.patch"
fails = "bench"
release = true
