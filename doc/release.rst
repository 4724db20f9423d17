Release notes
=============

Release 2.5
-----------

Release 2.5 of Chiemsee-PDC lays both levels out again for crosstalk and
electromigration, and mends two faults of the RTL. Its three new checks of
the project's own are in ``make signoff``, each with a fault case: ``make
xtalk`` (setup and hold under a crosstalk bound, at both levels and flat),
``make glitch`` (a glitch bound, with ngspice, on the nets that no timing
check sees) and ``make em`` (the supply grids' current density against the
kit's DC limits). 2.4's layouts passed the grids but missed the bound by up
to 2.06 ns and the glitch threshold at two nets (run 030).

The new layouts are sized for the bound: the repairs before routing see
signal wire capacitance doubled, every repair keeps slews under 0.5 ns, and
setup is repaired after routing under the bound itself. The partition's
drivers of the nets that no timing check sees are sized to 16; at the top
those nets are bounded to 250 um of wire and routed at twice the spacing,
and the memories lead their read registers by 1.0 ns (runs 031 and 033).
The top's Metal2 fill starts with 5 um squares, which keeps its density over
the kit's minimum.

With ``LANES = 1`` a shot now takes all of its bins, over two banked
512-word macros per memory, and the AXI4-Lite readies come from ``axi_clk``
flops. With two lanes, as laid out, the partition's netlist is 2.4's, and
the top's differs in the slave alone: a channel takes a transfer every second
``axi_clk`` edge at most, and the first acceptance after a release moves to
``clk`` edge 18 or 19 and ``axi_clk`` edge 6 (doc/interface.rst). The top's
drop is measured with the chip's feed points at the ends of its TopMetal2
wires and with each partition's power.

===================================  ============================  ==========================
Figure                               2.5 (run 034)                 2.4 (runs 028 and 030)
===================================  ============================  ==========================
Sign-off                             SIGNOFF PASS, both levels,    SIGNOFF PASS, both levels,
                                     the top with density rules    the top with density rules
Setup slack, slow corner             +0.312 / +0.202 ns,           +0.123 / +0.246 ns,
                                     with fill +0.325 / +0.212     with fill +0.120 / +0.228
Hold slack, fast corner              +0.100 / +0.122 ns,           +0.138 / +0.131 ns,
                                     with fill +0.104 / +0.121     with fill +0.140 / +0.131
Flat, setup / hold with fill         +0.212 / +0.104 ns            +0.120 / +0.131 ns
Setup / hold under the bound         +0.035 / +0.075 and           -1.060 / +0.112 and
                                     +0.193 / +0.118 ns            -1.994 / +0.089 ns
Flat under the bound                 +0.035 / +0.075 ns            -2.064 / +0.089 ns
Worst glitch after simulation        24.77 / 24.59 %               24.07 / 27.93 %
Worst grid current over its limit    0.197 / 0.520 (check open)    0.154 / 0.439
Logic power on the workload          38.373 / 61.162 mW            34.441 / 54.974 mW
Static IR drop                       0.063 % / 0.534 % (fed at     0.056 % / 0.073 % (every
                                     the wires' ends)              strap ideal)
Cell area placed                     0.431 mm2 in the partition    0.365 mm2 in the partition
Utilization at placement             69.2 % / 71.6 % (missed)      63.8 % / 61.1 %
Metal2 density of the top            35.09 %                       35.42 %
Latency                              28 cycles                     28 cycles
===================================  ============================  ==========================

Pairs of figures are partition / top. The bound and the glitch threshold
now pass at both levels and flat, and every grid shape is computed under its
current limit; the electromigration check itself still fails its gate on
the activity at the top (its timer prices the top 2.2 % under sign-off's
96.159 mW, against 2 %), which stands in ``tb/pending``. R23-2 closes with
the new top, whose ``phasor_valid`` path has no ``sg13g2_buf_2``. The cost
is area and power: the partition's cells grow by 18 % in area and its logic
power by 11 %, and the placed utilization leaves the floorplan check's
bands, which stands as a miss in ``tb/pending``. The outline, pins, spare
groups and decap rules are 2.4's.

Software sees the new handshake edges of the AXI slave; the registers and
their values are unchanged. Chip integration receives new views of both
levels with 2.4's pins and outline (``make pins-check``), new timing models,
every mask new and the drop figure with its own feed points
(doc/integration.rst). The release's sign-off is run 034.

Release 2.4
-----------

Release 2.4 of Chiemsee-PDC is release 2.3 with fill. The function, cells,
wires, pins, outline, floorplan, partition abstract and timing views are
2.3's: the routed DEFs are byte for byte those of 2.3, and the GDS of each
level differs from 2.3's on the kit's fill datatypes alone. The fill is a
stage of the flow after the GDS (``flow/fill.py``), so every build, hand-off
and later ECO carries it, and the top is signed off with the kit's density
rules.

Without fill, 2.3 met the front-end minimums but no metal one: Metal2 at
21.0 % against 35 % was the farthest (run 027). With the fill every global
and window rule passes on the top, Metal2 at 35.42 % the closest. No new
layout was needed, so R23-2 (the ``sg13g2_buf_2`` on ``phasor_valid``)
waits for the next base-layer build.

Sign-off's extraction reads no fill, so ``scripts/fill_timing.py`` times
every endpoint on an extraction that sees it, with the fill taken as
grounded. The fill keeps 2 um clear of the nets of the setup paths nearest
the floor on their own and the adjacent layers; without that keep-out a
first fill took the partition's setup to +0.037 ns.

===================================  ==========================  ==========================
Figure                               2.4 (run 028)               2.3 (run 025)
===================================  ==========================  ==========================
Sign-off                             SIGNOFF PASS, both levels,  SIGNOFF PASS, both levels
                                     the top with density rules
Density, top, closest to a limit     Metal2 35.42 % (35 %)       Metal2 21.00 %, unchecked
Setup slack, slow corner             +0.123 / +0.246 ns,         +0.123 / +0.246 ns
                                     with fill +0.120 / +0.228
Hold slack, fast corner              +0.138 / +0.131 ns,         +0.138 / +0.131 ns
                                     with fill +0.140 / +0.131
Flat timing, setup / hold            +0.123 / +0.131 ns,         +0.123 / +0.131 ns
                                     with fill +0.120 / +0.131
Logic power on the workload          34.441 / 54.974 mW, about   34.441 / 54.974 mW
                                     34.69 / 55.51 with fill
Static IR drop                       0.056 % / 0.073 %           0.056 % / 0.073 %
Latency                              28 cycles                   28 cycles
===================================  ==========================  ==========================

Pairs of figures are partition / top. Software sees no change. Chip
integration receives the filled GDS of both levels with 2.3's other views,
the fill's keep-outs and the 1 um band at the edge (doc/integration.rst).
Run 027 measured 2.3 without fill, run 028 is the sign-off of 2.4, which
also signed 2.3 off again with ``make release-2.3``, and run 029 is the
release run from a clean clone.

Release 2.3
-----------

Release 2.3 of Chiemsee-PDC is release 2.2 laid out again for less power.
The function is 2.2's, now written in the RTL (the refused CHAN_EN write of
zero and ID ``0x50444303``), and so are the ports, the 486 pins at their
places, the outline, the floorplan and memory placement, the partition's
abstract pins, the clocks, the latency (28 cycles, 15 through the
partition) and the spare groups. Both levels have new base layers and new
views.

The logic power on the workload, sign-off's power less its memories at the
typical corner, is 34.441 mW in the partition (2.2: 41.390 mW) and
54.974 mW in the top's own logic (2.2: 66.427 mW), 16.8 % and 17.2 % lower,
against goals of 5 %. Most of it comes from the scan flop without an
inverted output, which every flop now is; the top's seven event counters
have clock gates of their own, the placement repair works with smaller
margins, cells with slack to spare are taken down a size, the clock tree
aims at a looser slew and the partition is packed more densely. Every hold
repair aims at 0.10 ns. The estimates before routing read the long nets with
wire values fitted to extraction (RR-10), which also took away the delay
cell before ``u_west.west_valid`` (RR-9).

===================================  ==========================  ==========================
Figure                               2.3 (run 025)               2.2 (runs 021 and 023)
===================================  ==========================  ==========================
Sign-off                             SIGNOFF PASS, both levels   SIGNOFF PASS, partition,
                                                                 top and ECO top
Setup slack, slow corner             +0.123 ns / +0.246 ns       +0.160 ns / +0.246 ns
Hold slack, fast corner              +0.138 ns / +0.131 ns       +0.100 ns / +0.089 ns
Flat timing, setup / hold            +0.123 / +0.131 ns          +0.160 / +0.089 ns
Logic power on the workload          34.441 mW / 54.974 mW       41.390 mW / 66.427 mW
Power on the workload (typical)      61.6 mW / 336.3 mW          68.5 mW / 375.6 mW
Static IR drop                       0.056 % / 0.073 %           0.085 % / 0.068 %
Decap                                301 pF / 468 pF             354 pF / 443 pF
Cells in the layouts                 23,149 / 27,966             23,149 / 27,715
Latency                              28 cycles                   28 cycles
===================================  ==========================  ==========================

Pairs of figures are partition / top. The power of the whole top counts each
partition at its own workload run; 2.2's 339.0 mW of run 021 counted the
partition at its ``shots`` run.

Software sees no change. Chip integration receives new views of both levels
with the pins, outline and abstract pins of 2.2, new timing models, every
mask new and less power (doc/integration.rst). The release run from a clean
clone is runs/026-release-2.3.rst, which also signed 2.2 off again from its
release commit 6440fe2 with ``make release-2.2``.

Release 2.2
-----------

Release 2.2 of Chiemsee-PDC is release 2.1 with one change of the AXI slave,
made in metal on 2.1's routed top (ECO 2, doc/eco2.rst). A write to
``CHAN_EN`` whose bits 3:0 are all zero is refused with SLVERR, changes
nothing and sends no toggle to the core, since it would leave every bin
without a usable channel. Every other value is accepted as before, the bits
above 3 are ignored as before, and ``ID`` reads ``0x50444303``. Ports, pins,
outline, clocks, latency (28 cycles, 15 through the partition), the register
map otherwise, the partition and its views are those of 2.1.

The change takes 16 spare gates of the top (nine of ``spare_g07`` beside
the slave, seven of ``spare_g00``) and no spare flop, so the clock tree and
the scan chains stay. No cell was added, removed, resized or moved, and the
merged GDS differs from 2.1's in Metal1, Via1, Metal2, Via2 and Metal3
alone. It is signed off as ``pdc_top_g140-eco2``, whose ``frozen`` table holds
2.1's base layers, clock tree, pins and outline and every layer from Via3 up.

===================================  ==========================  ==========================
Figure                               2.2 (run 021)               2.1 (run 019)
===================================  ==========================  ==========================
Sign-off                             SIGNOFF PASS, partition,    SIGNOFF PASS, both levels
                                     top and ECO top
Setup slack, slow corner             +0.160 ns / +0.246 ns       +0.160 ns / +0.246 ns
Hold slack, fast corner              +0.100 ns / +0.089 ns       +0.100 ns / +0.089 ns
Flat timing, setup / hold            +0.160 / +0.089 ns          +0.160 / +0.089 ns
Cells added, removed, moved          0, 0, 0 (metal only)        -
Spare gates used                     16 of 528 spares at the     none
                                     top
Changed masks                        Metal1, Via1, Metal2,       -
                                     Via2, Metal3
Power on the workload (typical)      59.4 mW / 339.0 mW          59.4 mW / 339.0 mW
Static IR drop                       0.085 % / 0.068 %           0.085 % / 0.068 %
Latency                              28 cycles                   28 cycles
===================================  ==========================  ==========================

Pairs of figures are partition / top; the partition is 2.1's.

Software sees the new ID and the SLVERR on a CHAN_EN write of zero; nothing
else changes for it. Chip integration receives the ECO top with 2.1's
partition, the spare lists with the spares used and left, the changed layers
and the connection list (doc/integration.rst). Only the five metal masks
change against 2.1. The release run from a clean clone is
runs/022-release-2.2.rst: SIGNOFF PASS for all three configurations with the
lock and the record compared, and the DEFs and GDS files of runs 019 and 021
byte for byte. Release 2.1 is signed off again from its release commit
6ace1b0 by ``make release-2.1``, which gave 2.1's own DEFs (run 022).

Release 2.1
-----------

Release 2.1 of Chiemsee-PDC is release 2.0 with spare cells and decoupling
capacitance designed into both levels, signed off again at 7.143 ns with the
configurations ``pdc_chan_g140`` and ``pdc_top_g140``. The RTL, function,
register map, ports, pins, outline, memories, placements and latency (28
cycles through the top, 15 through the partition) are those of 2.0.

Each level holds groups of 24 spare cells (two ``sg13g2_sdfrbp_1``, three
inverters, three NAND2, three NOR2, two AOI21, two XOR2, two MUX2, a buffer
and six tie cells that hold every input), 16 in the partition and 22 at the
top, each a row of about 100 um, fixed, so that the next change can be made
in metal alone anywhere within 150 um. The spare flops are on no chain and
no clock tree. Decap cells fill the whitespace that the routed repair leaves
beside the clock trees, the clock gates, the conjugate products and the
CORDICs, and half of it elsewhere, LOCKED: 354 pF in the partition and
443 pF at the top. The top's routed repair aims at 0.15 ns, because the first
layout of 2.1 showed a long net that the global routes had estimated at less
than half its extracted capacitance (runs/018-both-2.1-first-layout.rst).

===================================  ==========================  ==========================
Figure                               2.1 (run 019)               2.0 (run 016)
===================================  ==========================  ==========================
Sign-off                             SIGNOFF PASS, both levels   SIGNOFF PASS, both levels
Core clock                           7.143 ns (140 MHz)          7.143 ns (140 MHz)
Setup slack, slow corner             +0.160 ns / +0.246 ns       +0.141 ns / +0.248 ns
Hold slack, fast corner              +0.100 ns / +0.089 ns       +0.101 ns / +0.081 ns
Flat timing, setup / hold            +0.160 / +0.089 ns          +0.141 / +0.081 ns
Logic cells (sign-off size)          23,149 / 27,715             23,149 / 27,904
Spare groups (cells)                 16 (384) / 22 (528)         none
Decap cells                          13,253 / 19,150             none
Utilization, logic / with spares     64.7 / 65.7 %, 62.0 /       64.7 %, 62.1 %
                                     62.9 %
Power on the workload (typical)      59.4 mW / 339.0 mW          59.2 mW / 338.6 mW
Static IR drop                       0.085 % / 0.068 %           0.062 % / 0.073 %
Latency                              28 cycles                   28 cycles
===================================  ==========================  ==========================

Pairs of figures are partition / top.

Chip integration receives new views of both levels and a list of each
level's spare cells (instance, cell, place) in the hand-off. Pins, outline
and supply straps are unchanged. The mean clock arrival at the top's port
registers is 2.40 ns at the slow corner (2.16 ns in 2.0), and the 44 spare
flops of the top (and 32 in each partition) show as unclocked register pins
in a timing tool's setup check (doc/integration.rst). The release run from a
clean clone is runs/020-release-2.1.rst: SIGNOFF PASS at both levels with
the lock and the record compared, and the DEFs and GDS files of run 019 byte
for byte. Release 2.0 is signed off again from its release commit c8ff5b0 by
``make release-2.0``, which gave 2.0's own DEFs (run 020).

Release 2.0
-----------

Release 2.0 of Chiemsee-PDC is the 140 MHz grade of the block: ``clk`` at
7.143 ns and ``axi_clk`` at 14.286 ns, signed off at both levels with one
constraint set (configurations ``pdc_chan_g140`` and ``pdc_top_g140``, which
add the grade's periods to the specification's limits). The function is that
of 1.1: ECO 1's change is folded into rtl/, so the high-pass sum saturates and
ID reads ``0x50444302``. Ports, pins, register map, outline, placements,
memories and the latency in cycles (28 through the top, 15 through the
partition) are unchanged.

No RTL path changed. The trial of the 1.1 RTL at 7.143 ns
(runs/015-both-g140-trial.rst) left no failing endpoint after the clock tree
at either level, because the flow's repair closed the paths that 7.692 ns had
not pressed. The flow changed in three places: each memory's clock now leads
its read registers by at least 0.7 ns, the top's pins are placed where 1.0
had them, and the GDS carries no dates.

===================================  ==========================  ==========================
Figure                               2.0 (run 016)               1.1 (runs 008 and 013)
===================================  ==========================  ==========================
Sign-off                             SIGNOFF PASS, both levels   SIGNOFF PASS, both levels
Core clock                           7.143 ns (140 MHz)          7.692 ns (130 MHz)
Setup slack, slow corner             +0.141 ns / +0.248 ns       +0.381 ns / +0.207 ns
Hold slack, fast corner              +0.101 ns / +0.081 ns       +0.099 ns / +0.084 ns
Flat timing, setup / hold            +0.141 / +0.081 ns          +0.207 / +0.084 ns
Logic cells (sign-off size)          23,149 / 27,904             22,903 / 27,499
Power on the workload (typical)      59.2 mW / 338.6 mW          55.7 mW / 315.8 mW
Static IR drop                       0.062 % / 0.073 %           0.058 % / 0.055 %
Latency                              28 cycles                   28 cycles
===================================  ==========================  ==========================

Pairs of figures are partition / top. Both levels' figures of 1.1 are those
of its release (the partition of 1.0 and the ECO top).

Chip integration receives new views of both levels (doc/integration.rst).
The top's pins keep their places, layers and shapes, so a chip floorplan made
for 1.0 takes 2.0, but the timing views, netlists, SPEF, resolved
constraints, GDS and the abstract's antenna figures are new. The mean clock
arrival at the port registers is 2.16 ns at the slow corner (2.25 ns in
1.1). The release run from a clean clone is runs/017-release-2.0.rst.

Releases 1.0 and 1.1 are signed off again from their release commits by
``make release-1.0`` (commit ec66954) and ``make release-1.1`` (commit
d9302b2), each in a worktree under build/releases.

Release 1.1
-----------

Release 1.1 of Chiemsee-PDC is release 1.0 with one functional ECO on the
routed top (doc/eco1.rst). The high-pass sum ``u`` saturates at the limits of
a 32-bit signed number instead of wrapping, so a ramp beyond the filter's
range holds the output at ``+-(2^19 - 2^(19-hs))`` LSB instead of folding it
by almost 16 turns. The ID register reads ``0x50444302``. Every other
register, port, formula and timing of 1.0 stays as it was. The partition
``pdc_chan`` is the one of 1.0, unchanged and not laid out again.

The ECO was made on the routed database of the 1.0 top, with every start cell
in place: 396 cells added, 12 removed, none moved, the ports, pins, outline
and clock tree kept, as the ECO's sign-off configuration checks
(signoff/pdc_top_eco1.toml). The RTL of 1.0 is locked and untouched. The
change lives in the patches of eco/eco1/, which ``make`` applies to a copy.

===================================  ==========================  ==========================
Figure                               pdc_top 1.0 (run 008)       pdc_top 1.1 (run 013)
===================================  ==========================  ==========================
Sign-off                             SIGNOFF PASS                SIGNOFF PASS
Setup slack, slow corner             +0.269 ns                   +0.207 ns
Hold slack, fast corner              +0.084 ns                   +0.084 ns
Flat timing, setup / hold            +0.269 / +0.084 ns          +0.207 / +0.084 ns
Static IR drop                       0.055 %                     0.055 %
Power on the workload (typical)      315.6 mW                    315.8 mW
Logic cells (sign-off size)          27,341                      27,499
ID                                   0x50444301                  0x50444302
===================================  ==========================  ==========================

The setup loss of 0.061 ns is on the path that was the worst in 1.0, whose
logic is unchanged but whose nets now lie beside new wires of the ECO
(runs/013-pdc_top-eco1.rst). The changed high-pass path reads +0.233 ns.

Chip integration receives the ECO top of 1.1 beside the partition of 1.0.
``make handoff`` builds exactly that, and the top's abstract is byte for byte
that of 1.0, so the floorplan of the chip needs no change. The timing views,
netlist, SPEF, resolved constraints and GDS of the top are new. The hand-off
views were read back in static timing at the slow, fast and typical corners
and give sign-off's slack at each. The release run from a clean clone is
runs/014-release-1.1.rst.

Release 1.0
-----------

Release 1.0 of Chiemsee-PDC is the block ``pdc_top`` with four copies of the
hardened partition ``pdc_chan``, in IHP SG13G2 at 130 MHz, signed off at both
levels with one constraint set. It was built and checked from a clean clone
at commit ec66954 with an empty build folder (runs/012-release-1.0.rst).

Figures
~~~~~~~

=====================================  ==========================  ==========================
Figure                                 pdc_chan                    pdc_top
=====================================  ==========================  ==========================
Sign-off                               SIGNOFF PASS                SIGNOFF PASS
Setup slack, slow corner (7.692 ns)    +0.381 ns                   +0.269 ns
Hold slack, fast corner                +0.099 ns                   +0.084 ns
Flat timing, setup / hold              four placements             +0.269 / +0.084 ns
Outline                                1,453.44 x 740.88 um        3,086.88 x 2,058 um (6.353 mm2)
Utilization at placement (start)       64.2 % (64 %)               61.7 % (62 %)
Logic cells (sign-off size)            22,903                      27,341 (118,953 in all)
Power on the workload (typical)        55.7 mW                     315.6 mW
Static IR drop                         0.058 %                     0.055 %
Latency, throughput                    (at the top)                28 cycles, 2 bins a cycle
=====================================  ==========================  ==========================

Every figure is that of the release run, which matched the whole sign-off
runs of run 008 on the same layouts.

What is open
~~~~~~~~~~~~

- Metal fill and the kit's density rules are not drawn or checked in the
  block.
- Sign-off reads the SRAMs as black boxes in DRC and LVS.
- One mutant of the partition, a sign bit of the normalizer that no input
  reaches, survives the mutation check; a proof shows it equal to the design.
- The static drop assumes ideal supplies at every TopMetal2 strap; the chip's
  own feed points must be analysed again.

What chip integration receives
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` builds, for both levels, the final databases and DEF, the
merged GDS of the top and the partition's GDS, LEF abstracts of both levels,
Liberty views at slow, typical and fast, the routed netlists with scan, SPEF
at the three extraction corners of sign-off, the constraint set per level and
mode with the clock reference resolved to numbers beside the source SDC, the
budget table and the sign-off records, with a manifest of checksums and the
commit. doc/integration.rst gives the pins, supply, clocks, resets, scan and
what integration must still do.
