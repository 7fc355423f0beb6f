module clock_select_hold (
  input  logic clock,
  input  logic trk_reset_n,
  input  logic scan_mode,
  input  logic select_next,
  input  logic native_busy,
  input  logic legacy_busy,
  output logic select_legacy
);

  logic hold_reset_n;
  logic native_busy_ring;
  logic legacy_busy_ring;
  logic settled;
  logic applied;

  // A clk_ring reset never reaches the hold, so it cannot cut a switch short. A clk_trk reset restarts the mux
  // in shift mode too, so the hold, whose flops are on no chain, leaves its reset unbypassed there.
  reset_synchronizer u_reset (
    .clock       (clock),
    .reset_in_n  (trk_reset_n),
    .scan_mode   (1'b0),
    .reset_out_n (hold_reset_n)
  );

  synchronizer u_sync_native_busy (
    .clock    (clock),
    .reset_n  (hold_reset_n),
    .data_in  (native_busy),
    .data_out (native_busy_ring)
  );

  // The hold's first switch waits until the legacy side has seen the native gate open. A clk_nat that starts
  // late could otherwise open its gate on the select it sampled before that switch and close it again at once.
  synchronizer u_sync_legacy_busy (
    .clock    (clock),
    .reset_n  (hold_reset_n),
    .data_in  (legacy_busy),
    .data_out (legacy_busy_ring)
  );

  // the switch to the applied clock is complete once the other side has seen its gate open
  assign settled = applied ? native_busy_ring : legacy_busy_ring;

  always_ff @(posedge clock or negedge hold_reset_n) begin
    if (!hold_reset_n) begin
      applied <= 1'b0;
    end else if (settled) begin
      applied <= select_next;
    end
  end

  assign select_legacy = applied;

endmodule
