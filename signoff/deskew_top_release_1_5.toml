# Release 1.5 alone: runs at commit 977a123.
# release 1.5: the routed base changed by a metal-only ECO that lets either pad clock start late
# The patched RTL and testbench are made in build/eco/src by make eco-source.
design = "designs/deskew_top_eco.json"

[files]
synth = "build/deskew_top_eco/synth/deskew_top.v"
odb = "build/deskew_top_eco/final/deskew_top.odb"
gds = "build/deskew_top_eco/final/deskew_top.gds"

# The start is the base that final-deskew_top builds from this checkout's unchanged design files. The change
# reconnects existing cells, and the detailed router also rewires neighbouring nets on Metal1 to Metal5 around
# the reconnected ones (78 nets in all in a trial on release 1.4), so those layers may change. TopMetal1 and its
# vias carry the supply straps and stay.
[frozen]
start = "build/deskew_top/final/deskew_top.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]
reason = "a metal-only change: the same cells in the same places, fill included, on the same supply straps"

# The bench must fail when the mux takes the ring's select straight, as in release 1.1.
[[fault]]
name = "select_hold_bypass"
build = "make eco-source && patch -s -p1 -d build/eco/src < tests/cases/select_hold_bypass.patch"
fails = "bench"
release = true

# The bench must fail when the native busy synchronizer leaves reset at 0, as in release 1.4.
[[fault]]
name = "clock_start_unfixed"
build = "make eco-source && patch -s -p1 -d build/eco/src < tests/cases/clock_start_unfixed.patch"
fails = "bench"
release = true

# The bench must fail when the hold's legacy busy synchronizer leaves reset at 1, as in the release 1.5
# candidate, whose first switch could race a late clk_nat.
[[fault]]
name = "hold_start_unfixed"
build = "make eco-source && patch -s -p1 -d build/eco/src < tests/cases/hold_start_unfixed.patch"
fails = "bench"
release = true
