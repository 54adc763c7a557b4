diff --git a/rtl/acs_bridge.sv b/rtl/acs_bridge.sv
index c5d606e..e0fb320 100644
--- a/rtl/acs_bridge.sv
+++ b/rtl/acs_bridge.sv
@@ -46,6 +46,7 @@ module acs_bridge (
   input  logic [33:0]      last_valid_count,
   input  logic [3:0][33:0] last_level_count,
   input  logic             last_ded,
+  input  logic [7:0]       last_clip_count,
   output logic             status_req_toggle,
   input  logic             status_ack_toggle,
   output logic [31:0]      status_spectrum_count,
@@ -55,7 +56,8 @@ module acs_bridge (
   output logic [33:0]      status_valid_count,
   output logic [3:0][33:0] status_level_count,
   output logic             status_running,
-  output logic             status_last_ded
+  output logic             status_last_ded,
+  output logic [7:0]       status_clip_count
 );
 
   localparam logic [24:0] INT_ROUNDS_RESET = 25'd19532;
@@ -282,12 +284,19 @@ module acs_bridge (
     end
   end
 
+  // The clip count changes only on the done edge, where the spectrum count
+  // changes too, so the comparison above leaves it out.
+  logic [7:0] status_clip_q;
+
   always_ff @(posedge clk_div4) begin
     if (status_load) begin
       status_held_q <= status_now;
+      status_clip_q <= last_clip_count;
     end
   end
 
+  assign status_clip_count = status_clip_q;
+
   assign status_req_toggle = status_req_q;
   assign {status_spectrum_count, status_overrun_count, status_sec_count, status_ded_count, status_valid_count,
           status_level_count, status_running, status_last_ded} = status_held_q;
diff --git a/rtl/acs_correct.sv b/rtl/acs_correct.sv
index 29a1251..e92832c 100644
--- a/rtl/acs_correct.sv
+++ b/rtl/acs_correct.sv
@@ -16,6 +16,7 @@ module acs_correct #(
   output logic [33:0]      last_valid_count,
   output logic [3:0][33:0] last_level_count,
   output logic             last_ded,
+  output logic [7:0]       last_clip_count,
   input  logic             spectrum_toggle,
   input  logic             spectrum_ded,
   output logic             lag_request,
@@ -325,6 +326,7 @@ module acs_correct #(
   logic signed [71:0] product_scaled;
   logic signed [31:0] normalized;
   logic signed [32:0] difference_q;
+  logic               difference_clip_q;
   logic signed [31:0] difference_gain_q;
   logic signed [33:0] difference_triple_q;
 
@@ -341,6 +343,7 @@ module acs_correct #(
 
   always_ff @(posedge pipe_clk) begin
     difference_q        <= {normalized[31], normalized} - {norm_offset_q[31], norm_offset_q};
+    difference_clip_q   <= ~product_fits | norm_over_q;
     difference_gain_q   <= norm_gain_q;
     difference_triple_q <= {{2{norm_gain_q[31]}}, norm_gain_q}
                          + {norm_gain_q[31], norm_gain_q, 1'b0};
@@ -374,6 +377,7 @@ module acs_correct #(
   logic        [64:0] gain_high_sum;
   logic signed [52:0] gain_low_q;
   logic        [46:0] gain_high_q;
+  logic               gain_clip_q;
 
   assign gain_digits = {difference_q, 1'b0};
 
@@ -402,6 +406,7 @@ module acs_correct #(
   always_ff @(posedge pipe_clk) begin
     gain_low_q  <= gain_low_sum[52:0];
     gain_high_q <= gain_high_sum[64:18];
+    gain_clip_q <= difference_clip_q;
   end
 
   // c = sat32((d * gain) >>> 30)
@@ -413,9 +418,23 @@ module acs_correct #(
 
   assign gained_scaled = gained >>> 30;
 
-  assign corrected = (gained_scaled[64:31] == {34{gained_scaled[64]}}) ? gained_scaled[31:0]
+  logic gained_fits;
+
+  assign gained_fits = gained_scaled[64:31] == {34{gained_scaled[64]}};
+  assign corrected = gained_fits ? gained_scaled[31:0]
                    : gained_scaled[64] ? 32'sh8000_0000 : 32'sh7fff_ffff;
 
+  // saturated lags of the spectrum
+  logic [7:0] clip_count_q;
+
+  always_ff @(posedge clk) begin
+    if (rst | start) begin
+      clip_count_q <= '0;
+    end else if (gain_valid_q & (gain_clip_q | ~gained_fits)) begin
+      clip_count_q <= clip_count_q + 8'd1;
+    end
+  end
+
   // beats of two lags
   logic        odd_q;
   logic [5:0]  beat_count_q;
@@ -554,6 +573,7 @@ module acs_correct #(
   logic [33:0]      last_count_q;
   logic [3:0][33:0] last_level_q;
   logic             last_ded_q;
+  logic [7:0]       last_clip_q;
 
   assign done = accepted & out_last_q;
 
@@ -579,10 +599,12 @@ module acs_correct #(
       last_count_q <= '0;
       last_level_q <= '0;
       last_ded_q   <= 1'b0;
+      last_clip_q  <= '0;
     end else begin
       last_count_q <= count_q;
       last_level_q <= level_q;
       last_ded_q   <= found_ded_q;
+      last_clip_q  <= clip_count_q;
     end
   end
 
@@ -591,6 +613,7 @@ module acs_correct #(
   assign last_valid_count = last_count_q;
   assign last_level_count = last_level_q;
   assign last_ded = last_ded_q;
+  assign last_clip_count = last_clip_q;
 
   // stream reset, a clk_div4 register (declared above, where the stream's
   // valid uses it)
diff --git a/rtl/acs_regs.sv b/rtl/acs_regs.sv
index 0225dce..f76fb39 100644
--- a/rtl/acs_regs.sv
+++ b/rtl/acs_regs.sv
@@ -50,10 +50,11 @@ module acs_regs #(
   input  logic [33:0]      status_valid_count,
   input  logic [3:0][33:0] status_level_count,
   input  logic             status_running,
-  input  logic             status_last_ded
+  input  logic             status_last_ded,
+  input  logic [7:0]       status_clip_count
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4143_5301;
+  localparam logic [31:0] BLOCK_ID = 32'h4143_5302;
   localparam logic [24:0] INT_ROUNDS_RESET = 25'd19532;
 
   localparam logic [11:0] ADDR_ID             = 12'h000;
@@ -77,6 +78,7 @@ module acs_regs #(
   localparam logic [11:0] ADDR_LEVEL2_HI      = 12'h04C;
   localparam logic [11:0] ADDR_LEVEL3_LO      = 12'h050;
   localparam logic [11:0] ADDR_LEVEL3_HI      = 12'h054;
+  localparam logic [11:0] ADDR_CLIP_COUNT     = 12'h058;
   localparam logic [11:0] ADDR_TABLE_ADDR     = 12'h060;
   localparam logic [11:0] ADDR_TABLE_WDATA_LO = 12'h064;
   localparam logic [11:0] ADDR_TABLE_WDATA_HI = 12'h068;
@@ -161,8 +163,8 @@ module acs_regs #(
   // register state
   logic        ctrl_enable_q;
   logic [24:0] int_rounds_q;
-  logic [3:0]  irq_status_q;
-  logic [3:0]  irq_enable_q;
+  logic [4:0]  irq_status_q;
+  logic [4:0]  irq_enable_q;
   logic [6:0]  table_addr_q;
   logic [31:0] table_wdata_lo_q;
   logic [31:0] table_wdata_hi_q;
@@ -183,6 +185,7 @@ module acs_regs #(
   logic [3:0][33:0] level_count_q;
   logic             running_q;
   logic             last_ded_q;
+  logic [7:0]       clip_count_q;
 
   logic cfg_busy;
 
@@ -205,8 +208,8 @@ module acs_regs #(
       ADDR_CTRL:           read_data[0] = ctrl_enable_q;
       ADDR_INT_ROUNDS:     read_data[24:0] = int_rounds_q;
       ADDR_STATUS:         read_data[3:0] = {last_ded_q, running_q, cfg_busy, smp_reset};
-      ADDR_IRQ_STATUS:     read_data[3:0] = irq_status_q;
-      ADDR_IRQ_ENABLE:     read_data[3:0] = irq_enable_q;
+      ADDR_IRQ_STATUS:     read_data[4:0] = irq_status_q;
+      ADDR_IRQ_ENABLE:     read_data[4:0] = irq_enable_q;
       ADDR_SPECTRUM_COUNT: read_data = spectrum_count_q;
       ADDR_OVERRUN_COUNT:  read_data = overrun_count_q;
       ADDR_SEC_COUNT:      read_data = sec_count_q;
@@ -221,6 +224,7 @@ module acs_regs #(
       ADDR_LEVEL2_HI:      read_data[1:0] = level_count_q[2][33:32];
       ADDR_LEVEL3_LO:      read_data = level_count_q[3][31:0];
       ADDR_LEVEL3_HI:      read_data[1:0] = level_count_q[3][33:32];
+      ADDR_CLIP_COUNT:     read_data[7:0] = clip_count_q;
       ADDR_TABLE_ADDR:     read_data[6:0] = table_addr_q;
       ADDR_TABLE_WDATA_LO: read_data = table_wdata_lo_q;
       ADDR_TABLE_WDATA_HI: read_data = table_wdata_hi_q;
@@ -355,12 +359,12 @@ module acs_regs #(
   assign table_held_wdata = {table_wdata_hi_q, table_wdata_lo_q};
 
   // registers
-  logic [3:0] irq_set;
-  logic [3:0] irq_clear;
+  logic [4:0] irq_set;
+  logic [4:0] irq_clear;
   logic       cfg_write;
   logic       cfg_load;
 
-  assign irq_clear = register_write && offset == ADDR_IRQ_STATUS ? pwdata[3:0] : 4'd0;
+  assign irq_clear = register_write && offset == ADDR_IRQ_STATUS ? pwdata[4:0] : 5'd0;
   assign cfg_write = register_write && (offset == ADDR_CTRL || offset == ADDR_INT_ROUNDS || offset == ADDR_ERR_INJECT);
 
   always_ff @(posedge pclk) begin
@@ -386,7 +390,7 @@ module acs_regs #(
         case (offset)
           ADDR_CTRL:           ctrl_enable_q <= pwdata[0];
           ADDR_INT_ROUNDS:     int_rounds_q <= pwdata[24:0];
-          ADDR_IRQ_ENABLE:     irq_enable_q <= pwdata[3:0];
+          ADDR_IRQ_ENABLE:     irq_enable_q <= pwdata[4:0];
           ADDR_TABLE_ADDR:     table_addr_q <= pwdata[6:0];
           ADDR_TABLE_WDATA_LO: table_wdata_lo_q <= pwdata;
           ADDR_ERR_INJECT: begin
@@ -492,6 +496,8 @@ module acs_regs #(
   assign irq_set[1] = status_capture && status_valid_q && status_overrun_count != overrun_count_q;
   assign irq_set[2] = status_capture && status_valid_q && status_sec_count != sec_count_q;
   assign irq_set[3] = status_capture && status_valid_q && status_ded_count != ded_count_q;
+  assign irq_set[4] = status_capture && status_valid_q && status_spectrum_count != spectrum_count_q
+                      && status_clip_count != 8'd0;
 
   always_ff @(posedge pclk) begin
     if (link_reset_q) begin
@@ -505,6 +511,7 @@ module acs_regs #(
       level_count_q <= '0;
       running_q <= 1'b0;
       last_ded_q <= 1'b0;
+      clip_count_q <= '0;
     end else if (status_capture) begin
       status_ack_q <= ~status_ack_q;
       status_valid_q <= 1'b1;
@@ -516,6 +523,7 @@ module acs_regs #(
       level_count_q <= status_level_count;
       running_q <= status_running;
       last_ded_q <= status_last_ded;
+      clip_count_q <= status_clip_count;
     end
   end
 
diff --git a/rtl/bootes_acs.sv b/rtl/bootes_acs.sv
index 553d019..ed740b9 100644
--- a/rtl/bootes_acs.sv
+++ b/rtl/bootes_acs.sv
@@ -242,6 +242,7 @@ module bootes_acs #(
   logic [33:0]      last_valid_count;
   logic [3:0][33:0] last_level_count;
   logic             last_ded;
+  logic [7:0]       last_clip_count;
 
   acs_correct #(
     .LAGS (LAGS)
@@ -261,6 +262,7 @@ module bootes_acs #(
     .last_valid_count (last_valid_count),
     .last_level_count (last_level_count),
     .last_ded         (last_ded),
+    .last_clip_count  (last_clip_count),
     .spectrum_toggle  (spectrum_toggle),
     .spectrum_ded     (spectrum_ded),
     .lag_request      (lag_request),
@@ -300,6 +302,7 @@ module bootes_acs #(
   logic [3:0][33:0] status_level_count;
   logic             status_running;
   logic             status_last_ded;
+  logic [7:0]       status_clip_count;
 
   acs_bridge u_bridge (
     .clk_smp               (clk_smp),
@@ -346,6 +349,7 @@ module bootes_acs #(
     .last_valid_count      (last_valid_count),
     .last_level_count      (last_level_count),
     .last_ded              (last_ded),
+    .last_clip_count       (last_clip_count),
     .status_req_toggle     (status_req_toggle),
     .status_ack_toggle     (status_ack_toggle),
     .status_spectrum_count (status_spectrum_count),
@@ -355,7 +359,8 @@ module bootes_acs #(
     .status_valid_count    (status_valid_count),
     .status_level_count    (status_level_count),
     .status_running        (status_running),
-    .status_last_ded       (status_last_ded)
+    .status_last_ded       (status_last_ded),
+    .status_clip_count     (status_clip_count)
   );
 
   // APB registers
@@ -400,7 +405,8 @@ module bootes_acs #(
     .status_valid_count    (status_valid_count),
     .status_level_count    (status_level_count),
     .status_running        (status_running),
-    .status_last_ded       (status_last_ded)
+    .status_last_ded       (status_last_ded),
+    .status_clip_count     (status_clip_count)
   );
 
   // scan outputs until the chains are stitched
