diff -ruN a/constraints/deskew_top/functional.sdc b/constraints/deskew_top/functional.sdc
--- a/constraints/deskew_top/functional.sdc
+++ b/constraints/deskew_top/functional.sdc
@@ -163,7 +163,11 @@
 set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_leg] -to [get_clocks clk_nat]
 # legacy enable into the native busy synchronizer, no hold check
 set_false_path -hold -from [get_clocks clk_leg] -to [get_clocks clk_nat]
-# legacy active flag into its ring synchronizer
+# legacy active and busy flags into their ring synchronizers
 set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_leg] -to [get_clocks clk_ring]
-# legacy active flag into its ring synchronizer, no hold check
+# legacy active and busy flags into their ring synchronizers, no hold check
 set_false_path -hold -from [get_clocks clk_leg] -to [get_clocks clk_ring]
+# native busy flag into its ring synchronizer
+set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_nat] -to [get_clocks clk_ring]
+# native busy flag into its ring synchronizer, no hold check
+set_false_path -hold -from [get_clocks clk_nat] -to [get_clocks clk_ring]
diff -ruN a/constraints/deskew_top/shift.sdc b/constraints/deskew_top/shift.sdc
--- a/constraints/deskew_top/shift.sdc
+++ b/constraints/deskew_top/shift.sdc
@@ -61,7 +61,11 @@
 set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_leg] -to [get_clocks clk_nat]
 # legacy enable into the native busy synchronizer, no hold check
 set_false_path -hold -from [get_clocks clk_leg] -to [get_clocks clk_nat]
-# legacy active flag into its ring synchronizer
+# legacy active and busy flags into their ring synchronizers
 set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_leg] -to [get_clocks clk_scan]
-# legacy active flag into its ring synchronizer, no hold check
+# legacy active and busy flags into their ring synchronizers, no hold check
 set_false_path -hold -from [get_clocks clk_leg] -to [get_clocks clk_scan]
+# native busy flag into its ring synchronizer
+set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_nat] -to [get_clocks clk_scan]
+# native busy flag into its ring synchronizer, no hold check
+set_false_path -hold -from [get_clocks clk_nat] -to [get_clocks clk_scan]
diff -ruN a/rtl/clock_mux.sv b/rtl/clock_mux.sv
--- a/rtl/clock_mux.sv
+++ b/rtl/clock_mux.sv
@@ -4,7 +4,9 @@
   input  logic reset_n,
   input  logic select_legacy,
   output logic clk_trk,
-  output logic legacy_active
+  output logic legacy_active,
+  output logic native_busy,
+  output logic legacy_busy
 );
 
   logic nat_reset_n;
@@ -73,5 +75,7 @@
   sg13g2_nand2_2 u_merge       (.A(nat_gated_n), .B(leg_gated_n), .Y(clk_trk));
 
   assign legacy_active = leg_enable;
+  assign native_busy = nat_busy;
+  assign legacy_busy = leg_busy;
 
 endmodule
