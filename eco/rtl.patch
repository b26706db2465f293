diff -ruN a/rtl/bf16_mul_round.sv b/rtl/bf16_mul_round.sv
--- a/rtl/bf16_mul_round.sv
+++ b/rtl/bf16_mul_round.sv
@@ -6,6 +6,7 @@
   input  logic        in_valid,
   input  logic [15:0] a,
   input  logic [15:0] b,
+  input  logic        force_zero, // the product is +0 whatever the operands
   output logic [15:0] product    // second cycle, unregistered
 );
 
@@ -68,10 +69,10 @@
     end else begin
       significand_q <= significand;
       exponent_q <= exponent;
-      sign_q <= a[15] ^ b[15];
-      nan_q <= nan;
-      inf_q <= inf;
-      zero_q <= zero;
+      sign_q <= (a[15] ^ b[15]) && !force_zero;
+      nan_q <= nan && !force_zero;
+      inf_q <= inf && !force_zero;
+      zero_q <= zero || force_zero;
     end
   end
 
diff -ruN a/rtl/opu_partition.sv b/rtl/opu_partition.sv
--- a/rtl/opu_partition.sv
+++ b/rtl/opu_partition.sv
@@ -37,6 +37,9 @@
   output logic [7:0]   scan_out
 );
 
+  // GRADIENT GUARD OF THE LANES
+  logic [LANES-1:0] lane_grad_guarded;
+
   // REGISTER RING AND PARAMETERS
   logic        reg_write;
   logic [5:0]  reg_addr;
@@ -53,7 +56,7 @@
   logic [23:0] row_count;
   logic        seed_load;
   logic [31:0] seed;
-  logic [4:0]  core_status;
+  logic [5:0]  core_status;
 
   ring_node u_ring_node (
     .ring_clk   (ring_clk),
@@ -121,6 +124,7 @@
     .framing_error (framing_error),
     .intake_busy   (intake_busy),
     .tracker_empty (tracker_empty),
+    .grad_guarded  (|lane_grad_guarded),
     .armed         (armed),
     .allow         (allow),
     .step_done     (step_done),
@@ -265,26 +269,27 @@
     update_lane #(
       .LANE (1'(l))
     ) u_lane (
-      .clk       (core_clk),
-      .rst_n     (core_rst_n),
-      .scan_en   (scan_en),
-      .part_id   (part_id),
-      .seed_load (seed_load),
-      .seed      (seed),
-      .lr        (lr),
-      .c1        (c1),
-      .c2        (c2),
-      .decay     (decay),
-      .eps_t     (eps_t),
-      .in_valid  (lane_in_valid),
-      .in_w      (lane_in_w[16*l +: 16]),
-      .in_g      (lane_in_g[16*l +: 16]),
-      .in_m      (lane_in_m[16*l +: 16]),
-      .in_v      (lane_in_v[16*l +: 16]),
-      .out_valid (lane_out_valid[l]),
-      .out_w     (lane_out_w[16*l +: 16]),
-      .out_m     (lane_out_m[16*l +: 16]),
-      .out_v     (lane_out_v[16*l +: 16])
+      .clk          (core_clk),
+      .rst_n        (core_rst_n),
+      .scan_en      (scan_en),
+      .part_id      (part_id),
+      .seed_load    (seed_load),
+      .seed         (seed),
+      .lr           (lr),
+      .c1           (c1),
+      .c2           (c2),
+      .decay        (decay),
+      .eps_t        (eps_t),
+      .in_valid     (lane_in_valid),
+      .in_w         (lane_in_w[16*l +: 16]),
+      .in_g         (lane_in_g[16*l +: 16]),
+      .in_m         (lane_in_m[16*l +: 16]),
+      .in_v         (lane_in_v[16*l +: 16]),
+      .grad_guarded (lane_grad_guarded[l]),
+      .out_valid    (lane_out_valid[l]),
+      .out_w        (lane_out_w[16*l +: 16]),
+      .out_m        (lane_out_m[16*l +: 16]),
+      .out_v        (lane_out_v[16*l +: 16])
     );
   end
 
diff -ruN a/rtl/param_regs.sv b/rtl/param_regs.sv
--- a/rtl/param_regs.sv
+++ b/rtl/param_regs.sv
@@ -23,7 +23,7 @@
   output logic [23:0] row_count,
   output logic        seed_load,
   output logic [31:0] seed,
-  input  logic [4:0]  core_status
+  input  logic [5:0]  core_status
 );
 
   import opu_pkg::*;
