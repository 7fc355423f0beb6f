# release 1.6: both levels laid out from the design's own files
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

# The bench must fail when the native busy synchronizer leaves reset at 0, as in release 1.4.
[[fault]]
name = "clock_start_unfixed"
patch = "tests/cases/clock_start_unfixed.patch"
fails = "bench"
release = true

# The bench must fail when the hold's legacy busy synchronizer leaves reset at 1, as in the release 1.5
# candidate, whose first switch could race a late clk_nat.
[[fault]]
name = "hold_start_unfixed"
patch = "tests/cases/hold_start_unfixed.patch"
fails = "bench"
release = true
