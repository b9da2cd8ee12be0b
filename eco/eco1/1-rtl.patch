diff -ruN a/rtl/pcc.sv b/rtl/pcc.sv
--- a/rtl/pcc.sv	2026-12-24 22:25:37.035547412 +0000
+++ b/rtl/pcc.sv	2026-12-24 22:25:37.193740335 +0000
@@ -58,6 +58,7 @@
   logic        advance;
   logic        running;
   logic        resync_event;
+  logic        clip_event;
   logic [23:0] engine_sample;
 
   // Sample path
@@ -162,6 +163,7 @@
     .hresp              (hresp),
     .running            (running),
     .resync_event       (resync_event),
+    .clip_event         (clip_event),
     .bus_select         (bus_select),
     .bus_write          (bus_write),
     .bus_address        (bus_address),
@@ -280,7 +282,8 @@
     .residual_valid (residual_valid),
     .res_i          (res_i),
     .res_q          (res_q),
-    .res_valid      (res_valid)
+    .res_valid      (res_valid),
+    .res_full       (clip_event)
   );
 
   pcc_despreader_bank #(
diff -ruN a/rtl/pcc_regfile.sv b/rtl/pcc_regfile.sv
--- a/rtl/pcc_regfile.sv	2026-12-24 22:25:37.036187951 +0000
+++ b/rtl/pcc_regfile.sv	2026-12-24 22:25:37.194285816 +0000
@@ -20,6 +20,7 @@
   output logic                       hresp,
   input  logic                       running,
   input  logic                       resync_event,
+  input  logic                       clip_event,
   output logic [FINGERS/4-1:0]       bus_select,
   output logic                       bus_write,
   output logic [13:0]                bus_address,
@@ -100,6 +101,7 @@
     .core_alive         (core_alive),
     .running            (running),
     .resync_event       (resync_event),
+    .clip_event         (clip_event),
     .bus_select         (bus_select),
     .bus_write          (bus_write),
     .bus_address        (bus_address),
diff -ruN a/rtl/pcc_regfile_core.sv b/rtl/pcc_regfile_core.sv
--- a/rtl/pcc_regfile_core.sv	2026-12-24 22:25:37.036246270 +0000
+++ b/rtl/pcc_regfile_core.sv	2026-12-24 22:25:37.197194110 +0000
@@ -17,6 +17,7 @@
   output logic                       core_alive,
   input  logic                       running,
   input  logic                       resync_event,
+  input  logic                       clip_event,
   output logic [FINGERS/4-1:0]       bus_select,
   output logic                       bus_write,
   output logic [13:0]                bus_address,
@@ -43,6 +44,7 @@
 
   localparam int ENGINES = FINGERS / 4;
   localparam logic [31:0] ID_VALUE = 32'h5043_4300 | FINGERS;
+  localparam logic [31:0] VERSION_VALUE = 32'h0000_0102;
   localparam logic [12:0] TABLE_SPAN = 13'h0600;
 
   typedef enum logic [2:0] {
@@ -64,7 +66,8 @@
     TARGET_LOOP_B,
     TARGET_FAR_CTRL,
     TARGET_FAR_DELAY,
-    TARGET_ENGINE
+    TARGET_ENGINE,
+    TARGET_VERSION
   } target_t;
 
   state_t      state;
@@ -111,6 +114,8 @@
   logic [FINGERS-1:0]   far_restart_mask;
   logic        resync_status;
   logic        status_clear;
+  logic        clip_status;
+  logic        clip_clear;
   logic        local_write;
   logic [31:0] local_rdata;
 
@@ -172,6 +177,7 @@
     end else if (access_address[13:5] == 9'd0) begin
       case (access_address[4:2])
         3'd0: target_decode = TARGET_ID;
+        3'd1: target_decode = TARGET_VERSION;
         3'd2: target_decode = TARGET_COMMIT;
         3'd3: target_decode = TARGET_STATUS;
         3'd4: target_decode = TARGET_OWN_CODE;
@@ -224,13 +230,15 @@
   assign withdrawn_now = withdrawn || !request_sync || !hclk_alive_sync;
   assign local_write = (state == EXECUTE) && !access_error && access_write;
   assign status_clear = local_write && (target == TARGET_STATUS) && access_wdata[0];
+  assign clip_clear = local_write && (target == TARGET_STATUS) && access_wdata[2];
 
   // Read the own registers
   always_comb begin
     local_rdata = 32'd0;
     case (target)
       TARGET_ID: local_rdata = ID_VALUE;
-      TARGET_STATUS: local_rdata = {30'd0, running, resync_status};
+      TARGET_VERSION: local_rdata = VERSION_VALUE;
+      TARGET_STATUS: local_rdata = {29'd0, clip_status, running, resync_status};
       TARGET_OWN_CODE: local_rdata = own_code_pending;
       TARGET_FAR_CODE: local_rdata = far_code_pending;
       TARGET_LOOP_A: local_rdata = {11'd0, dll_i_pending, 3'd0, dll_p_pending, 3'd0, mu_pending};
@@ -278,7 +286,7 @@
           target <= target_decode;
           far_select <= far_select_decode;
           engine_select <= engine_select_decode;
-          access_error <= !core_ready || (target_decode == TARGET_NONE) || ((target_decode == TARGET_ID) && access_write);
+          access_error <= !core_ready || (target_decode == TARGET_NONE) || (((target_decode == TARGET_ID) || (target_decode == TARGET_VERSION)) && access_write);
           state <= EXECUTE;
         end
         EXECUTE: begin
@@ -375,6 +383,18 @@
     end
   end
 
+  // Keep the clip flag
+  // Added in release 1.2 by ECO 1. The flag is in clk_core beside the resync
+  // flag, so a clear performed in any core cycle takes effect; a full-scale
+  // sample in the same cycle wins over the clear.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clip_status <= 1'b0;
+    end else begin
+      clip_status <= clip_event || (clip_status && !clip_clear);
+    end
+  end
+
   // Issue the commit
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/pcc_subtractor.sv b/rtl/pcc_subtractor.sv
--- a/rtl/pcc_subtractor.sv	2026-12-24 22:25:37.036616022 +0000
+++ b/rtl/pcc_subtractor.sv	2026-12-24 22:25:37.192880335 +0000
@@ -16,7 +16,8 @@
   output logic        residual_valid,
   output logic [11:0] res_i,
   output logic [11:0] res_q,
-  output logic        res_valid
+  output logic        res_valid,
+  output logic        res_full
 );
 
   logic               res_valid_q;
@@ -71,4 +72,13 @@
   // low from any start state.
   assign res_valid = res_valid_q && running;
 
+  // Flag a sample that leaves at a code limit
+  // Added in release 1.2 by ECO 1: the comparison reads the east output
+  // registers, so it sees exactly the samples that leave with res_valid.
+  function automatic logic at_limit(input logic [11:0] value);
+    return (value == 12'h7ff) || (value == 12'h800);
+  endfunction
+
+  assign res_full = res_valid && (at_limit(res_i) || at_limit(res_q));
+
 endmodule
