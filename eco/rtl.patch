diff --git a/rtl/psc_apb_regs.sv b/rtl/psc_apb_regs.sv
index fc49b8b..2152504 100644
--- a/rtl/psc_apb_regs.sv
+++ b/rtl/psc_apb_regs.sv
@@ -37,7 +37,7 @@ module psc_apb_regs
   localparam logic [9:0] WORD_LATENCY1 = 10'h00d;
   localparam logic [9:0] WORD_LATENCY2 = 10'h00e;
   localparam logic [9:0] WORD_LATENCY3 = 10'h00f;
-  localparam logic [31:0] ID_VALUE = 32'h5053_4302;
+  localparam logic [31:0] ID_VALUE = 32'h5053_4303;
 
   typedef struct packed {
     logic         eye;
@@ -112,6 +112,8 @@ module psc_apb_regs
   logic        status_copy_clk;
   logic        config_copy_clk;
   logic        status_hold_clk;
+  logic        error_seen;
+  logic        error_seen_clear;
 
   // crossings
   psc_sync u_sync_engine_reset (
@@ -179,6 +181,7 @@ module psc_apb_regs
         read_data[3] = cancelled;
         read_data[4] = status_copy.axi_error;
         read_data[5] = status_copy.oversize;
+        read_data[6] = error_seen | status_copy.axi_error;
         read_data[31:16] = status_copy.frames;
       end
       WORD_SRC_BASE: begin
@@ -402,6 +405,20 @@ module psc_apb_regs
       cancelled <= 1'b0;
   end
 
+  // sticky copy of AXI_ERROR: set in every cycle in which the copy holds AXI_ERROR, which wins
+  // over a write of 1 in the same cycle; its register has no reset pin, so presetn reaches it
+  // through the data path, and rst_n does not reach it
+  assign error_seen_clear = status_write & apb_pwdata[6];
+
+  always_ff @(posedge pclk) begin
+    if (!preset_n)
+      error_seen <= 1'b0;
+    else if (status_copy.axi_error)
+      error_seen <= 1'b1;
+    else if (error_seen_clear)
+      error_seen <= 1'b0;
+  end
+
   // holding registers keep their value through presetn, so a request already seen stays whole
   psc_clock_gate u_gate_config_hold (
     .clk         (pclk),
diff --git a/rtl/psc_axi_read.sv b/rtl/psc_axi_read.sv
index 7528b2a..12a1d16 100644
--- a/rtl/psc_axi_read.sv
+++ b/rtl/psc_axi_read.sv
@@ -383,7 +383,8 @@ module psc_axi_read
       axi_error <= 1'b0;
   end
 
-  // error details, restarted by a frame start that takes the error of its own cycle
+  // error details, restarted by a frame start that takes the error of its own cycle; the
+  // response is the worst of the frame, the highest value
   always_ff @(posedge clk) begin
     if (!rst_n)
       error_count <= '0;
@@ -398,7 +399,7 @@ module psc_axi_read
       error_resp <= '0;
     else if (frame_start)
       error_resp <= resp_error ? pin_resp : 2'b00;
-    else if (resp_error && error_resp == 2'b00)
+    else if (resp_error && pin_resp > error_resp)
       error_resp <= pin_resp;
   end
 
