diff -ruN a/rtl/top/pdc_axi_slave.sv b/rtl/top/pdc_axi_slave.sv
--- a/rtl/top/pdc_axi_slave.sv
+++ b/rtl/top/pdc_axi_slave.sv
@@ -5,6 +5,9 @@
 // flips the toggle that the core watches. A read captures the register value
 // on its accepting edge. Both channels accept only while the core is up, as
 // seen through two axi_clk flops.
+//
+// Release 2.2 refuses a CHAN_EN write whose bits 3:0 are all zero and sets
+// bit 0 of the ID on a legal read of offset 0, both in pdc_eco2_terms.
 module pdc_axi_slave (
     input  logic        axi_clk,
     input  logic        slave_rst_n,
@@ -64,6 +67,7 @@
     // write acceptance and checks
     logic       write_accept;
     logic       write_ok;
+    logic       write_ok_base;
     logic       value_ok;
     logic [3:0] write_offset;
 
@@ -83,7 +87,7 @@
         endcase
     end
 
-    assign write_ok = value_ok & (s_axi_awaddr[11:6] == '0) & (s_axi_awaddr[1:0] == '0) & (s_axi_wstrb == 4'hF);
+    assign write_ok_base = value_ok & (s_axi_awaddr[11:6] == '0) & (s_axi_awaddr[1:0] == '0) & (s_axi_wstrb == 4'hF);
 
     // write response
     always_ff @(posedge axi_clk or negedge slave_rst_n) begin
@@ -138,6 +142,23 @@
         end
     end
 
+    // the terms of release 2.2
+    logic read_bit0;
+    logic read_bit0_eco;
+
+    assign read_bit0 = read_ok & read_value[0];
+
+    pdc_eco2_terms u_eco2 (
+        .write_offset  (write_offset),
+        .write_low     (s_axi_wdata[3:0]),
+        .write_ok_in   (write_ok_base),
+        .write_ok_out  (write_ok),
+        .read_offset   (read_index),
+        .read_ok       (read_ok),
+        .read_bit0_in  (read_bit0),
+        .read_bit0_out (read_bit0_eco)
+    );
+
     // read response
     always_ff @(posedge axi_clk or negedge slave_rst_n) begin
         if (!slave_rst_n) begin
@@ -161,7 +182,7 @@
     );
 
     always_ff @(posedge read_clk) begin
-        s_axi_rdata <= read_ok ? read_value : 32'd0;
+        s_axi_rdata <= {read_ok ? read_value[31:1] : 31'd0, read_bit0_eco};
     end
 
 endmodule
diff -ruN a/rtl/top/pdc_eco2_terms.sv b/rtl/top/pdc_eco2_terms.sv
--- a/rtl/top/pdc_eco2_terms.sv
+++ b/rtl/top/pdc_eco2_terms.sv
@@ -0,0 +1,33 @@
+// The two terms of release 2.2, in the AXI slave.
+//
+// A write to CHAN_EN (offset 5) whose bits 3:0 are all zero would leave every
+// bin without a usable channel, so it is refused like the other illegal
+// writes: the write check goes low, which gives SLVERR and no write toggle.
+// A legal read of offset 0 sets bit 0 of the captured read data, so that ID
+// reads 0x50444303.
+//
+// The module is kept whole in synthesis, so that both terms stay a small set
+// of gates between nets that release 2.1 already has: the write check, the
+// address and data bits, the read check and the captured read data's bit 0.
+(* keep_hierarchy *)
+module pdc_eco2_terms (
+    input  logic [3:0] write_offset,
+    input  logic [3:0] write_low,
+    input  logic       write_ok_in,
+    output logic       write_ok_out,
+    input  logic [3:0] read_offset,
+    input  logic       read_ok,
+    input  logic       read_bit0_in,
+    output logic       read_bit0_out
+);
+
+    localparam logic [3:0] INDEX_ID      = 4'd0;
+    localparam logic [3:0] INDEX_CHAN_EN = 4'd5;
+
+    logic refuse;
+
+    assign refuse        = (write_offset == INDEX_CHAN_EN) & (write_low == 4'd0);
+    assign write_ok_out  = write_ok_in & ~refuse;
+    assign read_bit0_out = read_bit0_in | (read_ok & (read_offset == INDEX_ID));
+
+endmodule
diff -ruN a/rtl/top/pdc_regs.sv b/rtl/top/pdc_regs.sv
--- a/rtl/top/pdc_regs.sv
+++ b/rtl/top/pdc_regs.sv
@@ -36,6 +36,8 @@
     output logic               armed
 );
 
+    // Bit 0 of the ID is set in the AXI slave (pdc_eco2_terms), so that the
+    // register reads 0x50444303 from release 2.2 on.
     localparam logic [31:0] ID_VALUE = 32'h5044_4302;
 
     localparam logic [3:0] INDEX_ID      = 4'd0;
diff -ruN a/rtl/top/pdc_top.f b/rtl/top/pdc_top.f
--- a/rtl/top/pdc_top.f
+++ b/rtl/top/pdc_top.f
@@ -26,5 +26,6 @@
 rtl/top/pdc_reset_ctrl.sv
 rtl/top/pdc_west_stage.sv
 rtl/top/pdc_regs.sv
+rtl/top/pdc_eco2_terms.sv
 rtl/top/pdc_axi_slave.sv
 rtl/top/pdc_top.sv
