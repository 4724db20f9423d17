Chiemsee-PDC interface
======================

This page lists what is seen at the ports and registers of ``pdc_top`` and
of the partition ``pdc_chan``. The formats and the data path are given in
the implementation plan (doc/plan.rst).

Top-level ports
---------------

===================  =====  =========  ============  ==========================================
Port                 Dir    Width      Clock         Function
===================  =====  =========  ============  ==========================================
clk                  in     1                        core clock, 7.143 ns
rst_n                in     1          async         core reset, active low
axi_clk              in     1                        configuration clock, 14.286 ns, rises with clk
axi_rst_n            in     1          async         AXI reset, active low
phasor_valid         in     1          clk           qualifies phasor_data and phasor_first
phasor_first         in     1          clk           first bin pair of a shot
phasor_data          in     128*LANES  clk           frequency f, lane l: I in 32(LANES*f+l)+31:32(LANES*f+l)+16, Q in the 16 bits below
phase_valid          out    1          clk           qualifies phase_data, phase_first, phase_nochan
phase_first          out    1          clk           first bin pair of a shot
phase_data           out    32*LANES   clk           lane l in 32l+31:32l
phase_nochan         out    LANES      clk           per lane: no usable channel, or a priming shot
s_axi_awvalid        in     1          axi_clk
s_axi_awready        out    1          axi_clk
s_axi_awaddr         in     12         axi_clk
s_axi_wvalid         in     1          axi_clk
s_axi_wready         out    1          axi_clk
s_axi_wdata          in     32         axi_clk
s_axi_wstrb          in     4          axi_clk
s_axi_bvalid         out    1          axi_clk
s_axi_bready         in     1          axi_clk
s_axi_bresp          out    2          axi_clk       OKAY (0) or SLVERR (2)
s_axi_arvalid        in     1          axi_clk
s_axi_arready        out    1          axi_clk
s_axi_araddr         in     12         axi_clk
s_axi_rvalid         out    1          axi_clk
s_axi_rready         in     1          axi_clk
s_axi_rdata          out    32         axi_clk
s_axi_rresp          out    2          axi_clk       OKAY (0) or SLVERR (2)
test_mode            in     1          static        bypasses reset synchronizers, 0 in function
scan_en              in     1          static        scan shift enable, 0 in function
scan_in              in     24         clk/axi_clk   chains 0-15 partitions (4f+c), 16-22 top clk, 23 top axi_clk
scan_out             out    24         clk/axi_clk   as scan_in
===================  =====  =========  ============  ==========================================

Phasor input. There is no back-pressure. A pair is presented in a cycle with
``phasor_valid`` high, and ``phasor_first`` is read only then. After ``rst_n``
rises, the west register takes its first pair on the fourth ``clk`` edge, and
a pair on the third edge is dropped.

Phase output. Each output pair comes exactly 28 ``clk`` cycles after the
west register captured its input pair, with the same ``first`` flag and the
same gaps as the input. A dropped pair gives no output.

Partition ports
---------------

===================  =====  =========  =====================================================
Port                 Dir    Width      Function
===================  =====  =========  =====================================================
clk                  in     1          core clock
rst_n                in     1          registered copy of the core reset (the pin in test)
in_valid             in     1          pair valid
in_first             in     1          first pair of a shot
in_prime             in     1          pair belongs to a priming shot
in_addr              in     11-LANES   memory address (0 with in_first): the pair index with two lanes, the bin index with one
in_data              in     32*LANES   lane l: I in 32l+31:32l+16, Q in 32l+15:32l
cfg_smooth_shift     in     4          snapshot of the smoothing shift
cfg_fade_enter       in     15         snapshot of the fade enter level
cfg_fade_exit        in     15         snapshot of the fade exit level
out_valid            out    1          15 cycles after in_valid
out_first            out    1
out_prime            out    1
out_incr             out    16*LANES   lane l in 16l+15:16l, increment
out_mant             out    16*LANES   lane l in 16l+15:16l, weight mantissa
out_exp              out    6*LANES    lane l in 6l+5:6l, weight exponent
out_fade             out    LANES      lane l: faded
test_mode            in     1
scan_en              in     1
scan_in              in     4
scan_out             out    4
===================  =====  =========  =====================================================

