diff --git a/rtl/ins_lane.v b/rtl/ins_lane.v
index 65095e0..b0353ad 100644
--- a/rtl/ins_lane.v
+++ b/rtl/ins_lane.v
@@ -167,6 +167,9 @@ module ins_lane (
     .cfg_kp         (cfg_kp),
     .cfg_ki         (cfg_ki),
     .cfg_lock_level (cfg_lock_level),
+    .sym_i          (sym_i),
+    .sym_q          (sym_q),
+    .c_valid        (c_valid),
     .p              (p),
     .i_eff          (i_eff),
     .ted_int        (ted_int),
diff --git a/rtl/ins_loop_filter.v b/rtl/ins_loop_filter.v
index b5568f9..09f05b1 100644
--- a/rtl/ins_loop_filter.v
+++ b/rtl/ins_loop_filter.v
@@ -13,6 +13,9 @@ module ins_loop_filter (
   input             [3:0]  cfg_kp,
   input             [3:0]  cfg_ki,
   input             [15:0] cfg_lock_level,
+  input      signed [11:0] sym_i,
+  input      signed [11:0] sym_q,
+  input                    c_valid,
   output reg signed [31:0] p,
   output            [31:0] i_eff,
   output reg        [31:0] ted_int,
@@ -70,17 +73,29 @@ module ins_loop_filter (
       ted_int <= i;
   end
 
-  // lock counter, saturating at 32 so that bit 5 is the lock flag
+  // signal presence
+  // The symbol register still holds the on-time interpolant of this output
+  // when E is valid, since two interpolants separate symbols.
+  wire present = (sym_i >= 12'sd64) || (sym_i <= -12'sd64) || (sym_q >= 12'sd64) || (sym_q <= -12'sd64);
+
+  // lock score
+  // A quiet output at the floor adds one up to 63, and a quiet output below
+  // it takes four, so that a carrier keeps lock through its inner ring while
+  // an empty channel never builds a score. Bit 5 is the lock flag.
   wire [15:0] e_magnitude = e[15] ? -e : e;
   reg  [5:0]  lock_count;
 
   always @(posedge clk) begin
     if (!rst_n)
       lock_count <= 6'd0;
+    else if (!c_valid)
+      lock_count <= 6'd0;
     else if (e_valid && e_magnitude >= cfg_lock_level)
       lock_count <= 6'd0;
-    else if (e_valid && !lock_count[5])
+    else if (e_valid && present && lock_count != 6'd63)
       lock_count <= lock_count + 6'd1;
+    else if (e_valid && !present)
+      lock_count <= (lock_count < 6'd4) ? 6'd0 : lock_count - 6'd4;
   end
 
   assign sts_lock = lock_count[5];
