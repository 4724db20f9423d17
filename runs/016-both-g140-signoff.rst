Run 016: release 2.0 signed off at 7.143 ns
===========================================

Both levels of the 140 MHz grade were laid out from the RTL of 1.1 (ECO 1
folded into rtl/) with the flow of commit 68845c9, and signed off whole with
``--record``: ``pdc_chan_g140`` on final.def e740740c1b2540fb and
``pdc_top_g140`` on final.def fb963d09d909f6b7 (2026-12-26, 10:54 to 11:25
UTC). Flat timing, the own checks, the equivalence of both routed netlists
and the hand-off read-back followed on the same layouts. The excerpts are
runs/signoff-pdc_chan_g140.rst and runs/signoff-pdc_top_g140.rst.

.. code-block:: text

   SIGNOFF PASS pdc_chan_g140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pdc_top_g140: 30 passed; not applicable: frozen, rebuilt, faults, record

What changed since the trial
----------------------------

The RTL did not change: the trial (run 015) left no failing endpoint after
the tree at either level. Three flow changes went in.

- The memory clock lead search also takes the clock port's net and larger
  buffers, and stops the stage on a lead under 0.7 ns (commit 7573907). The
  partition's lane 0 phasor memory went from 0.658 to 0.712 ns.
- The top's 486 signal pins are placed where releases 1.0 and 1.1 had them
  (commit 68845c9). The trial's pin placer had moved 455 of them along their
  edges. The fixed pins cost the top 0.06 ns in the flow's reading and
  0.018 ns in sign-off's (+0.266 ns on the same layout flow with free pins).
- The GDS is written without dates, so that a rebuilt layout gives the same
  file.

Figures
-------

=====================================  ==================  ==================
Figure                                 ``pdc_chan_g140``   ``pdc_top_g140``
=====================================  ==================  ==================
Setup slack, slow corner, func         +0.141 ns           +0.248 ns
Hold slack, fast corner, func          +0.101 ns           +0.081 ns
Setup / hold, typical corner           +1.461 / +0.174 ns  +1.024 / +0.143 ns
Hold slack, slow corner                +0.260 ns           +0.243 ns
Setup slack, shift mode (40 ns)        +12.45 ns           +26.35 ns
Flow's routed reading (setup / hold)   +0.06 / +0.10 ns    +0.12 / +0.08 ns
Clock latency, skew, slew (slow)       1.263, 0.103 ns,    2.163, 0.219 ns,
                                       90.5 ps             95.2 ps
Port skew of clk (axi_clk), slow       0.051 ns            0.127 (0.037) ns
Logic cells, sign-off size             23,149              27,904 (120,500 in
                                                           all levels)
