Integration notes
=================

Chiemsee-PDC is delivered as one hard block, ``pdc_top``, that holds four
copies of the hardened partition ``pdc_chan``. This page says what chip
integration receives and what it must provide. Ports, registers and
handshakes are in the interface description (doc/interface.rst).

Release 2.5 lays both levels out again for crosstalk: its layouts meet a
crosstalk delay bound, a glitch threshold on the nets that no timing check
sees and the kit's current limits on the supply grids (Electromigration and
crosstalk, below). The pins with their places, layers and shapes, the
outline, the supply straps and ring, the memories and the latency are
2.4's; every mask, the timing views and the power are new. The AXI4-Lite
readies now come from ``axi_clk`` flops, which moves the handshake's edges
(doc/interface.rst), and the static drop is measured with the chip's feed
points at the ends of the TopMetal2 wires.

Release 2.4 is release 2.3 with fill in both levels. The cells, wires,
pins, outline, views' pins and timing arcs are 2.3's, and the GDS of each
level now holds metal, Activ and GatPoly fill on the kit's fill datatype in
the level's own top cell. The kit's density rules are signed off on the top,
whose GDS holds the four filled partitions. The block wants no further fill
inside its outline (Fill and density, below).

Release 2.3 is release 2.2 laid out again for less power: the same function
(ECO 2 now in the RTL), ports, pins, outline, floorplan, memories, clocks and
latency, with new base layers and new views of both levels. What does not
change for chip integration: the 486 pins with their sides, places, layers
and shapes, the outline, the supply straps and ring, the partition's
abstract pins, and the registers and their behaviour as in 2.2. What
changes: every mask, because every cell was placed and routed again; the
timing views (the clock tree, the insertion delay and the arcs are new); the
power, 336.3 mW on the workload against 375.6 mW for 2.2; the decap, which is
placed anew after the routed repair; and the scan chains' order inside the
levels. The spare cells stand where 2.2 has them. The flops are
``sg13g2_sdfrbpq_1``, the scan flop without the inverted output. The figures
at the boundary are below.

Release 2.2 is release 2.1 with one change of the AXI slave, made in metal
on 2.1's routed top (doc/eco2.rst): a CHAN_EN write whose bits 3:0 are all
zero is refused with SLVERR, and ID reads 0x50444303. For chip integration
nothing changed at the pins or the outline, and the timing, power and drop at
the boundary were those of 2.1.

Release 2.1 is release 2.0 with spare cells and decoupling capacitance in
both levels: ``clk`` at 7.143 ns and ``axi_clk`` at 14.286 ns (70 MHz), the
function of 1.1 and the latency of 28 cycles from ``phasor_*`` to
``phase_*``. Ports, pin sides, the pins' places, layers and shapes, the
outline and the supply straps are those of 1.0, 1.1 and 2.0: the floorplan
places all 486 signal pins where the abstract of 1.0 has them. What changes
for chip integration is inside the block. Each level holds fixed groups of
spare cells (16 in each partition, 22 at the top), listed with their places
in the hand-off, and LOCKED decap in the whitespace; both levels were laid
out again, so every view is new and the clock tree, the insertion delay and
the power differ (below).

=========================================  ==================  ==================
Figure at the slow corner                  2.3 and 2.4         2.5
=========================================  ==================  ==================
Core clock, AXI clock                      7.143, 14.286 ns    7.143, 14.286 ns
Mean clock arrival at the port registers   2.04 ns             1.97 ns
Power on the workload (typical)            336.3 mW            358.2 mW
Static IR drop, top and partition          0.073 %, 0.056 %    0.534 %, 0.063 %
                                           (straps ideal)      (fed at the ends)
Latency                                    28 cycles           28 cycles
=========================================  ==================  ==================

The power counts each partition at its own workload run (run 025 for 2.3,
run 034 for 2.5). The decap of 2.5 is placed by the same rules as 2.3's and
its capacitance was not measured again.