@@ -224,10 +224,10 @@
   end
 
   // STATUS INTO RING_CLK
-  logic [4:0] status_sync;
-  logic [4:0] status_ring;
+  logic [5:0] status_sync;
+  logic [5:0] status_ring;
 
-  for (genvar i = 0; i < 5; i++) begin : g_status
+  for (genvar i = 0; i < 6; i++) begin : g_status
     sync_2ff u_sync (
       .clk   (ring_clk),
       .rst_n (ring_rst_n),
@@ -236,7 +236,7 @@
     );
   end
 
-  assign status_ring = core_level_ring ? status_sync : 5'd0;
+  assign status_ring = core_level_ring ? status_sync : 6'd0;
 
   // READ PORT
   always_comb begin
@@ -250,7 +250,7 @@
       REG_ROW_COUNT: reg_rdata = {8'd0, row_count_shadow};
       REG_SEED:      reg_rdata = seed_shadow;
       REG_COMMIT:    reg_rdata = {24'd0, commit_count};
-      REG_STATUS:    reg_rdata = {27'd0, status_ring};
+      REG_STATUS:    reg_rdata = {26'd0, status_ring};
       REG_CONFIG:    reg_rdata = {25'd0, part_id, 2'd0, 2'(LANES)};
       default:       reg_rdata = '0;
     endcase
diff -ruN a/rtl/part_control.sv b/rtl/part_control.sv
--- a/rtl/part_control.sv
+++ b/rtl/part_control.sv
@@ -17,6 +17,7 @@
   input  logic        framing_error,
   input  logic        intake_busy,
   input  logic        tracker_empty,
+  input  logic        grad_guarded,     // a lane took a gradient element as +0
 
   // STATE
   output logic        armed,
@@ -26,7 +27,7 @@
   output logic        fill_error,
   output logic        param_error,
   output logic        core_idle,
-  output logic [4:0]  core_status
+  output logic [5:0]  core_status
 );
 
   // ARM
@@ -78,6 +79,21 @@
     end
   end
 
+  // GRADIENT GUARD FLAG
+  // Set when a lane takes a gradient element as +0, held until the next step_arm. The arm
+  // follows the last write-back of the step, so a set and a clear never meet.
+  logic grad_zeroed_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      grad_zeroed_q <= 1'b0;
+    end else if (step_arm) begin
+      grad_zeroed_q <= 1'b0;
+    end else if (grad_guarded) begin
+      grad_zeroed_q <= 1'b1;
+    end
+  end
+
   // COUNTS
   logic count_clk;
 
@@ -111,7 +127,7 @@
   assign fill_error = fill_error_q;
   assign param_error = param_error_q;
   assign core_idle = !busy_q;
-  assign core_status = {param_error_q, armed_q, fill_error_q, busy_q, step_done_q};
+  assign core_status = {grad_zeroed_q, param_error_q, armed_q, fill_error_q, busy_q, step_done_q};
 
   // ASSERTIONS
   // Each check looks one cycle past its attempt and stays off while the reset is low or
@@ -119,6 +135,9 @@
   a_arm_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) 1'b1 |=> !(step_arm && busy_q && armed_q))
     else $error("step_arm while row sets of the previous step are in flight");
 
+  a_guard_arm: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) 1'b1 |=> !(step_arm && grad_guarded))
+    else $error("a gradient element taken as +0 in the cycle of step_arm");
+
   a_open_allowed: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) 1'b1 |=> !(set_open && !allow))
     else $error("row set opened beyond the armed count");
 
diff -ruN a/rtl/update_lane.sv b/rtl/update_lane.sv
--- a/rtl/update_lane.sv
+++ b/rtl/update_lane.sv
@@ -18,6 +18,7 @@
   input  logic [15:0] in_g,
   input  logic [15:0] in_m,
   input  logic [15:0] in_v,
+  output logic        grad_guarded, // an element with a gradient of 2^64 or more is taken
   output logic        out_valid,
   output logic [15:0] out_w,
   output logic [15:0] out_m,
@@ -55,6 +56,15 @@
     );
   end
 
