diff --git a/rtl/channel_state.sv b/rtl/channel_state.sv
index d5a3798..d53089f 100644
--- a/rtl/channel_state.sv
+++ b/rtl/channel_state.sv
@@ -10,6 +10,7 @@ module channel_state (
   input  logic        result_accept,
   input  logic        result_last,
   input  logic        result_configured,
+  input  logic        result_fresh,
   input  logic [3:0]  result_subchannel,
   input  logic        result_pd,
   input  logic        result_ed,
@@ -25,11 +26,15 @@ module channel_state (
   logic [15:0]       pd_bits;
   logic [15:0]       ed_bits;
   logic [15:0]       punctured_bits;
+  logic [15:0]       hangover_bits;
   logic [15:0]       write;
+  logic              reported_pd;
   logic              busy;
   logic [11:0]       idle_written;
 
-  assign busy = result_pd || result_ed;
+  // The first frame of a new configuration takes no hangover from the frame before it.
+  assign reported_pd = result_pd || (hangover_bits[result_subchannel] && !result_fresh);
+  assign busy        = reported_pd || result_ed;
 
   always_comb begin
     idle_written = idle[result_subchannel];
@@ -45,6 +50,7 @@ module channel_state (
     logic        pd_bit;
     logic        ed_bit;
     logic        punctured_bit;
+    logic        hangover_bit;
 
     assign write[s] = result_valid && result_accept && result_subchannel == 4'(s);
 
@@ -61,11 +67,13 @@ module channel_state (
         pd_bit        <= 1'b0;
         ed_bit        <= 1'b0;
         punctured_bit <= 1'b0;
+        hangover_bit  <= 1'b0;
       end else begin
         idle_count    <= idle_written;
-        pd_bit        <= result_pd;
+        pd_bit        <= reported_pd;
         ed_bit        <= result_ed;
         punctured_bit <= busy || result_idle_short;
+        hangover_bit  <= result_pd;
       end
     end
 
@@ -73,6 +81,7 @@ module channel_state (
     assign pd_bits[s]        = pd_bit;
     assign ed_bits[s]        = ed_bit;
     assign punctured_bits[s] = punctured_bit;
+    assign hangover_bits[s]  = hangover_bit;
   end
 
   // IDLE LOOKUP
@@ -95,12 +104,13 @@ module channel_state (
   logic [15:0] ed_next;
   logic [15:0] punctured_next;
   logic [15:0] busy_next;
+  logic [15:0] puncture_mask;
   logic [3:0]  primary_busy;
   logic        word_ready;
 
   always_comb begin
     for (int s = 0; s < 16; s++) begin
-      pd_next[s]        = write[s] ? result_pd : pd_bits[s];
+      pd_next[s]        = write[s] ? reported_pd : pd_bits[s];
       ed_next[s]        = write[s] ? result_ed : ed_bits[s];
       punctured_next[s] = write[s] ? busy || result_idle_short : punctured_bits[s];
     end
@@ -108,6 +118,9 @@ module channel_state (
 
   assign busy_next = pd_next | ed_next;
 
+  // The primary subchannel is never punctured.
+  assign puncture_mask = ~(16'd1 << result_primary);
+
   assign primary_busy[0] = busy_next[result_primary];
   assign primary_busy[1] = |busy_next[{result_primary[3:1], 1'b0} +: 2];
   assign primary_busy[2] = |busy_next[{result_primary[3:2], 2'b00} +: 4];
@@ -130,7 +143,7 @@ module channel_state (
     if (!reset_n)
       cca_word <= '0;
     else
-      cca_word <= {primary_busy, punctured_next, ed_next, pd_next};
+      cca_word <= {primary_busy, punctured_next & puncture_mask, ed_next, pd_next};
   end
 
   always_ff @(posedge clk) begin
diff --git a/rtl/detector.sv b/rtl/detector.sv
index b847672..6544b2b 100644
--- a/rtl/detector.sv
+++ b/rtl/detector.sv
@@ -60,7 +60,9 @@ module detector (
   logic [11:0] pifs_frames;
   logic [3:0]  primary;
   logic        configured;
+  logic        fresh;
   logic        frame_gap;
+  logic        frame_end;
 
   detector_config u_config (
     .clk              (clk),
@@ -74,13 +76,15 @@ module detector (
     .cfg_pifs_frames  (cfg_pifs_frames),
     .cfg_primary      (cfg_primary),
     .frame_gap        (frame_gap),
+    .frame_end        (frame_end),
     .chain_mask       (chain_mask),
     .pd_threshold     (pd_threshold),
     .power_floor      (power_floor),
     .ed_threshold     (ed_threshold),
     .pifs_frames      (pifs_frames),
     .primary          (primary),
-    .configured       (configured)
+    .configured       (configured),
+    .fresh            (fresh)
   );
 
   // ALIGNMENT AND SUMS
@@ -119,6 +123,8 @@ module detector (
     .align_error       (align_error)
   );
 
+  assign frame_end = set_strobe && set_last;
+
   // ENERGY DETECT
 
   logic ed;
@@ -144,6 +150,7 @@ module detector (
   logic        result_valid;
   logic        result_pd;
   logic [12:0] result_sideband;
+  logic        result_fresh;
 
   assign set_sideband = {set_accept, set_last, configured, set_subchannel, ed, idle_short, primary};
 
@@ -160,9 +167,11 @@ module detector (
     .threshold    (pd_threshold),
     .power_floor  (power_floor),
     .in_sideband  (set_sideband),
+    .in_fresh     (fresh),
     .out_valid    (result_valid),
     .pd           (result_pd),
-    .out_sideband (result_sideband)
+    .out_sideband (result_sideband),
+    .out_fresh    (result_fresh)
   );
 
   // SUBCHANNEL STATE AND WORD
@@ -188,6 +197,7 @@ module detector (
     .result_accept     (result_accept),
     .result_last       (result_last),
     .result_configured (result_configured),
+    .result_fresh      (result_fresh),
     .result_subchannel (result_subchannel),
     .result_pd         (result_pd),
     .result_ed         (result_ed),
diff --git a/rtl/detector_config.sv b/rtl/detector_config.sv
index 1750224..bca6ff7 100644
--- a/rtl/detector_config.sv
+++ b/rtl/detector_config.sv
@@ -11,13 +11,15 @@ module detector_config (
   input  logic [11:0] cfg_pifs_frames,
   input  logic [3:0]  cfg_primary,
   input  logic        frame_gap,
+  input  logic        frame_end,
   output logic [3:0]  chain_mask,
   output logic [15:0] pd_threshold,
   output logic [21:0] power_floor,
   output logic [21:0] ed_threshold,
   output logic [11:0] pifs_frames,
   output logic [3:0]  primary,
-  output logic        configured
+  output logic        configured,
+  output logic        fresh
 );
 
   // INPUT REGISTERS
@@ -87,4 +89,28 @@ module detector_config (
 
   assign {primary, pifs_frames, ed_threshold, power_floor, pd_threshold, chain_mask} = applied;
 
+  // NEW CONFIGURATION FLAG
+
+  // The applied copy reloads in every gap cycle, so a transfer is marked until it is applied. The
+  // frame that follows carries the flag, and a flag set in the gap after a frame's last metric wins.
+  logic changed;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n)
+      changed <= 1'b0;
+    else if (valid_in)
+      changed <= 1'b1;
+    else if (apply)
+      changed <= 1'b0;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n)
+      fresh <= 1'b0;
+    else if (apply && changed)
+      fresh <= 1'b1;
+    else if (frame_end)
+      fresh <= 1'b0;
+  end
+
 endmodule
diff --git a/rtl/packet_detect.sv b/rtl/packet_detect.sv
index 37b1092..01bd49f 100644
--- a/rtl/packet_detect.sv
+++ b/rtl/packet_detect.sv
@@ -12,9 +12,11 @@ module packet_detect #(
   input  logic [15:0]               threshold,
   input  logic [21:0]               power_floor,
   input  logic [SIDEBAND_WIDTH-1:0] in_sideband,
+  input  logic                      in_fresh,
   output logic                      out_valid,
   output logic                      pd,
-  output logic [SIDEBAND_WIDTH-1:0] out_sideband
+  output logic [SIDEBAND_WIDTH-1:0] out_sideband,
+  output logic                      out_fresh
 );
 
   // STAGE VALIDS AND CLOCKS
@@ -22,9 +24,11 @@ module packet_detect #(
   logic [6:0]                      valid;
   logic [6:1]                      stage_clock;
   logic [6:0][SIDEBAND_WIDTH-1:0]  sideband;
+  logic [6:0]                      fresh;  // first frame of a new configuration
 
   assign valid[0]    = in_valid;
   assign sideband[0] = in_sideband;
+  assign fresh[0]    = in_fresh;
 
   always_ff @(posedge clk) begin
     if (!reset_n)
@@ -43,15 +47,19 @@ module packet_detect #(
     );
 
     always_ff @(posedge stage_clock[k]) begin
-      if (!reset_n)
+      if (!reset_n) begin
         sideband[k] <= '0;
-      else
+        fresh[k]    <= 1'b0;
+      end else begin
         sideband[k] <= sideband[k-1];
+        fresh[k]    <= fresh[k-1];
+      end
     end
   end
 
   assign out_valid    = valid[6];
   assign out_sideband = sideband[6];
+  assign out_fresh    = fresh[6];
 
   // MAGNITUDES AND FLOOR
 
