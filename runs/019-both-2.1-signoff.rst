Run 019: release 2.1 signed off at 7.143 ns
===========================================

Both levels of release 2.1 were laid out with the flow of commit 56a6c87
(spare groups after scan stitching, decap after the routed repair, the top's
routed repair aiming at 0.15 ns) and signed off whole with ``--record``:
``pdc_chan_g140`` on final.def a82f721f8f8ff097 and ``pdc_top_g140`` on
final.def a4bf84de2c1354ad (2026-12-26, 15:12 to 15:52 UTC). Flat timing,
the own checks, the equivalence of both routed netlists, the strict antenna
deck and the hand-off read-back followed on the same layouts. The excerpts
are runs/signoff-pdc_chan_g140.rst and runs/signoff-pdc_top_g140.rst; the
first layout of 2.1, whose findings led to this one, is run 018.

.. code-block:: text

   SIGNOFF PASS pdc_chan_g140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pdc_top_g140: 30 passed; not applicable: frozen, rebuilt, faults, record

Margins beside 2.0
------------------

=====================================  ==================  ==================
Figure                                 ``pdc_chan_g140``   ``pdc_top_g140``
=====================================  ==================  ==================
Setup slack, slow corner, func         +0.160 ns (2.0:     +0.246 ns (2.0:
                                       +0.141)             +0.248)
Hold slack, fast corner, func          +0.100 ns (+0.101)  +0.089 ns (+0.081)
Setup / hold, typical corner           +1.520 / +0.181 ns  +0.862 / +0.157 ns
Hold slack, slow corner                +0.269 ns           +0.245 ns
Setup slack, shift mode (40 ns)        +12.54 ns           +25.73 ns
Flow's routed reading (setup / hold)   +0.05 / +0.10 ns    +0.21 / +0.09 ns
Clock latency, skew, slew (slow)       1.497, 0.131 ns,    2.399, 0.265 ns,
                                       89.2 ps             101.7 ps
Port skew of clk, slow                 0.077 ns            0.152 ns
Logic cells, sign-off size             23,149              27,715 (120,311 in
                                                           all levels)
