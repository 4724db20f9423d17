diff -ruN a/tb/pdc_top_tb.sv b/tb/pdc_top_tb.sv
--- a/tb/pdc_top_tb.sv
+++ b/tb/pdc_top_tb.sv
@@ -9,6 +9,7 @@
   localparam int WAIT_LIMIT = 48;
   localparam int HELD_REACH = 24;
   localparam int MAX_REPORTS = 20;
+  localparam string CASES = "build/eco2/src/tests/cases";
 
   localparam logic [7:0] OP_WRITE = 8'h01;
   localparam logic [7:0] OP_READ = 8'h02;
@@ -30,7 +31,7 @@
   localparam logic [11:0] REG_FADED0 = 12'h024;
   localparam logic [11:0] REG_NOCHAN = 12'h034;
   localparam logic [11:0] REG_FRAME_ERR = 12'h038;
-  localparam logic [31:0] ID_VALUE = 32'h5044_4302;
+  localparam logic [31:0] ID_VALUE = 32'h5044_4303;
   localparam logic [1:0] OKAY = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
 
@@ -378,7 +379,7 @@
       check_read(12'(offset), 32'd0, OKAY, what);
   endtask
 
-  // case player: stimulus, expected outputs and scheduled operations from tests/cases
+  // case player: stimulus, expected outputs and scheduled operations from the case files
   task automatic play();
     int op_count;
     int total;
@@ -394,9 +395,9 @@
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
@@ -538,7 +539,8 @@
       fail("operations left over at the end of the case");
   endtask
 
