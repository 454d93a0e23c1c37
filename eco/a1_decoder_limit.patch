Respin A1, change 2: DEC_CTRL.LIMIT15, bit 4, reset 0.

One flop in the decoder (u_decoder.limit15) takes bus data bit 4 on the
DEC_CTRL write strobe u_decoder.dec_ctrl_write and resets with the other
clk_dsp registers. It drives input b of the read-back gate
u_decoder.u_limit_readback, and with bit 4 of the registered locator degree
of the read-out it drives input b of the kept gate
u_decoder.u_readout.u_correctable_gate with not (LIMIT15 and L[4]). While
the bit is set, a codeword whose locator degree is 16 or 17 is
uncorrectable. At the reset value the correction limit stays 17.

--- a/rtl/rxdsp_dec_readout.sv
+++ b/rtl/rxdsp_dec_readout.sv
@@ -9,6 +9,7 @@
   input  logic [4:0]       error_count,
   input  logic [5:0]       error_degree,
   input  logic             raw_correctable,
+  input  logic             limit15,
   output logic [3:0]       read_enable,
   output logic [5:0]       read_address,
   input  logic [3:0][63:0] read_data,
@@ -136,10 +137,14 @@
   logic             raw_held;
   logic             list_hit;
   logic [8:0]       out_index;
+  logic             within_limit;
+
+  // with limit15 set, a locator degree of 16 or more is uncorrectable
+  assign within_limit = !(limit15 && degree[4]);
 
   rxdsp_eco_gate u_correctable_gate (
     .a (raw_held),
-    .b (1'b1),
+    .b (within_limit),
     .y (correctable)
   );
 
--- a/rtl/rxdsp_decoder.sv
+++ b/rtl/rxdsp_decoder.sv
@@ -20,6 +20,7 @@
   (* keep *) logic dec_ctrl_write;
   logic            slip;
   logic [3:1]      counter_clear;
+  logic            limit15;
 
   assign dec_ctrl_write = reg_write && reg_addr == 12'h400;
 
@@ -27,8 +28,11 @@
     if (rst) begin
       slip <= 1'b0;
       counter_clear <= '0;
+      limit15 <= 1'b0;
     end else begin
       slip <= dec_ctrl_write && reg_wdata[0];
+      if (dec_ctrl_write)
+        limit15 <= reg_wdata[4];
       for (int k = 1; k < 4; k++)
         counter_clear[k] <= reg_write && reg_addr == 12'h400 + 12'(k);
     end
@@ -200,6 +204,7 @@
     .error_count       (error_count),
     .error_degree      (error_degree),
     .raw_correctable   (raw_correctable),
+    .limit15           (limit15),
     .read_enable       (read_enable),
     .read_address      (read_address),
     .read_data         (read_data),
@@ -260,7 +265,7 @@
 
   rxdsp_eco_gate u_limit_readback (
     .a (read_select[0]),
-    .b (1'b0),
+    .b (limit15),
     .y (limit_readback)
   );
 
