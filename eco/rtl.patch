diff -ru a/rtl/barwing_xtp.sv b/rtl/barwing_xtp.sv
--- a/rtl/barwing_xtp.sv	2026-12-27 03:22:10.845704013 +0000
+++ b/rtl/barwing_xtp.sv	2026-12-27 03:22:11.034110399 +0000
@@ -65,6 +65,8 @@
   logic [31:0]       rsp_word;
   logic [8*LAGS-1:0] cfg_template;
   logic [3:0]        cfg_lambda;
+  logic [2:0]        reader_mask;
+  logic [2:0]        window_mask;
   logic [15:0]       status;
   logic              status_request;
   logic              est_valid;
@@ -188,7 +190,8 @@
     .rsp_valid    (rsp_valid),
     .rsp_word     (rsp_word),
     .cfg_template (cfg_template),
-    .cfg_lambda   (cfg_lambda)
+    .cfg_lambda   (cfg_lambda),
+    .reader_mask  (reader_mask)
   );
 
   run_ctrl u_run_ctrl (
@@ -226,6 +229,8 @@
     .step_last     (step_last),
     .cfg_template  (cfg_template),
     .cfg_lambda    (cfg_lambda),
+    .reader_mask   (reader_mask),
+    .window_mask   (window_mask),
     .est_valid     (est_valid),
     .est_word      (est_word),
     .busy          (busy)
@@ -237,6 +242,7 @@
     .scan_en        (scan_en),
     .est_valid      (est_valid),
     .est_word       (est_word),
+    .window_mask    (window_mask),
     .rsp_valid      (rsp_valid),
     .rsp_word       (rsp_word),
     .status_request (status_request),
diff -ru a/rtl/estimator.sv b/rtl/estimator.sv
--- a/rtl/estimator.sv	2026-12-27 03:22:10.845639021 +0000
+++ b/rtl/estimator.sv	2026-12-27 03:22:11.032041326 +0000
@@ -11,6 +11,8 @@
   input  logic              step_last,
   input  logic [8*LAGS-1:0] cfg_template,
   input  logic [3:0]        cfg_lambda,
+  input  logic [2:0]        reader_mask,
+  output logic [2:0]        window_mask,
   output logic              est_valid,
   output logic [31:0]       est_word,
   output logic              busy
@@ -90,6 +92,17 @@
     end
   end
 
+  // Each reader's mask bit is taken at the end of that reader's own window
+  // and held until its next one, at least 192 cycles later, so that the
+  // estimate leaving 165 cycles after the window end still finds it.
+  for (genvar r = 0; r < 3; r++) begin : g_window_mask
+    always_ff @(posedge clk) begin
+      if (window_end && (next_reader == 2'(r))) begin
+        window_mask[r] <= reader_mask[r];
+      end
+    end
+  end
+
   // history banks in column order, reader-major
   for (genvar b = 0; b < 9; b++) begin : g_bank
     history_bank #(
diff -ru a/rtl/servo_out.sv b/rtl/servo_out.sv
--- a/rtl/servo_out.sv	2026-12-27 03:22:10.845570923 +0000
+++ b/rtl/servo_out.sv	2026-12-27 03:42:43.601045112 +0000
@@ -4,6 +4,7 @@
   input  logic        scan_en,
   input  logic        est_valid,
   input  logic [31:0] est_word,
+  input  logic [2:0]  window_mask,
   input  logic        rsp_valid,
   input  logic [31:0] rsp_word,
   input  logic        status_request,
@@ -23,6 +24,9 @@
   logic [2:0]  read_pointer;
   logic        status_pending;
   logic [15:0] status_word;
+  logic        est_masked;
+  logic        est_unmasked;
+  logic        est_offered;
   logic        est_write;
   logic        other_valid;
   logic        other_write;
@@ -37,8 +41,23 @@
   // admission
   // Estimates may use six entries. A read response or status word may use
   // all eight, counting an estimate written in the same cycle.
-  assign est_write = est_valid && (count < 4'd6);
-  assign est_drop = est_valid && !est_write;
+  // reader mask
+  // est_word is loaded at least a cycle before est_valid rises and holds
+  // while it is high, so the mask bit of the estimate's reader is taken a
+  // cycle ahead, off the admission path. The reader field is 2 at most, so
+  // bit 29 alone selects reader 2.
+  assign est_masked = est_word[29] ? window_mask[2] : (est_word[28] ? window_mask[1] : window_mask[0]);
+
+  always_ff @(posedge clk) begin
+    est_unmasked <= !est_masked;
+  end
+
+  assert property (@(posedge clk) disable iff (rst) est_valid |-> $stable(est_word[29:28]))
+    else $error("servo_out: the reader field changed as est_valid rose");
+
+  assign est_offered = est_valid && est_unmasked;
+  assign est_write = est_offered && (count < 4'd6);
+  assign est_drop = est_offered && !est_write;
   assign other_valid = rsp_valid || status_pending;
   assign other_write = other_valid && ((count + 4'(est_write)) < 4'd8);
   assign rsp_drop = other_valid && !other_write;
diff -ru a/rtl/xtp_regs.sv b/rtl/xtp_regs.sv
--- a/rtl/xtp_regs.sv	2026-12-27 03:22:10.845493338 +0000
+++ b/rtl/xtp_regs.sv	2026-12-27 03:22:11.031507076 +0000
@@ -18,7 +18,8 @@
   output logic              rsp_valid,
   output logic [31:0]       rsp_word,
   output logic [8*LAGS-1:0] cfg_template,
-  output logic [3:0]        cfg_lambda
+  output logic [3:0]        cfg_lambda,
+  output logic [2:0]        reader_mask
 );
 
   localparam logic [7:0] IdAddress = 8'h00;
@@ -28,6 +29,7 @@
   localparam logic [7:0] EstDropsAddress = 8'h04;
   localparam logic [7:0] RspDropsAddress = 8'h05;
   localparam logic [7:0] WindowsAddress = 8'h06;
+  localparam logic [7:0] MaskAddress = 8'h08;
   localparam logic [7:0] TemplateAddress = 8'h10;
   localparam logic [15:0] IdValue = {8'h7B, 8'(LAGS)};
 
@@ -80,6 +82,15 @@
     assign cfg_template[8*k+:8] = template_value;
   end
 
+  // reader mask
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      reader_mask <= '0;
+    end else if (reg_write && (reg_address == MaskAddress)) begin
+      reader_mask <= reg_data[2:0];
+    end
+  end
+
   // counters
   // a drop in the cycle of a clear is counted after it
   always_ff @(posedge clk) begin
@@ -118,6 +129,7 @@
       EstDropsAddress: read_value = est_drops;
       RspDropsAddress: read_value = rsp_drops;
       WindowsAddress: read_value = windows;
+      MaskAddress: read_value = {13'd0, reader_mask};
       default: begin
         for (int k = 0; k < LAGS; k++) begin
           if (reg_address == TemplateAddress + 8'(k)) begin