-  // stimulus for the procedural runs: every channel off, so every output is 0 with nochan set
+  // stimulus for the procedural runs: with both fade levels at their top every channel is faded, so
+  // every output is 0 with nochan set
   task automatic put_pair(input int n, input bit first);
     stim_mem[n] = {2'b00, 1'b1, first, {8{16'h1234, 16'h4321}}};
     out_mem[n + LATENCY] = {1'b1, first, 2'b11, 64'd0};
@@ -570,6 +572,7 @@
     int base;
     int clear_edge;
     logic [31:0] nochan_count [2];
+    logic [31:0] enables;
 
     start_procedural();
     reset_values("reset values");
@@ -577,7 +580,7 @@
     // fields read back as written, unused bits 0
     check_write(REG_FADE, 32'hFFFF_FFFF, 32'h7FFF_7FFF, OKAY, "FADE fields");
     check_write(REG_SMOOTH, 32'hFFFF_FFF5, 32'h5, OKAY, "SMOOTH field");
-    check_write(REG_CHAN_EN, 32'hFFFF_FFF0, 32'h0, OKAY, "CHAN_EN field");
+    check_write(REG_CHAN_EN, 32'hFFFF_FFFA, 32'hA, OKAY, "CHAN_EN field");
     check_write(REG_HPF, 32'd12, 32'd12, OKAY, "HPF largest");
     check_write(REG_BINS, 32'd128, 32'd128, OKAY, "BINS smallest");
     check_write(REG_BINS, 32'd1024, 32'd1024, OKAY, "BINS largest");
@@ -608,9 +611,70 @@
     check_read(12'h006, 32'd0, SLVERR, "read unaligned 006");
     check_read(12'h021, 32'd0, SLVERR, "read unaligned 021");
     check_read(REG_SMOOTH, 32'd5, OKAY, "after refused writes");
-    check_read(REG_CHAN_EN, 32'd0, OKAY, "after refused writes");
+    check_read(REG_CHAN_EN, 32'hA, OKAY, "after refused writes");
     check_read(REG_FADE, 32'h7FFF_7FFF, OKAY, "after refused writes");
 
+    // ID bit 0 only on a legal read of offset 0
+    check_read(12'h001, 32'd0, SLVERR, "read unaligned 001");
+    check_read(12'h003, 32'd0, SLVERR, "read unaligned 003");
+    check_read(12'h040, 32'd0, SLVERR, "read unlisted 040");
+    check_read(12'hFC0, 32'd0, SLVERR, "read unlisted FC0");
+    check_read(REG_ID, ID_VALUE, OKAY, "ID after refused reads");
+
+    // channel enables: each value of bits 3:0, alone and with every upper bit set; all four off is
+    // refused and leaves the last legal value
+    enables = 32'hA;
+    for (int upper = 0; upper < 2; upper++)
+      for (int value = 0; value < 16; value++) begin
+        if (value != 0)
+          enables = value;
+        check_write(REG_CHAN_EN, {upper ? 28'hFFF_FFFF : 28'h0, 4'(value)}, enables, value != 0 ? OKAY : SLVERR,
+                    $sformatf("CHAN_EN %h", {upper ? 28'hFFF_FFFF : 28'h0, 4'(value)}));
+      end
+    check_write(REG_CHAN_EN, 32'h3, 32'h3, OKAY, "CHAN_EN 3");
+    for (int position = 4; position < 32; position++)
+      check_write(REG_CHAN_EN, 32'd1 << position, 32'h3, SLVERR, $sformatf("CHAN_EN zero with bit %0d", position));
+    check_write(REG_CHAN_EN, 32'hA5A5_A5A0, 32'h3, SLVERR, "CHAN_EN zero with A5A5A5A");
+    axi_write(REG_CHAN_EN, 32'h0, 4'h0, SLVERR, "CHAN_EN zero without strobes");
+    axi_write(REG_CHAN_EN, 32'hC, 4'h1, SLVERR, "CHAN_EN low strobe");
+    axi_write(12'h015, 32'hC, 4'hF, SLVERR, "CHAN_EN unaligned");
+    axi_write(12'h054, 32'hC, 4'hF, SLVERR, "CHAN_EN alias 054");
+    check_read(REG_CHAN_EN, 32'h3, OKAY, "CHAN_EN after refused writes");
+
+    // zeros elsewhere are legal
+    check_write(REG_SMOOTH, 32'h0, 32'h0, OKAY, "SMOOTH zero");
+    check_write(REG_FADE, 32'h0, 32'h0, OKAY, "FADE zero");
+    check_write(REG_HPF, 32'h0, 32'h0, OKAY, "HPF zero");
+    check_write(REG_SMOOTH, 32'h5, 32'h5, OKAY, "SMOOTH back");
+    check_write(REG_FADE, 32'h7FFF_7FFF, 32'h7FFF_7FFF, OKAY, "FADE back");
+    check_write(REG_HPF, 32'd12, 32'd12, OKAY, "HPF back");
+
+    // a refused zero between legal writes on consecutive edges, with a read beside each: every read
+    // returns the value before its edge
+    axi_cycle(1, REG_CHAN_EN, 32'h0, 4'hF, 1, REG_CHAN_EN, taken_w, taken_r);
+    if (!taken_w || !taken_r)
+      fail("zero write and read of CHAN_EN not both accepted");
+    axi_cycle(1, REG_CHAN_EN, 32'h6, 4'hF, 1, REG_CHAN_EN, taken_w, taken_r);
+    if (!taken_w || !taken_r)
+      fail("legal write of CHAN_EN after the zero not accepted");
+    if (!seen_bvalid || seen_bresp !== SLVERR || !seen_rvalid || seen_rdata !== 32'h3)
+      fail($sformatf("zero of CHAN_EN gave bresp %0d (valid %b), read %h, expected SLVERR and 3", seen_bresp,
+                     seen_bvalid, seen_rdata));
+    axi_cycle(1, REG_CHAN_EN, 32'hFFFF_FFF0, 4'hF, 1, REG_CHAN_EN, taken_w, taken_r);
+    if (!taken_w || !taken_r)
+      fail("zero write of CHAN_EN after the legal one not accepted");
+    if (!seen_bvalid || seen_bresp !== OKAY || !seen_rvalid || seen_rdata !== 32'h3)
+      fail($sformatf("legal CHAN_EN write after a zero gave bresp %0d (valid %b), read %h, expected OKAY and 3",
+                     seen_bresp, seen_bvalid, seen_rdata));
+    axi_cycle(0, '0, '0, '0, 1, REG_CHAN_EN, taken_w, taken_r);
+    if (!seen_bvalid || seen_bresp !== SLVERR || !seen_rvalid || seen_rdata !== 32'h6)
+      fail($sformatf("zero of CHAN_EN after a legal write gave bresp %0d (valid %b), read %h, expected SLVERR and 6",
+                     seen_bresp, seen_bvalid, seen_rdata));
+    axi_idle();
+    if (seen_bvalid || !seen_rvalid || seen_rdata !== 32'h6)
+      fail($sformatf("CHAN_EN after a zero on the next edge %h, expected 6", seen_rdata));
+    check_read(REG_CHAN_EN, 32'h6, OKAY, "CHAN_EN after zeros between legal writes");
+
     // address or data alone is not a write
     for (int part = 1; part <= 2; part++) begin
       write_part = part;
@@ -689,9 +753,9 @@
       fail($sformatf("after the waiting responses: bvalid %b rvalid %b rdata %h", seen_bvalid, seen_rvalid, seen_rdata));
     check_read(REG_SMOOTH, 32'd8, OKAY, "SMOOTH after a waiting response");
 
-    // counter increment against clear: every pair of a shot with all channels off adds 2 to NOCHAN
+    // counter increment against clear: every pair of a shot with every channel faded adds 2 to NOCHAN
     axi_write(REG_BINS, 32'd128, 4'hF, OKAY, "BINS for the counter case");
-    axi_write(REG_CHAN_EN, 32'd0, 4'hF, OKAY, "CHAN_EN for the counter case");
+    axi_write(REG_FADE, 32'h7FFF_7FFF, 4'hF, OKAY, "FADE for the counter case");
     axi_write(REG_HPF, 32'd0, 4'hF, OKAY, "HPF for the counter case");
     wait_slot(edge_count + 4);
     base = edge_count + 10;
@@ -805,7 +869,7 @@
 
   // a request raised in the slot where the reset rises and held until taken, which must be on expected_edge
   task automatic held_access(input bit write, input logic [11:0] addr, input logic [31:0] value,
-                             input int expected_edge, input string what);
+                             input int expected_edge, input logic [1:0] resp, input string what);
     int taken_edge;
     #0.3;
     s_axi_awvalid = write;
@@ -833,8 +897,9 @@
     if (taken_edge != expected_edge)
       fail($sformatf("%s: held %s of %h accepted on edge %0d, expected %0d", what, write ? "write" : "read",
                      addr, taken_edge, expected_edge));
-    else if (write && (!s_axi_bvalid || s_axi_bresp !== OKAY))
-      fail($sformatf("%s: held write gave bvalid %b bresp %0d", what, s_axi_bvalid, s_axi_bresp));
+    else if (write && (!s_axi_bvalid || s_axi_bresp !== resp))
+      fail($sformatf("%s: held write of %h to %h gave bvalid %b bresp %0d, expected %0d", what, value, addr,
+                     s_axi_bvalid, s_axi_bresp, resp));
     else if (!write && (!s_axi_rvalid || s_axi_rresp !== OKAY || s_axi_rdata !== value))
       fail($sformatf("%s: held read of %h gave %h (rvalid %b resp %0d), expected %h", what, addr, s_axi_rdata,
                      s_axi_rvalid, s_axi_rresp, value));
@@ -854,13 +919,23 @@
 
     start_procedural();
     preset("presets");
-    for (int kind = 0; kind < 4; kind++) begin
+    // kinds 4 and 5 write CHAN_EN with all four channels off, which is refused
+    for (int kind = 0; kind < 6; kind++) begin
       for (int offset = -3; offset <= 4; offset++) begin
         bit core;
         bit write;
-        core = kind < 2;
-        write = kind % 2 == 0;
-        what = $sformatf("%s reset in slot %0d of a %s", core ? "core" : "AXI", offset, write ? "write" : "read");
+        bit zero;
+        logic [11:0] write_addr;
+        logic [31:0] write_value;
+        logic [1:0] write_resp;
+        core = kind < 2 || kind == 4;
+        write = kind % 2 == 0 || kind == 5;
+        zero = kind >= 4;
+        write_addr = zero ? REG_CHAN_EN : core ? REG_SMOOTH : REG_BINS;
+        write_value = zero ? 32'd0 : core ? 32'd9 : 32'd1024;
+        write_resp = zero ? SLVERR : OKAY;
+        what = $sformatf("%s reset in slot %0d of a %s", core ? "core" : "AXI", offset,
+                         zero ? "zero write of CHAN_EN" : write ? "write" : "read");
         scene = what;
         transfer_edge = edge_count + 10;
         transfer_edge += transfer_edge % 2;
@@ -874,7 +949,7 @@
         taken_edge = -1;
         for (int cycles = 0; cycles < 48 && !taken; cycles++) begin
           if (write)
-            axi_cycle(1, core ? REG_SMOOTH : REG_BINS, core ? 32'd9 : 32'd1024, 4'hF, 0, '0, taken, taken_r);
+            axi_cycle(1, write_addr, write_value, 4'hF, 0, '0, taken, taken_r);
           else
             axi_cycle(0, '0, '0, '0, 1, core ? REG_FADE : REG_SMOOTH, taken_w, taken);
           if (taken)
@@ -898,8 +973,8 @@
         // response of a transfer that was taken; an AXI reset before it arrives abandons it
         axi_idle();
         if (taken && (core || fall_slot > taken_edge + 1)) begin
-          if (write && (!seen_bvalid || seen_bresp !== OKAY))
-            fail($sformatf("%s: bvalid %b bresp %0d", what, seen_bvalid, seen_bresp));
+          if (write && (!seen_bvalid || seen_bresp !== write_resp))
+            fail($sformatf("%s: bvalid %b bresp %0d, expected %0d", what, seen_bvalid, seen_bresp, write_resp));
           if (!write && (!seen_rvalid || seen_rresp !== OKAY))
             fail($sformatf("%s: rvalid %b rresp %0d", what, seen_rvalid, seen_rresp));
           if (!write && core && taken_edge < fall_slot + 8 && seen_rdata !== 32'h0011_0022)
@@ -913,14 +988,17 @@
         // an access held from the first cycle after the reset ends
         if (edge_count <= release_slot) begin
           wait_slot(release_slot);
-          if (core)
-            held_access(0, REG_BINS, 32'd1024, core_accept_edge(release_slot), what);
+          if (zero)
+            held_access(1, REG_CHAN_EN, 32'd0, core ? core_accept_edge(release_slot) : axi_accept_edge(release_slot),
+                        SLVERR, what);
+          else if (core)
+            held_access(0, REG_BINS, 32'd1024, core_accept_edge(release_slot), OKAY, what);
           else
-            held_access(0, REG_SMOOTH, 32'd3, axi_accept_edge(release_slot), what);
+            held_access(0, REG_SMOOTH, 32'd3, axi_accept_edge(release_slot), OKAY, what);
         end
         if (core) begin
           check_read(REG_BINS, 32'd1024, OKAY, what);
-          if (write)
+          if (write && !zero)
             check_read(REG_SMOOTH, taken_edge > release_slot ? 32'd9 : 32'd6, OKAY, what);
           else
             check_read(REG_SMOOTH, 32'd6, OKAY, what);
@@ -928,6 +1006,10 @@
           check_read(REG_CHAN_EN, 32'hF, OKAY, what);
           check_read(REG_HPF, 32'd0, OKAY, what);
           preset(what);
+        end else if (zero) begin
+          presets_kept(what, 0);
+          wait_slot(edge_count + 20);
+          check_read(REG_CHAN_EN, 32'h5, OKAY, $sformatf("%s, again", what));
         end else begin
           axi_read(REG_BINS, data, resp, what);
           if (resp !== OKAY || !(data inside {32'd256, 32'd1024}))
@@ -948,7 +1030,7 @@
 
     // framing still intact after the AXI resets during writes of BINS
     scene = "shots after the resets";
-    axi_write(REG_CHAN_EN, 32'd0, 4'hF, OKAY, scene);
+    axi_write(REG_FADE, 32'h7FFF_7FFF, 4'hF, OKAY, scene);
     axi_write(REG_SHOTS, 32'd0, 4'hF, OKAY, scene);
     check_read(REG_BINS, 32'd256, OKAY, scene);
     wait_slot(edge_count + 4);
@@ -970,7 +1052,7 @@
       transfer_edge = core_accept_edge(fall_slot + 16);
       if (axi_accept_edge(fall_slot + delay + 16) > transfer_edge)
         transfer_edge = axi_accept_edge(fall_slot + delay + 16);
-      held_access(1, REG_SHOTS, 32'd0, transfer_edge, scene);
+      held_access(1, REG_SHOTS, 32'd0, transfer_edge, OKAY, scene);
       reset_values(scene);
     end
   endtask
diff -ruN a/tb/pdc_top_xcheck.sv b/tb/pdc_top_xcheck.sv
--- a/tb/pdc_top_xcheck.sv
+++ b/tb/pdc_top_xcheck.sv
@@ -238,7 +238,7 @@
     axi_write(FADE, {1'b0, 15'd4000, 1'b0, 15'd3000}, OKAY);
     axi_write(HPF, 32'd4, OKAY);
     axi_write(BINS_REG, 32'd129, SLVERR);
-    axi_read(ID, 32'h50444302, OKAY);
+    axi_read(ID, 32'h50444303, OKAY);
     axi_read(BINS_REG, BINS, OKAY);
     axi_read(12'h03C, 32'd0, SLVERR);
 
diff -ruN a/tests/gen_top_cases.py b/tests/gen_top_cases.py
--- a/tests/gen_top_cases.py
+++ b/tests/gen_top_cases.py
@@ -150,10 +150,10 @@
         axi_edge = self.next_axi_edge(axi) + 2 * (AXI_ACCEPTS - 1)
         return max(core_edge, axi_edge)
 
-    def write_held(self, offset, data, strb=0xF):
+    def write_held(self, offset, data, strb=0xF, resp=None):
         """A write held from the cycle after the last release, accepted on the first accepting edge."""
         edge = self.accept_edge()
-        self.ops.append((OP_WRITE_HELD, edge, offset, data, 0, None, strb))
+        self.ops.append((OP_WRITE_HELD, edge, offset, data, 0, resp, strb))
         return edge
 
     def read_held(self, offset):
@@ -423,7 +423,9 @@
     shots = 12
     for shot in range(shots):
         if shot == 9:
-            case.write(REG_CHAN_EN, 0, case.edge - 6)
+            # every channel off is refused, so channel 3 alone stands in, which is silent in kinds 3 and 6
+            case.write(REG_CHAN_EN, 0, case.edge - 8, resp=SLVERR)
+            case.write(REG_CHAN_EN, 0x8, case.edge - 6)
         if shot == 10:
             case.write(REG_CHAN_EN, 0xF, case.edge - 6)
         for index in range(pairs):
@@ -721,10 +723,140 @@
     for _ in range(3):
         run_shot(shot, 130)
         shot += 1
+    channel_enables(case)
     case.read_all()
+
+    # no read of CHAN_EN sees a refused zero
+    case.run()
+    reads = [op for op in case.resolved if op[0] in (OP_READ, OP_READ_HELD) and op[2] == REG_CHAN_EN]
+    assert all(op[4] for op in reads), reads
     return case
 
 
+def channel_enables(case):
+    """Every value of CHAN_EN bits 3:0 on a streaming core, refused zeros between and inside shots and
+    next to legal writes, and zeros written around a core reset and after an AXI reset."""
+    rng = random.Random(13)
+    pairs = 64
+    scene = Scene(pairs, rng)
+
+    # every channel has a level and a step of its own, so that each set of enabled channels gives
+    # a mean of its own
+    levels = (1500, 4000, 9000, 20000)
+    steps = (-9000, -3000, 4000, 11000)
+    for index in range(pairs):
+        for f in range(4):
+            for lane in range(2):
+                scene.amplitude[index][f][lane] = levels[f] * rng.uniform(0.8, 1.25)
+
+    def frame():
+        lookup = scene.values()
+        return [lookup(index) for index in range(pairs)]
+
+    def separates(old, new):
+        for index in range(pairs):
+            for lane in range(2):
+                parts = [pm.chan_bin(*new[index][f][lane], *old[index][f][lane], 0) for f in range(4)]
+                incr, mant, exp = ([part[k] for part in parts] for k in range(3))
+                means = {pm.combine(incr, mant, exp, [0] * 4, [(mask >> f) & 1 for f in range(4)])[0]
+                         for mask in range(1, 16)}
+                if len(means) != 15:
+                    return False
+        return True
+
+    def shot(count=None):
+        before = frame()
+        case.shot(128, scene.values(), pairs=count)
+        scene.advance(lambda index, f, lane: steps[f] + rng.randint(-500, 500))
+        return before
+
+    def enables(data, edge):
+        return case.write(REG_CHAN_EN, data, edge, resp=OKAY if data & 0xF else SLVERR)
+
+    # no fading and no high-pass, so that the phase shows the mean
+    case.idle(8)
+    for number, (offset, value) in enumerate(((REG_BINS, 128), (REG_FADE, 0), (REG_HPF, 0))):
+        case.write(offset, value, case.edge - 6 + 2 * number)
+
+    # the sixteen values, each on the edge before a first, so that a legal one applies to that shot;
+    # half the legal values and every zero carry upper bits
+    case.align(1)
+    shot()
+    shot()
+    legal = list(range(1, 16))
+    rng.shuffle(legal)
+    zeros = [0x0, 0xFFFF_FFF0, 0x10, 0x8000_0000]
+    sequence = legal[:4] + zeros[:1] + legal[4:8] + zeros[1:2] + legal[8:12] + zeros[2:3] + legal[12:] + zeros[3:]
+    for number, value in enumerate(sequence):
+        data = value
+        if value and number % 2:
+            data |= rng.getrandbits(28) << 4
+        edge = enables(data, case.edge - 1)
+        case.read(REG_CHAN_EN, edge + 2)
+        case.read(REG_CHAN_EN, edge + 40)
+        before = shot()
+        assert separates(before, frame()), number
+
+    # zeros inside a shot, with reads on the same edge and the next one, and a legal write between
+    enables(0x6, case.edge - 1)
+    start = case.edge
+    for offset in (9, 33):
+        edge = enables(0, start + offset)
+        case.read(REG_CHAN_EN, edge)
+        case.read(REG_CHAN_EN, edge + 2)
+    enables(0xB, start + 45)
+    enables(0, start + 47)
+    case.read(REG_CHAN_EN, start + 49)
+    enables(0xFFFF_FFF0, start + 61)
+    shot()
+    shot()
+
+    # zero and legal writes on consecutive axi_clk edges just before a first: the zero after a legal
+    # write loads the held data two core edges after its toggle
+    for first_value, second_value in ((0x9, 0), (0, 0xA), (0x5, 0x10)):
+        enables(first_value, case.edge - 3)
+        enables(second_value, case.edge - 1)
+        case.read(REG_CHAN_EN, case.edge + 1)
+        shot()
+    # ... and around the first: the zero on the edge before it, the legal value on the edge after
+    enables(0, case.edge - 1)
+    enables(0x3, case.edge + 1)
+    shot()
+    shot()
+
+    # core reset in mid-shot with a zero accepted on the first axi_clk edge after rst_n falls, then a
+    # zero held from the release: both refused, and CHAN_EN is back at 0xF
+    enables(0x2, case.edge - 1)
+    shot(30)
+    reset_edge = case.core_reset(20)
+    enables(0, reset_edge + 1)
+    case.rest(scene.values(), 30, 34)
+    for _ in range(30):
+        case.pair(0, rng.getrandbits(256))
+    case.write_held(REG_CHAN_EN, 0, resp=SLVERR)
+    case.read_held(REG_CHAN_EN)
+    case.idle(60)
+    case.write(REG_BINS, 128, wait=True)
+    case.idle(60)
+    case.read(REG_CHAN_EN)
+    case.idle(2)
+    case.align(1)
+    shot()
+    shot()
+
+    # AXI reset in mid-shot, then a zero held from its release: CHAN_EN keeps its setting
+    enables(0xC, case.edge - 1)
+    shot()
+    shot(20)
+    case.axi_reset(16)
+    case.rest(scene.values(), 20, 44)
+    scene.advance(lambda index, f, lane: steps[f])
+    case.write_held(REG_CHAN_EN, 0xFFFF_FFF0, resp=SLVERR)
+    case.read_held(REG_CHAN_EN)
+    shot()
+    shot()
+
+
 def case_reset_traffic():
     case = Case("reset_traffic", seed=16)
     case.write(REG_BINS, 128, 60)
