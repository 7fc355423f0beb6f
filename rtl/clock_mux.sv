module clock_mux (
  input  logic clk_nat,
  input  logic clk_leg,
  input  logic reset_n,
  input  logic select_legacy,
  output logic clk_trk,
  output logic legacy_active,
  output logic native_busy,
  output logic legacy_busy
);

  logic nat_reset_n;
  logic nat_reset_stage;
  logic nat_select_stage1;
  logic nat_select;
  logic nat_idle_stage1;
  logic nat_busy;
  logic nat_enable;
  logic nat_enable_next;
  logic nat_clock_n;
  logic nat_gated;
  logic nat_gated_n;

  logic leg_reset_n;
  logic leg_reset_stage;
  logic leg_select_stage1;
  logic leg_select;
  logic leg_busy_stage1;
  logic leg_busy;
  logic leg_enable;
  logic leg_enable_n;
  logic leg_enable_next;
  logic leg_clock_n;
  logic leg_gated;
  logic leg_gated_n;

  // native side reset release
  sg13g2_dfrbp_1 u_nat_reset1 (.CLK(clk_nat), .D(1'b1),            .RESET_B(reset_n), .Q(nat_reset_stage), .Q_N());
  sg13g2_dfrbp_1 u_nat_reset2 (.CLK(clk_nat), .D(nat_reset_stage), .RESET_B(reset_n), .Q(nat_reset_n),     .Q_N());

  // native side synchronizers
  sg13g2_dfrbp_1 u_nat_select1 (.CLK(clk_nat), .D(select_legacy),     .RESET_B(nat_reset_n), .Q(nat_select_stage1), .Q_N());
  sg13g2_dfrbp_1 u_nat_select2 (.CLK(clk_nat), .D(nat_select_stage1), .RESET_B(nat_reset_n), .Q(nat_select),        .Q_N());

  // native busy leaves reset at 1
  // clk_nat can start after the legacy gate has opened, so the native side takes that gate as open until its
  // synchronizer has sampled it. The two flops hold the flag inverted, because the kit's flops reset to 0.
  sg13g2_dfrbp_1 u_nat_busy1   (.CLK(clk_nat), .D(leg_enable_n),      .RESET_B(nat_reset_n), .Q(nat_idle_stage1),   .Q_N());
  sg13g2_dfrbp_1 u_nat_busy2   (.CLK(clk_nat), .D(nat_idle_stage1),   .RESET_B(nat_reset_n), .Q(),                  .Q_N(nat_busy));

  // native enable rises only once the legacy clock is off
  // The enable flop takes the falling edge, so the enable settles while clk_nat is low and the gate's latch is
  // open. An enable that changed on the rising edge would race the latch closing at that same edge.
  sg13g2_nor2_1  u_nat_next    (.A(nat_select), .B(nat_busy), .Y(nat_enable_next));
  sg13g2_inv_1   u_nat_clock_invert (.A(clk_nat), .Y(nat_clock_n));
  sg13g2_dfrbp_1 u_nat_enable  (.CLK(nat_clock_n), .D(nat_enable_next), .RESET_B(nat_reset_n), .Q(nat_enable), .Q_N());
  sg13g2_lgcp_1  u_nat_gate    (.CLK(clk_nat), .GATE(nat_enable), .GCLK(nat_gated));
  sg13g2_inv_8   u_nat_gated_invert (.A(nat_gated), .Y(nat_gated_n));

  // legacy side reset release
  sg13g2_dfrbp_1 u_leg_reset1 (.CLK(clk_leg), .D(1'b1),            .RESET_B(reset_n), .Q(leg_reset_stage), .Q_N());
  sg13g2_dfrbp_1 u_leg_reset2 (.CLK(clk_leg), .D(leg_reset_stage), .RESET_B(reset_n), .Q(leg_reset_n),     .Q_N());

  // legacy side synchronizers
  sg13g2_dfrbp_1 u_leg_select1 (.CLK(clk_leg), .D(select_legacy),     .RESET_B(leg_reset_n), .Q(leg_select_stage1), .Q_N());
  sg13g2_dfrbp_1 u_leg_select2 (.CLK(clk_leg), .D(leg_select_stage1), .RESET_B(leg_reset_n), .Q(leg_select),        .Q_N());
  sg13g2_dfrbp_1 u_leg_busy1   (.CLK(clk_leg), .D(nat_enable),        .RESET_B(leg_reset_n), .Q(leg_busy_stage1),   .Q_N());
  sg13g2_dfrbp_1 u_leg_busy2   (.CLK(clk_leg), .D(leg_busy_stage1),   .RESET_B(leg_reset_n), .Q(leg_busy),          .Q_N());

  // legacy enable rises only once the native clock is off
  sg13g2_nor2b_1 u_leg_next    (.A(leg_busy), .B_N(leg_select), .Y(leg_enable_next));
  sg13g2_inv_1   u_leg_clock_invert (.A(clk_leg), .Y(leg_clock_n));
  sg13g2_dfrbp_1 u_leg_enable  (.CLK(leg_clock_n), .D(leg_enable_next), .RESET_B(leg_reset_n), .Q(leg_enable), .Q_N(leg_enable_n));
  sg13g2_lgcp_1  u_leg_gate    (.CLK(clk_leg), .GATE(leg_enable), .GCLK(leg_gated));
  sg13g2_inv_8   u_leg_gated_invert (.A(leg_gated), .Y(leg_gated_n));

  // merge
  // A NAND of the inverted gated clocks gives the OR of the two. It is used because, unlike the kit's OR gate,
  // it delays a falling edge no more than a rising one, and clk_trk's low phase has no margin to lose.
  sg13g2_nand2_2 u_merge       (.A(nat_gated_n), .B(leg_gated_n), .Y(clk_trk));

  assign legacy_active = leg_enable;
  assign native_busy = nat_busy;
  assign legacy_busy = leg_busy;

endmodule