Power on the workload (typical)        59.2 mW             338.6 mW
Static IR drop                         0.062 %             0.073 %
DRC (kit's extra rules), LVS           0, clean            0, clean
Coverage, mutants (all / control)      100 %, 29/30 and    100 %, 30/30 and
                                       20/20               20/20
=====================================  ==================  ==================

The partition's worst path is inside its conjugate product
(``gen_lane[1].u_lane.u_product.stage_re[30]``); the top's is the read of
the lane 1 phase memory into ``phase_read``. Sign-off reads the partition
0.08 ns and the top 0.13 ns better than the flow's own extraction, so the
flow's aim of +0.05 ns at routing leaves room. The partition's mutant
survivor is the normalizer's sign bit that no input reaches, proved so by
tests/proofs/run_normalize_sign.sh (doc/design_review.rst, Mutant survivors).

Slack by group
--------------

Worst sign-off slack of each group, in ns:

==================================  ===========  ===========  ============  ===========
Group                               Setup slow   Hold fast    Setup fast    Hold slow
==================================  ===========  ===========  ============  ===========
``pdc_top`` ``phasor_*``            +0.421       +0.093       +1.338        +0.243
``pdc_top`` ``phase_*``             +0.280       +0.176       +2.216        +0.493
``pdc_top`` AXI handshakes through  +0.739       +0.221       +1.289        +0.618
the slave (input to output)
``pdc_top`` memory reads            +0.248       +1.884       +4.483        +5.341
``pdc_top`` memory inputs           +2.920       +0.096       +5.444        +0.309
``pdc_top`` clock gate enables      +3.023       +0.163       +5.458        +0.681
``pdc_chan`` ``in_*``               +0.910       +0.141       +1.728        +0.290
``pdc_chan`` memory reads           +0.351       +1.858       +4.551        +5.272
``pdc_chan`` memory inputs          +3.075       +0.097       +5.498        +0.260
==================================  ===========  ===========  ============  ===========

The phasor inputs keep +0.421 ns (``phasor_first``); the flow read the group
at +0.52 ns after placement, +0.55 ns at global route and +0.36 ns routed. The AXI
handshakes that pass through the slave keep +0.739 ns of the 1.656 ns left
between the two 6.2 ns delays.

Memories
--------

The lead is the tree stage's estimate after placement; the slacks are
sign-off's, in ns.

=================================  =====  ==========  ==========  ==========  ==========
Memory                             Lead   Read slow   Read fast   Hold slow   Hold fast
=================================  =====  ==========  ==========  ==========  ==========
chan ``gen_lane[0]`` amplitude     0.758  +0.534      +4.600      +0.468      +0.167
chan ``gen_lane[0]`` phasor        0.712  +0.351      +4.551      +0.277      +0.107
chan ``gen_lane[1]`` amplitude     0.774  +0.499      +4.594      +0.329      +0.101
chan ``gen_lane[1]`` phasor        0.789  +0.390      +4.601      +0.260      +0.128
top ``g_lane[0]`` drift            0.844  +0.253      +4.483      +0.325      +0.096
top ``g_lane[0]`` phase            0.852  +0.440      +4.578      +0.337      +0.105
top ``g_lane[1]`` drift            0.830  +0.297      +4.506      +0.315      +0.096
top ``g_lane[1]`` phase            0.768  +0.248      +4.487      +0.309      +0.107
=================================  =====  ==========  ==========  ==========  ==========

Every lead is at least 0.7 ns. The partition's lane 0 phasor memory is fed
through a ``sg13g2_buf_16`` halfway along the wire from ``clknet_1_0_0_clk``,
its lane 0 amplitude memory through a ``sg13g2_buf_8``, the rest through
``sg13g2_buf_4`` beside the memory.

Flat timing
-----------

``make flat`` read both levels' sign-off netlists and parasitics
(build/flat/run.txt). Worst flat slack in ns, setup at slow and hold at fast:

=========  ==============================  ==============================
Group      Setup, u_chan0 / 1 / 2 / 3      Hold, u_chan0 / 1 / 2 / 3
=========  ==============================  ==============================
``in_*``   1.706 / 1.431 / 2.449 / 2.167   0.616 / 0.622 / 0.590 / 0.594
``cfg_*``  3.120 / 3.152 / 3.037 / 3.036   0.553 / 0.541 / 0.612 / 0.601
``out_*``  3.489 / 4.466 / 4.978 / 4.767   0.270 / 0.268 / 0.285 / 0.254
``rst_n``  2.833 / 2.766 / 3.045 / 3.079   0.679 / 0.698 / 0.615 / 0.607
=========  ==============================  ==============================

Over the whole flat design the worst setup slack is +0.141 ns, inside the
partitions (the partition's own figure), and the worst hold slack +0.081 ns,
the top's own figure, so no path across a partition edge is the worst in any
placement. The budgets of 1.1 hold at the new period (doc/budgets.rst).

Own checks
----------

===================================  ===========================================
Check                                Result
===================================  ===========================================
Equivalence, routed netlists         both levels equivalent to their RTL
Floorplan and scan targets           0 failed; utilization 64.7 % and 62.1 %
Scan shift simulation                4 and 24 chains pass
Four-state reset check               pass at both levels
TopMetal2 spacing                    pass, closest 6.0 um
Strict antenna deck, top GDS         0 markers
Normalizer proof, high-pass proof    pass; the high-pass proof fails on 1.0's
Fault tests of the own checks        17 floorplan, 4 scan, 1 reset, 15 spacing,
                                     1 antenna, all caught
Hand-off read-back                   sign-off's slack at slow, fast and typical
===================================  ===========================================

Not checked here: the kit's density rules (no metal fill is drawn) and the
inside of the SRAMs, which sign-off reads as black boxes in DRC and LVS.
