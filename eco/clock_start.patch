--- a/rtl/clock_mux.sv
+++ b/rtl/clock_mux.sv
@@ -13,7 +13,7 @@
   logic nat_reset_stage;
   logic nat_select_stage1;
   logic nat_select;
-  logic nat_busy_stage1;
+  logic nat_idle_stage1;
   logic nat_busy;
   logic nat_enable;
   logic nat_enable_next;
@@ -28,6 +28,7 @@
   logic leg_busy_stage1;
   logic leg_busy;
   logic leg_enable;
+  logic leg_enable_n;
   logic leg_enable_next;
   logic leg_clock_n;
   logic leg_gated;
@@ -40,8 +41,12 @@
   // native side synchronizers
   sg13g2_dfrbp_1 u_nat_select1 (.CLK(clk_nat), .D(select_legacy),     .RESET_B(nat_reset_n), .Q(nat_select_stage1), .Q_N());
   sg13g2_dfrbp_1 u_nat_select2 (.CLK(clk_nat), .D(nat_select_stage1), .RESET_B(nat_reset_n), .Q(nat_select),        .Q_N());
-  sg13g2_dfrbp_1 u_nat_busy1   (.CLK(clk_nat), .D(leg_enable),        .RESET_B(nat_reset_n), .Q(nat_busy_stage1),   .Q_N());
-  sg13g2_dfrbp_1 u_nat_busy2   (.CLK(clk_nat), .D(nat_busy_stage1),   .RESET_B(nat_reset_n), .Q(nat_busy),          .Q_N());
+
+  // native busy leaves reset at 1
+  // clk_nat can start after the legacy gate has opened, so the native side takes that gate as open until its
+  // synchronizer has sampled it. The two flops hold the flag inverted, because the kit's flops reset to 0.
+  sg13g2_dfrbp_1 u_nat_busy1   (.CLK(clk_nat), .D(leg_enable_n),      .RESET_B(nat_reset_n), .Q(nat_idle_stage1),   .Q_N());
+  sg13g2_dfrbp_1 u_nat_busy2   (.CLK(clk_nat), .D(nat_idle_stage1),   .RESET_B(nat_reset_n), .Q(),                  .Q_N(nat_busy));
 
   // native enable rises only once the legacy clock is off
   // The enable flop takes the falling edge, so the enable settles while clk_nat is low and the gate's latch is
@@ -65,7 +70,7 @@
   // legacy enable rises only once the native clock is off
   sg13g2_nor2b_1 u_leg_next    (.A(leg_busy), .B_N(leg_select), .Y(leg_enable_next));
   sg13g2_inv_1   u_leg_clock_invert (.A(clk_leg), .Y(leg_clock_n));
-  sg13g2_dfrbp_1 u_leg_enable  (.CLK(leg_clock_n), .D(leg_enable_next), .RESET_B(leg_reset_n), .Q(leg_enable), .Q_N());
+  sg13g2_dfrbp_1 u_leg_enable  (.CLK(leg_clock_n), .D(leg_enable_next), .RESET_B(leg_reset_n), .Q(leg_enable), .Q_N(leg_enable_n));
   sg13g2_lgcp_1  u_leg_gate    (.CLK(clk_leg), .GATE(leg_enable), .GCLK(leg_gated));
   sg13g2_inv_8   u_leg_gated_invert (.A(leg_gated), .Y(leg_gated_n));
 
--- a/rtl/clock_select_hold.sv
+++ b/rtl/clock_select_hold.sv
@@ -14,11 +14,12 @@
   logic settled;
   logic applied;
 
-  // A clk_ring reset never reaches the hold, so it cannot cut a switch short.
+  // A clk_ring reset never reaches the hold, so it cannot cut a switch short. A clk_trk reset restarts the mux
+  // in shift mode too, so the hold, whose flops are on no chain, leaves its reset unbypassed there.
   reset_synchronizer u_reset (
     .clock       (clock),
     .reset_in_n  (trk_reset_n),
-    .scan_mode   (scan_mode),
+    .scan_mode   (1'b0),
     .reset_out_n (hold_reset_n)
   );
 
@@ -29,10 +30,9 @@
     .data_out (native_busy_ring)
   );
 
-  // The mux restarts on clk_nat after a clk_trk reset, so the hold leaves reset settled on clk_nat.
-  synchronizer #(
-    .RESET_VALUE (1'b1)
-  ) u_sync_legacy_busy (
+  // The hold's first switch waits until the legacy side has seen the native gate open. A clk_nat that starts
+  // late could otherwise open its gate on the select it sampled before that switch and close it again at once.
+  synchronizer u_sync_legacy_busy (
     .clock    (clock),
     .reset_n  (hold_reset_n),
     .data_in  (legacy_busy),