The spare flops (44 at the top, 32 in each partition) have their clock,
reset and scan pins tied, so a timing tool's setup check reports them as
unclocked register pins; they are on no chain and no clock tree, and their
outputs are open. In 2.3 every spare is unused: ECO 2 of 2.2 is part of the
RTL, and its gates are ordinary cells. The decap cells
and the spares must stay where they are in any later change of the block:
they are part of the base layers.

Views
-----

``make handoff`` builds the views of both levels of 2.5 into
``build/handoff/`` from the final layouts, and ``MANIFEST``
there lists every file with its sha256 checksum and the commit it was built
from.

========================================  =============================================================================
File                                      Contents
========================================  =============================================================================
pdc_top.gds                               the whole block, partitions and SRAMs merged, with the fill of both levels
pdc_top.lef                               abstract of the block: pins, VDD and VSS on TopMetal2, obstructions
pdc_top_CORNER.lib                        timing view of the block at slow, typ and fast
pdc_top.v, pdc_top_pg.v                   routed netlist with scan (partitions as cells), without and with supplies
pdc_top_CORNER.spef                       parasitics at slow (max RC), typ and fast (min RC), as sign-off extracts them
pdc_top.odb, pdc_top.def                  final database and DEF
pdc_chan\.\*                              the same for the partition, whose abstract and Liberty the top reads
pdc_LEVEL_MODE.sdc, pdc_LEVEL.sdc         the constraint set as signed off, per level and mode (func, shift)
pdc_LEVEL_MODE_CORNER.sdc                 the same constraints with the port budgets' clock reference resolved
budgets.rst, signoff-\*.rst, signoff.csv  the budget table and the sign-off records of both levels
pdc_LEVEL_spares.csv                      each spare cell: group, instance, cell, lower-left corner, orientation, use
========================================  =============================================================================

The partition's abstract keeps 2.4's pins, directions, layers and shapes,
and so does the top's (``make pins-check`` against 2.4's layouts, run 034).

The source constraints (``pdc_top_func.sdc`` and ``pdc_top_shift.sdc``, both
reading ``pdc_top.sdc``) are the ones the block was signed off with. They
count the port budgets from the mean clock arrival at the port registers,
which they take from a helper of the sign-off installation. The resolved
files (``pdc_top_func_slow.sdc`` and so on) hold that figure as a number per
corner, written by scripts/resolve_sdc.tcl from the routed layout, and read
without that installation. Read back in static timing with the handed-over
netlist and SPEF, they give the sign-off slack of the top exactly, at the
slow, fast and typical corners (run 034 for 2.5, run 028 for 2.4, run 026 for 2.3, run 022 for 2.2, runs/019-both-2.1-signoff.rst for 2.1,
runs/016-both-g140-signoff.rst for 2.0, runs/011-handoff-readback.rst for
1.0).

Placement and supply
--------------------

The block is 3,086.88 by 2,058 um (6.353 mm2). Signals use Metal1 to Metal5,
and every pin sits on the die edge, on the layers and in the spans below
(coordinates from the block's lower-left corner, read from the final DEF of
runs/008-both-final-outline.rst and unchanged since). The order of the pins
within a span is the one the pin placer chose for 1.0, and the abstract gives
each pin's place.

===========  =====================================================  =====================  ==========================
Edge         Pins                                                   Layer                  Span (um)
===========  =====================================================  =====================  ==========================
West         ``phasor_data[255:0]``, ``phasor_valid``,              Metal3                 y 789.6 to 1,039.1
             ``phasor_first`` (258)
East         ``phase_data[63:0]``, ``phase_nochan[1:0]``,           Metal3                 y 985.3 to 1,038.7
             ``phase_first``, ``phase_valid`` (68)
North        ``s_axi_*`` (106)                                      Metal2 and Metal4      x 1,525.4 to 1,561.4
South        ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n``,        Metal2 and Metal4      x 1,525.4 to 1,561.4
             ``test_mode``, ``scan_en``, ``scan_in[23:0]``,
             ``scan_out[23:0]`` (54)
===========  =====================================================  =====================  ==========================

The north and south pins sit at the ends of the 38.88 um channels between
the partitions, so the chip's wires to them must arrive from north and south.