Power on the workload (typical)        59.4 mW (59.2)      339.0 mW (338.6)
Static IR drop                         0.085 % (0.062)     0.068 % (0.073)
DRC (kit's extra rules), LVS           0, clean            0, clean
Coverage, mutants (all / control)      100 %, 29/30 and    100 %, 30/30 and
                                       20/20               20/20
=====================================  ==================  ==================

No margin lost more than 2 ps. The partition's worst path is still in its
conjugate product and gained 19 ps. The top's worst is now the phasor valid
input into ``u_west.west_valid``: the routed hold repair put an
``sg13g2_dlygate4sd3_1`` (0.68 ns) in front of that register, so the phasor
group kept +0.246 ns against +0.421 ns in 2.0 while its fast-corner hold rose
from +0.093 to +0.185 ns. The memory reads, the worst group of 2.0, gained
0.194 ns. The top's logic cells come from its synthesis against the new
partition views, 189 fewer than in 2.0; the spare cells are not in that
count (384 and 528 more). Power rises by 0.2 mW in the partition and 0.4 mW
at the top; the decap's own leakage in the kit's typical Liberty (791 and
396 pW a cell) is under 0.01 mW a level.

Slack by group
--------------

Worst sign-off slack of each group, in ns, beside 2.0 (run 016). The groups
are counted from the sign-off timing tables: port groups by their start or end
port, memory reads from each memory's data pins, memory inputs at its pins,
clock gate enables at the gates' GATE pins.

==================================  ==============  ==============  ============  ===========
Group                               Setup slow      Hold fast       Setup fast    Hold slow
                                    (2.0)           (2.0)
==================================  ==============  ==============  ============  ===========
``pdc_top`` ``phasor_*``            +0.246 (0.421)  +0.185 (0.093)  +1.218        +0.579
``pdc_top`` ``phase_*``             +0.338 (0.280)  +0.180 (0.176)  +2.215        +0.600
``pdc_top`` AXI handshakes through  +0.735 (0.739)  +0.227 (0.221)  +1.286        +0.632
the slave (input to output)
``pdc_top`` memory reads            +0.442 (0.248)  -               +4.577        -
``pdc_top`` memory inputs           +2.770 (2.920)  +0.096 (0.096)  +5.368        +0.277
``pdc_top`` clock gate enables      +0.715 (0.616)  +0.210 (0.163)  +1.427        +0.608
``pdc_chan`` ``in_*``               +1.040 (0.910)  +0.139 (0.141)  +1.774        +0.269
``pdc_chan`` memory reads           +0.539 (0.351)  -               +4.590        -
``pdc_chan`` memory inputs          +3.158 (3.075)  +0.105 (0.097)  +5.541        +0.359
==================================  ==============  ==============  ============  ===========

The 2.0 figures of the top's clock gate enables are counted the same way
from run 016's tables (+0.616 / +0.163 ns); run 016's record had listed the
gating checks alone.

Memories
--------

The lead is the tree stage's estimate after placement; the slacks are
sign-off's, in ns.

=================================  =====  ==========  ==========  ==========  ==========
Memory                             Lead   Read slow   Read fast   Hold slow   Hold fast
=================================  =====  ==========  ==========  ==========  ==========
chan ``gen_lane[0]`` amplitude     0.924  +0.706      +4.648      +0.592      +0.196
chan ``gen_lane[0]`` phasor        0.878  +0.539      +4.590      +0.359      +0.105
chan ``gen_lane[1]`` amplitude     1.011  +0.706      +4.657      +0.469      +0.142
chan ``gen_lane[1]`` phasor        0.969  +0.558      +4.599      +0.460      +0.161
top ``g_lane[0]`` drift            0.868  +0.490      +4.583      +0.310      +0.163
top ``g_lane[0]`` phase            0.805  +0.442      +4.577      +0.277      +0.096
top ``g_lane[1]`` drift            0.873  +0.486      +4.585      +0.288      +0.101
top ``g_lane[1]`` phase            0.888  +0.471      +4.624      +0.372      +0.191
=================================  =====  ==========  ==========  ==========  ==========

Every lead is at least 0.8 ns (0.712 to 0.852 ns in 2.0), each memory fed
through an ``sg13g2_buf_4`` beside it.

Spares, decap and fill
----------------------

========================================  ==================  ==================
Figure                                    ``pdc_chan``        ``pdc_top``
========================================  ==================  ==================
Spare groups, cells                       16, 384             22, 528
Farthest point from a spare (check)       148.1 um            149.5 um
Utilization, logic alone / with spares    64.7 % / 65.7 %     62.0 % / 62.9 %
decap_8, decap_4 placed                   6,618, 6,635        5,701, 13,449
Decap after placement, routing, fill      13,253 each time    19,150 each time
Decap capacitance (typical)               353.7 pF            443.3 pF
Targets of the dense decap                1,689 cells         704 cells
Nets routed again over new decap          874                 1,042
Plain fill after routing                  13,410              22,183
Router violations after the last route    0                   0
========================================  ==================  ==================

The counts come from the routing logs (build/LEVEL/route.log) and the final
DEFs, the capacitance from scripts/decap_capacitance.py, the spread and
utilization from the floorplan check. The routed repair's detailed placement
and the placement check after fill reported no failure at either level, and
DRC with the kit's extra rules, M1.b included, found nothing with the decap
in (design review RR-7, SP-1). The spare flops are off the chains by name:
32 in the partition and 44 at the top.

Flat timing
-----------

``make flat`` read both levels' sign-off netlists and parasitics
(build/flat/run.txt). Worst flat slack in ns, setup at slow and hold at fast:

=========  ==============================  ==============================
Group      Setup, u_chan0 / 1 / 2 / 3      Hold, u_chan0 / 1 / 2 / 3
=========  ==============================  ==============================
``in_*``   1.750 / 1.640 / 2.476 / 2.108   0.684 / 0.728 / 0.617 / 0.667
``cfg_*``  3.106 / 3.126 / 2.973 / 2.979   0.539 / 0.535 / 0.726 / 0.723
``out_*``  3.788 / 4.495 / 4.487 / 4.477   0.288 / 0.296 / 0.189 / 0.240
``rst_n``  2.965 / 3.042 / 2.978 / 3.094   0.656 / 0.634 / 0.673 / 0.644
=========  ==============================  ==============================

Over the whole flat design the worst setup slack is +0.160 ns, inside the
partitions (the partition's own figure), and the worst hold slack +0.089 ns,
the top's own figure.

Own checks
----------

===================================  ===========================================
Check                                Result
===================================  ===========================================
Equivalence, routed netlists         both levels equivalent to their RTL, spares in
Floorplan and scan targets           0 failed, the spare items included
Scan shift simulation                4 and 24 chains pass; 32 and 44 spare flops
                                     off the chains by name
Four-state reset check               pass at both levels
TopMetal2 spacing                    pass
Strict antenna deck, top GDS         0 markers (GDS badf6cb465154a9e)
Normalizer proof, high-pass proof    pass; the high-pass proof fails on 1.0's
Fault tests of the own checks        41 floorplan (10 of them on the spares),
                                     5 scan, 1 reset, 15 spacing, 1 antenna,
                                     2 ECO fill removal, all caught
Hand-off read-back                   sign-off's slack exactly, slow, fast
                                     and typical, both modes
===================================  ===========================================

Not checked here: the kit's density rules (no metal fill is drawn), the
inside of the SRAMs, which sign-off reads as black boxes in DRC and LVS, and
any dynamic drop. The whole ECO stage was not run for 2.1; its fill removal
was (tests/faults/eco_keeps_decap.sh).
