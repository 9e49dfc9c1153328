diff --git a/rtl/ins_arbiter.v b/rtl/ins_arbiter.v
index cf3b34c..276917b 100644
--- a/rtl/ins_arbiter.v
+++ b/rtl/ins_arbiter.v
@@ -228,9 +228,9 @@ module ins_arbiter (
         end
     end
 
-    // A one-entry beat waits while the output register is taken, so only full beats
-    // queue up behind a stalled stream.
-    wire       push = beat_valid & ~skid_valid & (beat_double | ~out_valid);
+    // A one-entry beat is pushed like a full one. Holding it while the output register
+    // was taken cost a bubble per one-entry beat and starved a single lane beside a pair.
+    wire       push = beat_valid & ~skid_valid;
     wire [3:0] sent = push ? ((4'b0001 << first_lane) | ({3'b000, beat_double} << second_lane)) : 4'b0000;
     wire [3:0] consume = sent | discard;
 
