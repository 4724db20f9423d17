diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -98,12 +98,12 @@
 =======  ===============  ======  ==========  ===============================================
 Offset   Name             Access  Reset       Contents
 =======  ===============  ======  ==========  ===============================================
-0x000    ID               RO      0x50444302  identification (0x50444301 in release 1.0)
+0x000    ID               RO      0x50444303  identification, release 2.2
 0x004    BINS             RW      1024        bins per shot, bits 10:0, even, 128 to 1024
 0x008    FADE             RW      0           enter level bits 14:0, exit level bits 30:16
 0x00C    SMOOTH           RW      6           smoothing shift, bits 3:0
 0x010    HPF              RW      0           high-pass shift, bits 3:0, 0 (off) to 12
-0x014    CHAN_EN          RW      0xF         channel enables, bits 3:0
+0x014    CHAN_EN          RW      0xF         channel enables, bits 3:0, not all 0
 0x020    SHOTS            RC      0           shots started (phasor_first accepted)
 0x024    FADED0           RC      0           faded bins of channel 0
 0x028    FADED1           RC      0           faded bins of channel 1
@@ -118,14 +118,27 @@
 and NOCHAN are those of non-priming shots. Every register resets with the
 core reset, 8 core cycles after ``rst_n`` falls.
 
+ID reads 0x50444303 from release 2.2 on. Release 1.0 read 0x50444301, and
+releases 1.1 to 2.1 read 0x50444302.
+
+At least one channel must stay enabled. With all four off every bin would
+have no usable channel, so from release 2.2 on a CHAN_EN write whose bits
+3:0 are all 0 is refused, whatever its upper bits hold (0x0, 0x10 and
+0xFFFFFFF0 alike), and the core keeps the setting it has. Every other value
+is accepted and its upper bits are ignored, so 0xFFFFFFF1 reads back as 0x1.
+
 Responses:
 
 * OKAY for a read of a listed offset, a write of a RW register with a legal
   value, and a write to a counter.
 * SLVERR, with no change, for a write to BINS that is odd or outside 128 to
-  1024, a write to HPF above 12, a write to ID, any write whose ``wstrb`` is
-  not 4'hF, and any access to an offset that is not listed or not a multiple
-  of 4. A read with SLVERR returns 0.
+  1024, a write to HPF above 12, a write to CHAN_EN whose bits 3:0 are all 0,
+  a write to ID, any write whose ``wstrb`` is not 4'hF, and any access to an
+  offset that is not listed or not a multiple of 4. A read with SLVERR
+  returns 0.
+
+A refused write is not passed to the core, so it changes no setting and
+cannot land on a shot.
 
 Handshakes
 ----------
@@ -159,7 +172,9 @@
 Read and write of one register accepted   The read returns the value before the write.
 on the same axi_clk edge
 Two writes on consecutive axi_clk edges   Both are performed, in order. Each read after its
-                                          response returns its value.
+                                          response returns its value. A refused write
+                                          changes nothing, so a CHAN_EN write of 0 right
+                                          after a legal one leaves the legal value.
 Counter increment and clear in the same   The counter becomes the increment (0 or 1): the
 core cycle                                clear wins over the old value, the event is kept.
 Settings write against phasor_first       A write whose handshake ends on axi_clk edge T
@@ -167,12 +182,20 @@
                                           edge T+1 or later.
 Write to BINS                             The shot that first uses the new value is a
                                           priming shot.
-Core reset during a transfer              A transfer accepted before the slave stops is
-                                          completed with OKAY and then undone by the reset
-                                          of the registers. No transfer is accepted from
-                                          the second axi_clk edge after rst_n falls until
-                                          the edge given under Handshakes.
+Core reset during a transfer              A transfer accepted before the slave stops, axi_clk
+                                          edge 1 after rst_n falls included, is completed with
+                                          its usual response: OKAY, or SLVERR for a refused
+                                          write such as a CHAN_EN write of 0. An accepted
+                                          legal write is then undone by the reset of the
+                                          registers, and a refused one changes nothing. No
+                                          transfer is accepted from the second axi_clk edge
+                                          after rst_n falls until the edge given under
+                                          Handshakes. The first transfer after the release is
+                                          checked like any other, so a CHAN_EN write of 0
+                                          there gets SLVERR and CHAN_EN keeps its reset value
+                                          0xF.
 AXI reset during a transfer               The transfer is abandoned. The core performs a
                                           write only if its toggle reached the core before
-                                          the AXI domain entered reset.
+                                          the AXI domain entered reset. A refused write
+                                          has no toggle and is never performed.
 ========================================  ====================================================