Every ``in_*`` pin goes straight to a flop of the partition's input register,
which loads in every cycle, and every ``out_*`` pin comes straight from a flop.
The address comes from the top's framing counter, so the partition's
phasor memory is addressed from its input register with no logic between
pin and register. The ``cfg_*`` pins go straight to the settings copy that
the smoothing stage loads when ``first`` reaches it.

Registers
---------

The slave decodes a 12-bit byte address. Every register is 32 bits wide.

=======  ===============  ======  ==========  ===============================================
Offset   Name             Access  Reset       Contents
=======  ===============  ======  ==========  ===============================================
0x000    ID               RO      0x50444303  identification, release 2.2
0x004    BINS             RW      1024        bins per shot, bits 10:0, even, 128 to 1024
0x008    FADE             RW      0           enter level bits 14:0, exit level bits 30:16
0x00C    SMOOTH           RW      6           smoothing shift, bits 3:0
0x010    HPF              RW      0           high-pass shift, bits 3:0, 0 (off) to 12
0x014    CHAN_EN          RW      0xF         channel enables, bits 3:0, not all 0
0x020    SHOTS            RC      0           shots started (phasor_first accepted)
0x024    FADED0           RC      0           faded bins of channel 0, enabled or not
0x028    FADED1           RC      0           faded bins of channel 1, enabled or not
0x02C    FADED2           RC      0           faded bins of channel 2, enabled or not
0x030    FADED3           RC      0           faded bins of channel 3, enabled or not
0x034    NOCHAN           RC      0           bins with no usable channel
0x038    FRAME_ERR        RC      0           framing errors
=======  ===============  ======  ==========  ===============================================

RW fields read back as written, and unused bits read 0. RC counters count
modulo 2^32, and a write of any value clears them. Bins counted by FADEDn
and NOCHAN are those of non-priming shots. Every register resets with the
core reset, 8 core cycles after ``rst_n`` falls.

For a pair that the west register captures on ``clk`` edge t, SHOTS and
FRAME_ERR count on edge t+2, and FADEDn and NOCHAN on edge t+18. A read
accepted on ``axi_clk`` edge R returns the value from before R.

ID reads 0x50444303 from release 2.2 on. Release 1.0 read 0x50444301, and
releases 1.1 to 2.1 read 0x50444302.

At least one channel must stay enabled. With all four off every bin would
have no usable channel, so from release 2.2 on a CHAN_EN write whose bits
3:0 are all 0 is refused, whatever its upper bits hold (0x0, 0x10 and
0xFFFFFFF0 alike), and the core keeps the setting it has. Every other value
is accepted and its upper bits are ignored, so 0xFFFFFFF1 reads back as 0x1.

Responses:

* OKAY for a read of a listed offset, a write of a RW register with a legal
  value, and a write to a counter.
* SLVERR, with no change, for a write to BINS that is odd or outside 128 to
  1024, a write to HPF above 12, a write to CHAN_EN whose bits 3:0 are all 0,
  a write to ID, any write whose ``wstrb`` is not 4'hF, and any access to an
  offset that is not listed or not a multiple of 4. A read with SLVERR
  returns 0.

BINS and HPF are judged on the whole 32-bit value, so BINS 0x900 and HPF
0x10 get SLVERR. FADE and SMOOTH store their fields and ignore the other
bits.

A refused write is not passed to the core, so it changes no setting and
cannot land on a shot.

Handshakes
----------