diff -ruN a/rtl/clock_select_hold.sv b/rtl/clock_select_hold.sv
--- a/rtl/clock_select_hold.sv
+++ b/rtl/clock_select_hold.sv
@@ -0,0 +1,55 @@
+module clock_select_hold (
+  input  logic clock,
+  input  logic trk_reset_n,
+  input  logic scan_mode,
+  input  logic select_next,
+  input  logic native_busy,
+  input  logic legacy_busy,
+  output logic select_legacy
+);
+
+  logic hold_reset_n;
+  logic native_busy_ring;
+  logic legacy_busy_ring;
+  logic settled;
+  logic applied;
+
+  // A clk_ring reset never reaches the hold, so it cannot cut a switch short.
+  reset_synchronizer u_reset (
+    .clock       (clock),
+    .reset_in_n  (trk_reset_n),
+    .scan_mode   (scan_mode),
+    .reset_out_n (hold_reset_n)
+  );
+
+  synchronizer u_sync_native_busy (
+    .clock    (clock),
+    .reset_n  (hold_reset_n),
+    .data_in  (native_busy),
+    .data_out (native_busy_ring)
+  );
+
+  // The mux restarts on clk_nat after a clk_trk reset, so the hold leaves reset settled on clk_nat.
+  synchronizer #(
+    .RESET_VALUE (1'b1)
+  ) u_sync_legacy_busy (
+    .clock    (clock),
+    .reset_n  (hold_reset_n),
+    .data_in  (legacy_busy),
+    .data_out (legacy_busy_ring)
+  );
+
+  // the switch to the applied clock is complete once the other side has seen its gate open
+  assign settled = applied ? native_busy_ring : legacy_busy_ring;
+
+  always_ff @(posedge clock or negedge hold_reset_n) begin
+    if (!hold_reset_n) begin
+      applied <= 1'b0;
+    end else if (settled) begin
+      applied <= select_next;
+    end
+  end
+
+  assign select_legacy = applied;
+
+endmodule
diff -ruN a/rtl/deskew_top.sv b/rtl/deskew_top.sv
--- a/rtl/deskew_top.sv
+++ b/rtl/deskew_top.sv
@@ -38,6 +38,10 @@
   logic clk_trk;
   logic legacy_active;
   logic clock_select;
+  logic clock_select_next;
+  logic select_legacy;
+  logic native_busy;
+  logic legacy_busy;
   logic clock_trk;
   logic clock_fmt;
   logic clock_ring;
@@ -46,9 +50,11 @@
     .clk_nat       (clk_nat),
     .clk_leg       (clk_leg),
     .reset_n       (rst_trk_n),
-    .select_legacy (clock_select),
+    .select_legacy (select_legacy),
     .clk_trk       (clk_trk),
-    .legacy_active (legacy_active)
+    .legacy_active (legacy_active),
+    .native_busy   (native_busy),
+    .legacy_busy   (legacy_busy)
   );
 
   scan_clock_mux u_scan_mux_trk (
@@ -72,6 +78,17 @@
     .clock            (clock_ring)
   );
 
+  // clock select, held during a switch
+  clock_select_hold u_select_hold (
+    .clock         (clock_ring),
+    .trk_reset_n   (rst_trk_n),
+    .scan_mode     (scan_mode),
+    .select_next   (clock_select_next),
+    .native_busy   (native_busy),
+    .legacy_busy   (legacy_busy),
+    .select_legacy (select_legacy)
+  );
+
   // resets
   logic reset_trk_n;
   logic reset_fmt_n;
@@ -429,6 +446,7 @@
     .ring_out_valid  (ring_out_valid),
     .legacy_active   (legacy_active_ring),
     .clock_select    (clock_select),
+    .clock_select_next (clock_select_next),
     .request_write   (request_write),
     .request_address (request_address),
     .request_data    (request_data),
diff -ruN a/rtl/register_ring.sv b/rtl/register_ring.sv
--- a/rtl/register_ring.sv
+++ b/rtl/register_ring.sv
@@ -9,6 +9,7 @@
 
   input  logic        legacy_active,
   output logic        clock_select,
+  output logic        clock_select_next,
 
   output logic        request_write,
   output logic [15:0] request_address,
@@ -188,6 +189,8 @@
   end
 
   // ring registers
+  assign clock_select_next = local_write && address == 16'h0001 ? in_data[0] : clock_select;
+
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
       clock_select <= 1'b0;
diff -ruN a/rtl/synchronizer.sv b/rtl/synchronizer.sv
--- a/rtl/synchronizer.sv
+++ b/rtl/synchronizer.sv
@@ -1,5 +1,6 @@
 module synchronizer #(
-  parameter int WIDTH = 1
+  parameter int WIDTH = 1,
+  parameter logic [WIDTH-1:0] RESET_VALUE = '0
 ) (
   input  logic             clock,
   input  logic             reset_n,
@@ -12,8 +13,8 @@
 
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
-      stage1 <= '0;
-      stage2 <= '0;
+      stage1 <= RESET_VALUE;
+      stage2 <= RESET_VALUE;
     end else begin
       stage1 <= data_in;
       stage2 <= stage1;
