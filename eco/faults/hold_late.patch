deliberate test bug: the normalizer sees WHOLD through one more register, so a result that
commits one edge after the write still follows the old hold.

--- a/rtl/trk_normalizer.sv
+++ b/rtl/trk_normalizer.sv
@@ -53,6 +53,7 @@
   logic zero_result;
   logic commit;
   logic held;
+  logic hold_late;
   logic discard;
   logic cancel_carry;
   logic [49:0] energy;
@@ -96,8 +97,17 @@
   assign finish = zero || step == STEP_COMMIT;
   assign lost = doomed || isolation_seen || abort;
   assign zero_result = zero && !lost;
-  assign held = step == STEP_COMMIT && !lost && !load_request && hold;
-  assign commit = step == STEP_COMMIT && !lost && !load_request && !hold;
+  assign held = step == STEP_COMMIT && !lost && !load_request && hold_late;
+  assign commit = step == STEP_COMMIT && !lost && !load_request && !hold_late;
+
+  // See the hold one cycle late
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      hold_late <= 1'b0;
+    end else begin
+      hold_late <= hold;
+    end
+  end
   assign discard = abort || (finish && !zero_result && !commit && !held);
 
   // Step through the schedule
