deliberate test bug: the skip check ignores CONFIG.tx_loopback, so transmit-marked slots are still skipped with the field set
--- a/build/eco/src/rtl/zslm_scheduler.sv
+++ b/build/eco/src/rtl/zslm_scheduler.sv
@@ -280,7 +280,7 @@
   assign link_pending = link_req && !link_ack_q;
   assign start_link = (slot_state == SLOT_IDLE) && link_pending;
   assign start_slot = (slot_state == SLOT_IDLE) && !link_pending && list_closed && re_done;
-  assign slot_skip = tx_mask_q[marker_tag] && !cfg_tx_loopback;
+  assign slot_skip = tx_mask_q[marker_tag];
   assign start_est = start_slot && !slot_skip;
 
   always_ff @(posedge clk) begin
