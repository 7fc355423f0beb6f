# release 1.10: both levels laid out from the design's own files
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

# The bench must fail when the estimator reads tracks that change during its sweep, as in release 1.5.
[[fault]]
name = "velocity_sweep_mixed_states"
patch = "tests/cases/velocity_sweep_mixed_states.patch"
fails = "bench"
release = true

# The bench must fail when column 0 of a frame is written before the frame number check, as in release 1.5.
[[fault]]
name = "slip_first_column_written_early"
patch = "tests/cases/slip_first_column_written_early.patch"
fails = "bench"
release = true

# The bench must fail when the first snapshot after a clk_fmt reset can give a leader, as in release 1.5.
[[fault]]
name = "aligner_candidates_before_first_snapshot"
patch = "tests/cases/aligner_candidates_before_first_snapshot.patch"
fails = "bench"
release = true

# The bench must fail when a target reset clears the response that the ring is about to send, as in release 1.5.
[[fault]]
name = "bridge_target_reset_clears_response"
patch = "tests/cases/bridge_target_reset_clears_response.patch"
fails = "bench"
release = true

# The bench must fail when the target takes a ring request's fields from the packet buffer, which a clk_ring
# reset clears, as in release 1.5.
[[fault]]
name = "bridge_fields_from_packet"
patch = "tests/cases/bridge_fields_from_packet.patch"
fails = "bench"
release = true
