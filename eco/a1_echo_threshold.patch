Respin A1, change 1: ECHO_CTRL.ERR_THRESHOLD, bits 11:8, reset 0xF.

Four flops in the echo unit (u_echo.err_threshold) take bus data bits 11:8
on the ECHO_CTRL write and reset with the other clk_dsp registers. They
drive input b of the read-back gates u_echo.g_threshold[0..3].u_eco_threshold,
and reach the DFE through the top, where the upper four bits of
u_dfe.error_magnitude are compared with them. The compare drives input b
of the kept gate u_dfe.u_update_gate, so the stage-6 update enable of a
cycle whose error is above the threshold is cleared. At the reset value no
update is skipped, and A1 behaves as A0.

--- a/rtl/rxdsp.sv
+++ b/rtl/rxdsp.sv
@@ -129,6 +129,7 @@
   logic        adapt_enable;
   logic        err_negative;
   logic        update_enable;
+  logic [3:0]  err_threshold;
   logic [31:0] echo_rdata;
 
   rxdsp_echo #(
@@ -145,6 +146,7 @@
     .adapt_enable          (adapt_enable),
     .err_negative          (err_negative),
     .update_enable         (update_enable),
+    .err_threshold         (err_threshold),
     .reg_addr              (reg_addr),
     .reg_wdata             (reg_wdata),
     .reg_write             (reg_write),
@@ -189,6 +191,7 @@
     .error_valid     (error_valid),
     .err_negative    (err_negative),
     .update_enable   (update_enable),
+    .err_threshold   (err_threshold),
     .decision        (decision),
     .decision_valid  (decision_valid),
     .reg_addr        (reg_addr),
--- a/rtl/rxdsp_dfe.sv
+++ b/rtl/rxdsp_dfe.sv
@@ -8,6 +8,7 @@
   output logic        error_valid,
   output logic        err_negative,
   output logic        update_enable,
+  input  logic [3:0]  err_threshold,
   output logic [7:0]  decision,
   output logic        decision_valid,
   input  logic [11:0] reg_addr,
@@ -210,13 +211,16 @@
   end
 
   // stage 6: update enable through the kept gate
-  // input b is tied high here, and the respin moves it to the threshold
-  // compare of error_magnitude
+  // the update is skipped when the upper bits of the magnitude exceed the
+  // threshold
   logic update_gated;
+  logic within_threshold;
+
+  assign within_threshold = error_magnitude[7:4] <= err_threshold;
 
   rxdsp_eco_gate u_update_gate (
     .a (update_raw_s5),
-    .b (1'b1),
+    .b (within_threshold),
     .y (update_gated)
   );
 
--- a/rtl/rxdsp_echo.sv
+++ b/rtl/rxdsp_echo.sv
@@ -12,6 +12,7 @@
   output logic        adapt_enable,
   input  logic        err_negative,
   input  logic        update_enable,
+  output logic [3:0]  err_threshold,
   input  logic [11:0] reg_addr,
   input  logic [31:0] reg_wdata,
   input  logic        reg_write,
@@ -79,9 +80,11 @@
     if (rst) begin
       adapt_enable <= 1'b0;
       step_exponent <= 3'd5;
+      err_threshold <= 4'hf;
     end else if (echo_ctrl_write) begin
       adapt_enable <= bus_data[0];
       step_exponent <= bus_data[6:4];
+      err_threshold <= bus_data[11:8];
     end
   end
 
@@ -264,7 +267,7 @@
   for (genvar b = 0; b < 4; b++) begin : g_threshold
     rxdsp_eco_gate u_eco_threshold (
       .a (echo_ctrl_select),
-      .b (1'b0),
+      .b (err_threshold[b]),
       .y (threshold_read[b])
     );
   end