VDD and VSS are horizontal TopMetal2 straps, 10 um wide and 3,070.24 um long,
at a pitch of 100 um for each net with VSS 50 um above VDD (21 VDD and 22 VSS
pin shapes), joined to a ring of TopMetal1 and TopMetal2 (10 um wide) in the
40 um offset round the core. TopMetal2 is the kit's top layer, so the chip
grid cannot cross the block above it: it must join the straps' ends at the
ring, from the west and east edges, on TopMetal2. Sign-off feeds the top at
both ends of each horizontal TopMetal2 wire (21 of VDD and 22 of VSS, the
ring's sides among them), with each partition drawing its own run's power,
and the static drop is 0.534 % at most (6.40 mV, run 034); the partition,
fed at its TopMetal1 pins, drops 0.063 %. The requirement's 3 % a rail is
shared out as 1.0 % to the partition and 2.0 % to the top, which leaves the
chip its own share for its wires to the straps' ends.

Timing at the boundary
----------------------

The phasor bus must arrive within 5.0 ns of the ``clk`` edge, as in 1.1, which
leaves the block 1.91 ns of the 7.143 ns period; each input has one buffer
(a delay cell for ``phasor_data``) in front of its west register, and the
group keeps +0.271 ns of setup and +0.194 ns of hold in sign-off (run 034).
``phase_*`` leaves 3.5 ns for the packetizer. The AXI4-Lite ports have 6.2 ns
of their 14.286 ns period on each side. These delays are counted from the
mean clock arrival at the port registers, 1.97 ns after ``clk`` at the pin at
the slow corner (sign-off, run 034; 2.04 ns in 2.3 and 2.4). Every AXI4-Lite output,
the readies included, comes from an ``axi_clk`` flop, so no path runs through
the block from an AXI input to an AXI output. The AXI inputs keep +2.547 ns
of setup and +0.220 ns of hold, the outputs +5.168 and +0.449 ns (run 034).
``axi_clk`` must be divided from the source of ``clk``, and the two must rise
within 50 ps of each other at the block's pins; at the registers the block
keeps the port registers' clock arrivals within a port skew of 0.155 ns at
the slow corner (sign-off clocks, run 034). Both resets are
asynchronous; their minimum lengths are 16 ``clk`` cycles for ``rst_n`` and
8 ``axi_clk`` cycles for ``axi_rst_n``, with both clocks running.

The output follows the input by exactly 28 cycles, so the acquisition
controller's delay line pairs outputs with shot timestamps at a fixed
depth.

Test
----

``test_mode`` and ``scan_en`` are 0 in function. In test, ``test_mode``
bypasses the reset synchronizers and the partitions' reset copies, and
``scan_en`` shifts 24 chains at 25 MHz, all on the rising edge. Chains 0 to 15
run through the partitions (chain ``4f + c`` through partition ``f``'s chain
``c``, 473 flops each), chains 16 to 22 through the top's ``clk`` registers
(467 or 468 flops) and chain 23 through its ``axi_clk`` registers (73 flops),
so a load takes 473 shift cycles. ``scan_en`` reaches every scan flop through
a buffer tree. The 22 flops of the reset synchronizers and reset copies are
not on a chain, nor are the spare flops. A shift simulation of the final
netlists of run 034 passes every chain (``make scan-sim``).

Fill and density
----------------

Each level is filled by ``flow/fill.py`` after its GDS is written. The fill
is flat in the level's own top cell, on the kit's fill datatype 22 of
Activ, GatPoly, Metal1 to Metal5, TopMetal1 and, at the top only,
TopMetal2, on fixed grids from the cell's origin. It keeps these distances:

====================================  ========================================
Fill                                  Kept from
====================================  ========================================
Metal1 to Metal5                      0.42 um (Metal2), 0.45 um (Metal3) and
                                      0.5 um (Metal1, 4, 5) from every shape and
                                      pin of its layer, memories included;
                                      Metal1 to Metal4 also off the memories
TopMetal1, TopMetal2                  3.1 um from every shape of its layer
Activ, GatPoly                        the rows and 2 um round the memories,
                                      and the kit's fill spacings to the device
                                      layers
Every layer                           1 um inside the level's outline; at the
                                      top 1 um off each partition's outline
                                      (TopMetal2 excepted)
Metal1 to TopMetal2                   2 um round the nets of setup paths within
                                      0.1 ns of the floor, on their own and the
                                      adjacent layers
====================================  ========================================

So a band 1 um wide inside the block's edge holds no fill, and chip
integration must not fill inside the outline. Density windows that straddle
the block's edge are chip integration's to meet: the block's figures below
are over its own outline. The smallest fill is the kit's (1 um on Metal1 to
Metal5, 5 um on the top metals), and no fill shape merges with another
level's.

