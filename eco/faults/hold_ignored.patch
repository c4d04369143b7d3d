deliberate test bug: the normalizer ignores WHOLD, so every result commits as before the hold
was added; the register itself still reads and writes.

--- a/rtl/trk_normalizer.sv
+++ b/rtl/trk_normalizer.sv
@@ -96,9 +96,9 @@
   assign finish = zero || step == STEP_COMMIT;
   assign lost = doomed || isolation_seen || abort;
   assign zero_result = zero && !lost;
-  assign held = step == STEP_COMMIT && !lost && !load_request && hold;
-  assign commit = step == STEP_COMMIT && !lost && !load_request && !hold;
-  assign discard = abort || (finish && !zero_result && !commit && !held);
+  assign held = 1'b0;
+  assign commit = step == STEP_COMMIT && !lost && !load_request;
+  assign discard = abort || (finish && !zero_result && !commit);
 
   // Step through the schedule
   always_ff @(posedge clk or negedge rst_n) begin
