diff -ru a/tb/pdc_top_tb.sv b/tb/pdc_top_tb.sv
--- a/tb/pdc_top_tb.sv
+++ b/tb/pdc_top_tb.sv
@@ -9,6 +9,7 @@
   localparam int WAIT_LIMIT = 48;
   localparam int HELD_REACH = 24;
   localparam int MAX_REPORTS = 20;
+  localparam string CASES = "build/eco1/src/tests/cases";
 
   localparam logic [7:0] OP_WRITE = 8'h01;
   localparam logic [7:0] OP_READ = 8'h02;
@@ -30,7 +31,7 @@
   localparam logic [11:0] REG_FADED0 = 12'h024;
   localparam logic [11:0] REG_NOCHAN = 12'h034;
   localparam logic [11:0] REG_FRAME_ERR = 12'h038;
-  localparam logic [31:0] ID_VALUE = 32'h5044_4301;
+  localparam logic [31:0] ID_VALUE = 32'h5044_4302;
   localparam logic [1:0] OKAY = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
 
@@ -169,6 +170,63 @@
     end
   end
 
+  // high-pass shift in use: an HPF write whose handshake ends on edge T applies to firsts captured
+  // from edge T+1 on, and the core reset returns it to 0
+  logic [3:0] shift_live;
+  logic [3:0] shift_at_first [64];
+
+  always @(negedge clk) begin
+    #0.45;
+    shift_at_first[(edge_count + 1) % 64] = shift_live;
+    if (rst_n !== 1'b1)
+      shift_live = '0;
+    else if (edge_count % 2 == 1 && s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready &&
+             s_axi_awaddr == REG_HPF && s_axi_wstrb == 4'hF && s_axi_wdata <= 32'd12)
+      shift_live = s_axi_wdata[3:0];
+  end
+
+  // high-pass output limits, from the saturated state alone: u = 2^31 - 1 leaves
+  // e' = 2^31 - 2^(31 - hs), which rounds to 2^19 - 2^(19 - hs). A mean of at most 2^15 moves the
+  // state by at most 2^27 and the leak keeps at least half of it, so an output beyond 2^15 LSB keeps
+  // its sign in the next shot of its bin (a priming 0 aside). A wrap at the limit flips it.
+  int shift_in_use;
+  int out_index;
+  int last_phase [512][2];
+  bit last_filtered [512][2];
+
+  always @(negedge clk) begin
+    int limit;
+    int value;
+    #0.35;
+    if (rst_n !== 1'b1) begin
+      out_index = 512;
+      for (int index = 0; index < 512; index++)
+        last_filtered[index] = '{1'b0, 1'b0};
+    end
+    if (monitors_on && edge_count >= check_from && edge_count >= LATENCY && phase_valid === 1'b1) begin
+      if (phase_first === 1'b1) begin
+        out_index = 0;
+        shift_in_use = int'(shift_at_first[(edge_count - LATENCY) % 64]);
+      end else if (out_index < 512)
+        out_index++;
+      for (int lane = 0; lane < 2 && out_index < 512; lane++) begin
+        value = phase_data[32 * lane +: 32];
+        if (shift_in_use != 0) begin
+          limit = (1 << 19) - (1 << (19 - shift_in_use));
+          if (value > limit || value < -limit)
+            fail($sformatf("lane %0d bin pair %0d: phase %0d beyond the limit %0d of shift %0d", lane, out_index,
+                           value, limit, shift_in_use));
+          if (last_filtered[out_index][lane] && ((last_phase[out_index][lane] > 32768 && value < 0) ||
+                                                 (last_phase[out_index][lane] < -32768 && value > 0)))
+            fail($sformatf("lane %0d bin pair %0d: phase jumped from %0d to %0d at shift %0d, a wrap", lane,
+                           out_index, last_phase[out_index][lane], value, shift_in_use));
+        end
+        last_phase[out_index][lane] = value;
+        last_filtered[out_index][lane] = shift_in_use != 0;
+      end
+    end
+  end
+
   // optional trace of the ports, for diagnosis
   int trace_from;
   int trace_to;
@@ -321,7 +379,7 @@
       check_read(12'(offset), 32'd0, OKAY, what);
   endtask
 
-  // case player: stimulus, expected outputs and scheduled operations from tests/cases
+  // case player: stimulus, expected outputs and scheduled operations from the case files
   task automatic play();
     int op_count;
     int total;
@@ -337,9 +395,9 @@
     logic [1:0] read_resp;
     bit random_start;
 
-    $readmemh($sformatf("tests/cases/top_%s_in.hex", test), stim_mem);
-    $readmemh($sformatf("tests/cases/top_%s_out.hex", test), out_mem);
-    $readmemh($sformatf("tests/cases/top_%s_ops.hex", test), op_mem);
+    $readmemh($sformatf("%s/top_%s_in.hex", CASES, test), stim_mem);
+    $readmemh($sformatf("%s/top_%s_out.hex", CASES, test), out_mem);
+    $readmemh($sformatf("%s/top_%s_ops.hex", CASES, test), op_mem);
 
     total = -1;
     for (op_count = 0; op_count < MAX_OPS; op_count++)
@@ -952,6 +1010,9 @@
     axi_reset_axi_edges = 0;
     accept_edge = -1;
     write_part = 0;
+    shift_live = '0;
+    shift_in_use = 0;
+    out_index = 512;
     for (int n = 0; n < MAX_EDGES; n++) begin
       stim_mem[n] = '0;
       out_mem[n] = '0;
diff -ru a/tb/pdc_top_xcheck.sv b/tb/pdc_top_xcheck.sv
--- a/tb/pdc_top_xcheck.sv
+++ b/tb/pdc_top_xcheck.sv
@@ -238,7 +238,7 @@
     axi_write(FADE, {1'b0, 15'd4000, 1'b0, 15'd3000}, OKAY);
     axi_write(HPF, 32'd4, OKAY);
     axi_write(BINS_REG, 32'd129, SLVERR);
-    axi_read(ID, 32'h50444301, OKAY);
+    axi_read(ID, 32'h50444302, OKAY);
     axi_read(BINS_REG, BINS, OKAY);
     axi_read(12'h03C, 32'd0, SLVERR);
 
diff -ru a/tests/gen_top_cases.py b/tests/gen_top_cases.py
--- a/tests/gen_top_cases.py
+++ b/tests/gen_top_cases.py
@@ -447,9 +447,18 @@
     pairs = 64
     scene = Scene(pairs, rng)
 
+    # from shot 64 on, full-scale ramps of both signs drive the drift state into its limits: pairs of
+    # kinds 0 and 1 stop at shift 12, those of kinds 5 and 6 go on through shifts 5 and 2
+    saturation = 63
+    ramp = 32700
+
     def increments(index, f, lane, shot):
         kind = index % 8
         bin_number = 2 * index + lane
+        if shot >= saturation and kind in (0, 1):
+            return (ramp if kind == 0 else -ramp) if shot < 82 else 0
+        if shot >= saturation and kind in (5, 6):
+            return (ramp if kind == 5 else -ramp) if shot < 93 else 0
         if kind == 0:
             return 700 if shot == 3 else 0
         if kind == 1:
@@ -468,13 +477,10 @@
             return -127
         return rng.randint(-3000, 3000) if f == 0 else 0
 
-    for shot in range(64):
-        if shot == 24:
-            case.write(REG_HPF, 12, case.edge - 4)
-        if shot == 58:
-            case.write(REG_HPF, 0, case.edge - 4)
-        if shot == 61:
-            case.write(REG_HPF, 1, case.edge - 4)
+    changes = {24: 12, 58: 0, 61: 1, 64: 12, 88: 5, 91: 2}
+    for shot in range(100):
+        if shot in changes:
+            case.write(REG_HPF, changes[shot], case.edge - 4)
         case.shot(128, scene.values())
         scene.advance(lambda index, f, lane, shot=shot: increments(index, f, lane, shot))
     case.read_all()