The timing views are those without fill, as sign-off times the block.
The fill adds capacitance that sign-off's extraction does not read from the
layout; the project's own extraction with the fill as grounded shapes gives
the slack with fill (doc/release.rst, Release 2.5). The hand-off SPEF files
are written from the DEF and hold no fill.

Electromigration and crosstalk
------------------------------

The project's own checks (doc/plan.rst, Electromigration and crosstalk)
analyse the supply grid's current density and the crosstalk of both levels,
which sign-off does not. The current limits are the kit's DC averages for
11 years at 105 C, below the 125 C corner at which timing is signed off; a
chip that runs hotter for long must judge the grid again with its own
limits.

=================================  ========================  ========================
Figure (run 034)                   ``pdc_chan``              ``pdc_top``
=================================  ========================  ========================
Worst grid current over its limit  0.197                     0.520
Current at 1.32 V, sustained shot  65.8 mA                   359.6 mA
Setup, slow, sign-off / bound      +0.312 / +0.035 ns          +0.202 / +0.193 ns
Hold, fast, sign-off / bound       +0.100 / +0.075 ns         +0.122 / +0.118 ns
Flat, setup under bound            +0.035 ns                   (four placements)
Flat, hold under bound             +0.075 ns                  (four placements)
Worst glitch after simulation      24.77 %                    24.59 %
=================================  ========================  ========================

The grid figures are computed on sign-off's power; the check that makes
them fails its own gate on the activity at the top (2.2 % under sign-off's
power against 2 %), which is open. Each TopMetal2 strap end takes at most
19.4 mA from the chip, and the
chip's wires that join the straps must carry that too. The crosstalk bound
counts every neighbour inside the block switching against each victim, the
couplings across the partitions' outlines included, and the block meets it
at both levels and flat. The glitch threshold of 25 % of the supply is an
assumption, since the kit's Liberty files carry no noise tables. The glitch
check takes the block's input ports as driven by ``sg13g2_buf_4``, the
constraints' driving cell.

What chip integration must still do
-----------------------------------

- Density windows across the block's edge, with the chip's own fill outside
  the outline.
- Full-chip DRC and LVS with the SRAMs' own layouts. Sign-off read the SRAMs
  as black boxes. Paired SRAMs stand 2.4 um apart, because abutting ones short
  their wordlines on Metal3.
- The supply connection at the straps' ends, and a drop analysis of the
  chip's own wires to them within its share of the 3 %.
- The clock relation above (``axi_clk`` divided from the source of ``clk``),
  the reset lengths, and the input and output delays of the budgets.
- Antennas on the nets into the block's pins, which the chip's router must
  judge with the block's abstract. Inside the block the stricter antenna deck
  found no marker on the top's GDS of 2.3 (run 026).
- Crosstalk and glitches from the chip's wires beside the block's edge and
  over it, which neither level's extraction sees: no chip wire may cross the
  block on TopMetal2, and wires along the edge, above all along the north
  and south pins, must be judged with the block's boundary nets as victims
  and aggressors. The ports' own drivers must be at least as strong as
  ``sg13g2_buf_4``.
- Electromigration of the chip's feed to the straps' ends, and of the block
  at a temperature above 105 C.
- Any dynamic drop analysis: the decap is sized against one cycle's charge
  (doc/plan.rst, Spare cells and decoupling capacitance), and sign-off
  measured the static drop only.
