diff -ruN a/rtl/top/pdc_core_path.f b/rtl/top/pdc_core_path.f
--- a/rtl/top/pdc_core_path.f
+++ b/rtl/top/pdc_core_path.f
@@ -3,6 +3,7 @@
 rtl/top/pdc_weighted_sum.sv
 rtl/top/pdc_divider.sv
 rtl/top/pdc_integrator.sv
+rtl/top/pdc_highpass_limit.sv
 rtl/top/pdc_highpass.sv
 rtl/top/pdc_east_stage.sv
 rtl/top/pdc_core_path.sv
diff -ruN a/rtl/top/pdc_highpass.sv b/rtl/top/pdc_highpass.sv
--- a/rtl/top/pdc_highpass.sv
+++ b/rtl/top/pdc_highpass.sv
@@ -1,9 +1,10 @@
 // Leaky high-pass on the drift state of one lane.
 //
 // The drift state e keeps 12 fraction bits, and each pair forms
-// u = e + mean * 2^12 and e' = u - (u >>> shift). A shift of zero turns the
-// filter off, so the state is cleared and the phase is passed on instead. A
-// priming pair clears the state too, which spares a mask on the drift read.
+// u = e + mean * 2^12, saturated to a 32-bit signed number, and
+// e' = u - (u >>> shift). A shift of zero turns the filter off, so the state
+// is cleared and the phase is passed on instead. A priming pair clears the
+// state too, which spares a mask on the drift read.
 module pdc_highpass (
     input  logic        clk,
     input  logic        scan_en,
@@ -20,12 +21,31 @@
     output logic        nochan
 );
 
-    logic [31:0] leaky;
+    logic [31:0] sum;
     logic [31:0] decay;
+    logic        off;
+    logic [31:0] unsaturated;
+    logic        overflow;
+    logic [31:0] limit;
     logic        gclk;
 
-    assign leaky = drift + {{4{mean[15]}}, mean, 12'h000};
-    assign decay = 32'($signed(leaky) >>> shift);
+    assign sum = drift + {{4{mean[15]}}, mean, 12'h000};
+    assign decay = 32'($signed(sum) >>> shift);
+    assign off = (shift == 4'd0) || prime;
+    assign unsaturated = off ? 32'd0 : sum - decay;
+
+    // Saturation
+    // The scaled mean has 28 bits, so the sum can only overflow when both
+    // operands have the same sign and the sum's sign differs from theirs.
+    // A sum held at its limit gives e' = +-(2^31 - 2^(31-shift)), so the
+    // limit replaces the filtered value after the subtraction.
+    assign overflow = (drift[31] == mean[15]) && (sum[31] != drift[31]);
+
+    pdc_highpass_limit u_limit (
+        .negative (drift[31]),
+        .shift    (shift),
+        .limit    (limit)
+    );
 
     // Stage register
     pdc_clock_gate u_gate (
@@ -36,7 +56,7 @@
     );
 
     always_ff @(posedge gclk) begin
-        drift_next <= (shift == 4'd0 || prime) ? 32'd0 : leaky - decay;
+        drift_next <= (overflow && !off) ? limit : unsaturated;
         phase_out <= phase;
         bypass <= (shift == 4'd0);
         nochan <= nochan_in;
diff -ruN a/rtl/top/pdc_highpass_limit.sv b/rtl/top/pdc_highpass_limit.sv
--- a/rtl/top/pdc_highpass_limit.sv
+++ b/rtl/top/pdc_highpass_limit.sv
@@ -0,0 +1,18 @@
+// Saturated high-pass state for a shift: +-(2^31 - 2^(31-shift)).
+//
+// The module is kept whole in synthesis, so that the limit stays a set of
+// nets that depend on the registers alone and is selected by one multiplexer
+// level at the drift state register.
+(* keep_hierarchy *)
+module pdc_highpass_limit (
+    input  logic        negative,
+    input  logic [3:0]  shift,
+    output logic [31:0] limit
+);
+
+    logic [31:0] step;
+
+    assign step = 32'h8000_0000 >> shift;
+    assign limit = negative ? 32'h8000_0000 + step : 32'h8000_0000 - step;
+
+endmodule
diff -ruN a/rtl/top/pdc_regs.sv b/rtl/top/pdc_regs.sv
--- a/rtl/top/pdc_regs.sv
+++ b/rtl/top/pdc_regs.sv
@@ -36,7 +36,7 @@
     output logic               armed
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h5044_4301;
+    localparam logic [31:0] ID_VALUE = 32'h5044_4302;
 
     localparam logic [3:0] INDEX_ID      = 4'd0;
     localparam logic [3:0] INDEX_BINS    = 4'd1;
diff -ruN a/rtl/top/pdc_top.f b/rtl/top/pdc_top.f
--- a/rtl/top/pdc_top.f
+++ b/rtl/top/pdc_top.f
@@ -17,6 +17,7 @@
 rtl/top/pdc_weighted_sum.sv
 rtl/top/pdc_divider.sv
 rtl/top/pdc_integrator.sv
+rtl/top/pdc_highpass_limit.sv
 rtl/top/pdc_highpass.sv
 rtl/top/pdc_east_stage.sv
 rtl/top/pdc_core_path.sv
