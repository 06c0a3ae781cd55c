deliberate test bug
diff -ru a/build/eco/rtl/channel_state.sv b/build/eco/rtl/channel_state.sv
--- a/build/eco/rtl/channel_state.sv	2026-12-22 23:23:07.906010942 +0000
+++ b/build/eco/rtl/channel_state.sv	2026-12-22 23:23:07.923492721 +0000
@@ -143,7 +143,7 @@
     if (!reset_n)
       cca_word <= '0;
     else
-      cca_word <= {primary_busy, punctured_next & puncture_mask, ed_next, pd_next};
+      cca_word <= {primary_busy, punctured_next, ed_next, pd_next};
   end
 
   always_ff @(posedge clk) begin
