deliberate test bug: the register-domain reset leaves CONFIG.tx_loopback as it was
--- a/build/eco/src/rtl/zslm_regs.sv
+++ b/build/eco/src/rtl/zslm_regs.sv
@@ -115,7 +115,6 @@
       config_n_subch <= MAX_SUBCH;
       config_k_cs    <= 3'd3;
       config_k_ps    <= 3'd3;
-      config_tx_loopback <= 1'b0;
       link_src       <= 8'd0;
       link_dst       <= 16'd0;
       link_peer      <= 7'd0;