+  // GRADIENT GUARD
+  // A gradient with a BF16 exponent field of 191 or more (magnitude 2^64 or more, infinity
+  // or NaN) is taken as +0: the first stage's gradient register takes +0 and the squarer's
+  // class flags give +0, so the multipliers' operands and stage 1 keep their timing.
+  logic g_guard;
+
+  assign g_guard = (in_g[14:7] >= 8'd191);
+  assign grad_guarded = in_valid && g_guard;
+
   // STAGE 1: c1 m AND c2 v
   logic [31:0] c1_m;
   logic [31:0] c2_v;
@@ -80,7 +90,7 @@
     end else begin
       s1_c1_m_neg <= {!c1_m[31], c1_m[30:0]};
       s1_c2_v_neg <= {!c2_v[31], c2_v[30:0]};
-      s1_g <= in_g;
+      s1_g <= g_guard ? 16'h0000 : in_g;
       s1_m <= in_m;
       s1_v <= in_v;
       s1_w <= in_w;
@@ -115,13 +125,14 @@
   );
 
   bf16_mul_round u_mul_g2 (
-    .clk      (clk),
-    .rst_n    (rst_n),
-    .scan_en  (scan_en),
-    .in_valid (in_valid),
-    .a        (in_g),
-    .b        (in_g),
-    .product  (g2)
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .scan_en    (scan_en),
+    .in_valid   (in_valid),
+    .a          (in_g),
+    .b          (in_g),
+    .force_zero (g_guard),
+    .product    (g2)
   );
 
   logic [15:0] s2_g2;
@@ -288,13 +299,14 @@
   );
 
   bf16_mul_round u_mul_p2 (
-    .clk      (clk),
-    .rst_n    (rst_n),
-    .scan_en  (scan_en),
-    .in_valid (valid_q[7]),
-    .a        (h),
-    .b        (p1),
-    .product  (p2)
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .scan_en    (scan_en),
+    .in_valid   (valid_q[7]),
+    .a          (h),
+    .b          (p1),
+    .force_zero (1'b0),
+    .product    (p2)
   );
 
   logic [15:0] s8_y0;
@@ -421,13 +433,14 @@
   logic [15:0] r_newton;
 
   bf16_mul_round u_mul_r (
-    .clk      (clk),
-    .rst_n    (rst_n),
-    .scan_en  (scan_en),
-    .in_valid (valid_q[11]),
-    .a        (s11_y0),
-    .b        (s11_q),
-    .product  (r_newton)
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .scan_en    (scan_en),
+    .in_valid   (valid_q[11]),
+    .a          (s11_y0),
+    .b          (s11_q),
+    .force_zero (1'b0),
+    .product    (r_newton)
   );
 
   logic        s12_special;
@@ -484,13 +497,14 @@
   logic [31:0] d_w;
 
   bf16_mul_round u_mul_mr (
-    .clk      (clk),
-    .rst_n    (rst_n),
-    .scan_en  (scan_en),
-    .in_valid (valid_q[13]),
-    .a        (s13_m1_bf16),
-    .b        (s13_r),
-    .product  (mr)
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .scan_en    (scan_en),
+    .in_valid   (valid_q[13]),
+    .a          (s13_m1_bf16),
+    .b          (s13_r),
+    .force_zero (1'b0),
+    .product    (mr)
   );
 
   bf16_mul u_mul_d_w (.a(decay), .b(s13_w), .product(d_w));
