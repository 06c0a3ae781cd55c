deliberate test bug
diff -ru a/build/eco/rtl/channel_state.sv b/build/eco/rtl/channel_state.sv
--- a/build/eco/rtl/channel_state.sv	2026-12-22 23:23:07.906010942 +0000
+++ b/build/eco/rtl/channel_state.sv	2026-12-22 23:23:07.911892711 +0000
@@ -33,7 +33,7 @@
   logic [11:0]       idle_written;
 
   // The first frame of a new configuration takes no hangover from the frame before it.
-  assign reported_pd = result_pd || (hangover_bits[result_subchannel] && !result_fresh);
+  assign reported_pd = result_pd;
   assign busy        = reported_pd || result_ed;
 
   always_comb begin
