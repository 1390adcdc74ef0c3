diff --git a/rtl/psc_apb_regs.sv b/rtl/psc_apb_regs.sv
index fddee2b..c85390b 100644
--- a/rtl/psc_apb_regs.sv
+++ b/rtl/psc_apb_regs.sv
@@ -32,11 +32,12 @@ module psc_apb_regs
   localparam logic [9:0] WORD_TILES = 10'h006;
   localparam logic [9:0] WORD_MESH_BASE = 10'h007;
   localparam logic [9:0] WORD_GRID = 10'h008;
+  localparam logic [9:0] WORD_ERROR = 10'h009;
   localparam logic [9:0] WORD_LATENCY0 = 10'h00c;
   localparam logic [9:0] WORD_LATENCY1 = 10'h00d;
   localparam logic [9:0] WORD_LATENCY2 = 10'h00e;
   localparam logic [9:0] WORD_LATENCY3 = 10'h00f;
-  localparam logic [31:0] ID_VALUE = 32'h5053_4301;
+  localparam logic [31:0] ID_VALUE = 32'h5053_4302;
 
   typedef struct packed {
     logic         eye;
@@ -201,6 +202,14 @@ module psc_apb_regs
         read_data[12:8] = config_live.grid_y;
         read_data[20:16] = config_live.grid_z;
       end
+      WORD_ERROR: begin
+        read_data[15:0] = status_copy.error.count;
+        read_data[17:16] = status_copy.error.resp;
+        read_data[18] = status_copy.error.id;
+        read_data[19] = status_copy.error.last;
+        read_data[20] = status_copy.error.stray;
+        read_only = 1'b1;
+      end
       WORD_LATENCY0: begin
         read_data = status_copy.latency[31:0];
         read_only = 1'b1;
diff --git a/rtl/psc_axi_read.sv b/rtl/psc_axi_read.sv
index be2d633..7528b2a 100644
--- a/rtl/psc_axi_read.sv
+++ b/rtl/psc_axi_read.sv
@@ -58,7 +58,8 @@ module psc_axi_read
 
   // error flag of the current frame
   input  logic                      frame_start,
-  output logic                      axi_error
+  output logic                      axi_error,
+  output psc_error_t                error
 );
 
   // one burst in flight, in issue order
@@ -125,6 +126,15 @@ module psc_axi_read
   logic                       pin_clk;
   logic                       skid_clk;
   logic                       pin_error;
+  logic                       resp_error;
+  logic                       id_error;
+  logic                       last_error;
+  logic                       beat_error;
+  logic [15:0]                error_count;
+  logic [1:0]                 error_resp;
+  logic                       error_id;
+  logic                       error_last;
+  logic                       error_stray;
 
   // fixed address attributes
   assign m_axi_arid = '0;
@@ -358,7 +368,11 @@ module psc_axi_read
       stray <= accept & burst_empty;
   end
 
-  assign pin_error = pin_new & ((pin_resp != 2'b00) | (pin_id != '0) | (pin_last != pin_expect_last));
+  assign resp_error = pin_new & (pin_resp != 2'b00);
+  assign id_error = pin_new & (pin_id != '0);
+  assign last_error = pin_new & (pin_last != pin_expect_last);
+  assign pin_error = resp_error | id_error | last_error;
+  assign beat_error = pin_error | stray;
 
   always_ff @(posedge clk) begin
     if (!rst_n)
@@ -369,4 +383,45 @@ module psc_axi_read
       axi_error <= 1'b0;
   end
 
+  // error details, restarted by a frame start that takes the error of its own cycle
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      error_count <= '0;
+    else if (frame_start)
+      error_count <= {15'b0, beat_error};
+    else if (beat_error && error_count != 16'hffff)
+      error_count <= error_count + 16'd1;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      error_resp <= '0;
+    else if (frame_start)
+      error_resp <= resp_error ? pin_resp : 2'b00;
+    else if (resp_error && error_resp == 2'b00)
+      error_resp <= pin_resp;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      error_id <= 1'b0;
+      error_last <= 1'b0;
+      error_stray <= 1'b0;
+    end else if (frame_start) begin
+      error_id <= id_error;
+      error_last <= last_error;
+      error_stray <= stray;
+    end else begin
+      error_id <= error_id | id_error;
+      error_last <= error_last | last_error;
+      error_stray <= error_stray | stray;
+    end
+  end
+
+  assign error.count = error_count;
+  assign error.resp = error_resp;
+  assign error.id = error_id;
+  assign error.last = error_last;
+  assign error.stray = error_stray;
+
 endmodule
diff --git a/rtl/psc_pkg.sv b/rtl/psc_pkg.sv
index 8e207b2..506daef 100644
--- a/rtl/psc_pkg.sv
+++ b/rtl/psc_pkg.sv
@@ -63,8 +63,18 @@ package psc_pkg;
     logic        eye;
   } psc_cfg_t;
 
-  // engine status sampled into the pclk domain
+  // read errors of the current or last frame
   typedef struct packed {
+    logic          stray;
+    logic          last;
+    logic          id;
+    logic [1:0]    resp;
+    logic [15:0]   count;
+  } psc_error_t;
+
+  // engine status sampled into the pclk domain, new fields above the older ones
+  typedef struct packed {
+    psc_error_t    error;
     logic          busy;
     logic          axi_error;
     logic          oversize;
diff --git a/rtl/psc_top.sv b/rtl/psc_top.sv
index 3ce7366..1c7654e 100644
--- a/rtl/psc_top.sv
+++ b/rtl/psc_top.sv
@@ -66,6 +66,7 @@ module psc_top
   logic                                  frame_start;
   logic                                  engine_busy;
   logic                                  axi_error;
+  psc_error_t                            axi_error_detail;
   logic                                  oversize;
   logic [15:0]                           frames;
 
@@ -189,6 +190,7 @@ module psc_top
   // control
   assign status.busy = engine_busy;
   assign status.axi_error = axi_error;
+  assign status.error = axi_error_detail;
   assign status.oversize = oversize;
   assign status.frames = frames;
   assign status.latency = latency;
@@ -282,7 +284,8 @@ module psc_top
     .beat_pair           (beat_pair),
     .beat_addr           (beat_addr),
     .frame_start         (frame_start),
-    .axi_error           (axi_error)
+    .axi_error           (axi_error),
+    .error               (axi_error_detail)
   );
 
   // mesh