The ready outputs come from ``axi_clk`` flops and change only on a rising
edge of ``axi_clk``, except that ``axi_rst_n`` clears them at once.
``s_axi_awready`` and ``s_axi_wready`` are always equal. They rise for one
cycle on an edge at which ``s_axi_awvalid`` and ``s_axi_wvalid`` are both
high, the core is up, no write response is waiting (``s_axi_bvalid`` low, or
``s_axi_bready`` high on that edge) and they were low, and the write is
accepted on the next edge. ``s_axi_arready`` rises likewise for one cycle on
an edge at which ``s_axi_arvalid`` is high and ``s_axi_rvalid`` is low or
``s_axi_rready`` is high, and the read is accepted on the next edge. A
request is therefore accepted on the second edge after its valid rises, or
later, and each channel accepts at most one transfer in two ``axi_clk``
cycles. A write whose address or data alone is valid raises no ready. The
master must hold its valids until the handshake, as AXI requires.

``s_axi_bvalid`` is high from the accepting edge on. ``s_axi_rvalid`` is high
from the accepting edge on, with the data as it was on the accepting edge.

Around a reset the edges are exact. The edges hold when the pin meets the
first synchronizer flop's recovery and removal times before edge 1.
Otherwise each edge of the table can come one edge of its clock later. Count
the first edge of the named clock after a reset pin rises or falls as edge 1.

=====================  ===========  ====================================================
Event                  Counted on   Slave
=====================  ===========  ====================================================
``rst_n`` rises        ``clk``      accepts first on the first ``axi_clk`` edge that is
                                    also ``clk`` edge 18 or later (18 or 19)
``axi_rst_n`` rises    ``axi_clk``  accepts first on edge 6
``rst_n`` falls        ``axi_clk``  can still accept on edge 1, and accepts nothing from
                                    edge 2 until the release
``axi_rst_n`` falls                 clears its readies, ``s_axi_bvalid`` and
                                    ``s_axi_rvalid`` at once, and accepts nothing until
                                    the release
=====================  ===========  ====================================================

The readies for a first transfer rise on the edge before the one in the
table, so a request that the master holds from the cycle after a release is
accepted on exactly that edge. When both resets end close together, the
later of the two edges applies.

Requests that meet
------------------

========================================  ====================================================
Case                                      Outcome
========================================  ====================================================
Read and write of one register accepted   The read returns the value before the write.
on the same axi_clk edge
Two writes accepted two axi_clk edges     Both are performed, in order. Each read after its
apart, the closest possible               response returns its value. A refused write
                                          changes nothing, so a CHAN_EN write of 0 right
                                          after a legal one leaves the legal value.
Counter increment and clear in the same   The counter becomes the increment (0 to LANES
core cycle                                for FADEDn and NOCHAN, 0 or 1 for the others):
                                          the clear wins over the old value, the event is
                                          kept.
Settings write against phasor_first       A write accepted on axi_clk edge T applies to
                                          shots whose first is captured on clk edge T+1
                                          or later.
Write to BINS                             The first shot whose BINS differs from the
                                          previous shot's is a priming shot. A write of
                                          the value in use, or a change undone before the
                                          next first, primes nothing.
Core reset during a transfer              A transfer accepted before the slave stops, axi_clk
                                          edge 1 after rst_n falls included, is completed with
                                          its usual response: OKAY, or SLVERR for a refused
                                          write such as a CHAN_EN write of 0. An accepted
                                          legal write is then undone by the reset of the
                                          registers, and a refused one changes nothing. No
                                          transfer is accepted from the second axi_clk edge
                                          after rst_n falls until the edge given under
                                          Handshakes. The first transfer after the release is
                                          checked like any other, so a CHAN_EN write of 0
                                          there gets SLVERR and CHAN_EN keeps its reset value
                                          0xF.
AXI reset during a transfer               A write accepted before axi_rst_n falls is
                                          performed, and only its response is abandoned.
                                          A refused write still changes nothing, and an
                                          accepted read's response is abandoned too.
========================================  ====================================================
