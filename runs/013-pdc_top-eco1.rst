Run 013: ECO 1 on the routed top of release 1.0
===============================================

ECO 1 saturates the high-pass sum and sets ID to ``0x50444302`` (doc/eco1.rst).
It was made with ``make eco`` on the routed top of 1.0 (DEF 97fd937e9ead3de0,
the layout of run 008) and signed off with signoff/pdc_top_eco1.toml. The
final ECO DEF is f1350033f182ddbd, from the commits up to 1a59151 and the
patches of 42a5417. The stage is deterministic at 8 threads: a second run
gave the same DEF.

What changed
------------

The patch script found 66 changed endpoints: the 32 drift state bits of each
lane and bits 0 and 1 of the AXI read data register. Of these, 65 keep the
routed logic of 1.0 behind one gate: 32 multiplexers that select the limit,
32 gates that clear bits 0 to 15, whose limit is always zero, and one OR gate that sets
read data bit 1 on a read of ID. Read data bit 0 takes a copied cone.

===========================================  ========
Cells and nets                               Count
===========================================  ========
Logic cells new by name in the final DEF     396
  copied cones: overflow, limit, ID bit 0    240
  gates at the changed endpoints             65
  buffers that feed the new cells            66
  repair buffers                             25
Fill cells placed again                      369
Cells added, as sign-off counts them         396
Cells removed (old gates of ID bit 0)        12
Start cells moved, resized                   0, 0
Nets routed again                            795
Router violations after detailed routing     0
===========================================  ========

An earlier version of this table gave 405 new cells, 9 more than sign-off's
``cells_added``. A later count of the DEF's components found the cause in the
table, not in the layout: the final DEF holds 765 names that 1.0 lacks, of
which 369 are fill cells placed again after the ECO and 396 are logic cells,
371 from the patch (``eco1_*``) and 25 from the repair (8 ``fanout*`` for
fanout and 17 ``rebuffer*`` for setup, as the stage's log reports). The table
had counted 34 repair buffers. No name of 1.0 is reused, and the 893 antenna
diodes are those of 1.0.

The legalizer moved new cells by 39.8 um at most. Incremental global routing
of 534 nets left 20 tracks of overflow, which detailed routing cleared.

Timing before and after
-----------------------

=====================================  ===========  ===========
Slack at sign-off (ns)                 1.0 (top)    1.1 (ECO)
=====================================  ===========  ===========
Setup, slow corner, func               +0.269       +0.207
Hold, slow corner, func                +0.234       +0.246
Setup, typical corner, func            +1.293       +1.292
Hold, typical corner, func             +0.146       +0.149
Setup, fast corner, func               +1.712       +1.711
Hold, fast corner, func                +0.084       +0.084
Setup, shift mode                      +25.79       +25.79
Static IR drop                         0.055 %      0.055 %
=====================================  ===========  ===========

The hold, shift and drop figures are those of 1.0. Setup lost 0.061 ns, on
the same path that was worst in 1.0: from ``u_core.prime_q[8]`` to
``u_core.g_lane[1].u_integrator.phase_next[22]``. Its logic and cells are
unchanged, but two of its nets now lie beside new wires of the ECO. Sign-off
reads 178.8 fF on the net of ``rebuffer1941`` (172.0 fF in 1.0) and 81.7 fF on
``_30040_`` (80.7 fF), and the path arrives 0.061 ns later. The changed high-pass
path itself reads +0.233 ns (``drift_read[12]`` to ``drift_next[30]`` of lane 1),
against +0.52 ns on the flow's extraction in 1.0, the cost of the new
multiplexer. Flat timing in all four placements gives the same +0.207 ns at
the slow corner and +0.084 ns hold at the fast one (build/flat_eco1).

The flow's own figures for the ECO stage were +0.43 ns at placement, -0.09 ns
after detailed routing and +0.10 ns after the repair on extracted wires; sign-
off's extraction reads 0.11 ns better, as it did in 1.0.

How it got there
----------------

The first form of the patch copied each changed endpoint's whole cone from
the resynthesized netlist (1,259 cells, 1,145 removed) and placed each new
cell at the mean place of every pin on its nets. The new cells spread over
1.2 mm of the logic band and the flow read -5.58 ns after routing. Repair on
placement estimates brought it to between -0.09 and +0.30 ns at placement,
but rebuilt the cones into 2,700 to 3,200 cells and read -2.0 ns once
routed. Four changes then closed it:

1. The RTL selects the limit after the subtraction, as the review proposed
   (ECO-3 in doc/design_review.rst), so the adder, shifter and subtractor of
   1.0 stay in the path unchanged.
2. Each endpoint keeps its routed logic behind one gate where a select and an
   alternative can be found in the new netlist. That needed the limit as nets
   of their own, so the patched RTL computes it in a module that synthesis
   keeps whole. Cones are copied down to routed nets of the same values only
   where that saves 16 cells or more: reusing the shifter's shift decode, which
   lies behind a buffer tree, had put 3.4 ns in front of the new gates.
3. New cells start at the mean place of their own drivers and loads, and a
   register or a reused net with other loads feeds them through a buffer of
   its own (the shift register's output had reached 0.12 pF and 0.8 ns).
4. Repair on placement estimates reads the start nets' extracted parasitics
   of 1.0, so that it sees the real old paths.

=======================================================  ======  =========  ========  ======
Patch                                                    Added   Placement  Routed    Final
=======================================================  ======  =========  ========  ======
whole cones, no repair at placement                      1,259   n/a        n/a       -5.58
whole cones, repair at placement (rebuilt logic)         2,951   +0.30      -2.17     -1.99
select after the subtraction, reuse of routed nets       412     +0.22      -0.99     -0.43
endpoint gates where found (37 of 66)                    525     -0.08      -1.34     -0.64
limit module kept, 65 endpoint gates, reuse from 16      371     +0.43      -0.06     +0.12
the same with supply and port fixes (this run)           371     +0.43      -0.09      +0.10
=======================================================  ======  =========  ========  ======

Figures are the flow's worst setup slack in ns at the slow corner (placement
with the start nets' extracted parasitics where the row says so, routed
before and after the last repair); "Added" counts cells that the patch
created before repair.

Hand-off and read-back
----------------------

``make handoff`` took the top from the ECO's database and the partition from
1.0 (MANIFEST: 49 files at 42a5417 with local changes). The top's abstract
``pdc_top.lef`` came out byte for byte as in 1.0: its checksum
a445c4c2d9aa2064 is the one in the manifest of the 1.0 hand-off, since the ECO
moved no pin, obstruction or outline. ``make handoff-readback`` then read the
views without the sign-off installation, now at the typical corner too:

======  ======  =====  ========  ========  ========
Mode    Corner  Side   Netlist   Block     Sign-off
======  ======  =====  ========  ========  ========
func    slow    setup  0.2073    0.5881    0.2073
func    fast    hold   0.0844    0.0929    0.0844
func    typ     setup  1.2919    1.3133    1.2919
func    typ     hold   0.1488    0.1775    0.1488
shift   slow    setup  25.7927   25.7558   25.7927
shift   typ     setup  26.6862   26.6709   26.6862
======  ======  =====  ========  ========  ========

The netlist with the hand-off's SPEF and resolved SDC gives sign-off's slack
at every corner, typical included. The block figures hold only the paths
through the ports, as in run 011.

Failures on the way
-------------------

- The equivalence check of the first form with endpoint gates found
  ``drift_next[24]`` of lane 0 different from the patched RTL: one select and
  alternative had held on the 16,384 samples and not in general. Every choice
  must now also hold on a second, independent set of samples, and the check
  then passed (``make eco-equiv``: EQUIVALENT).
- A trial sign-off failed grid on 69,290 fill supply pins and port_buffers on
  ``s_axi_araddr[3]`` and ``[5]``. The stage had held the supply nets by
  dont_touch, so global_connect skipped the new fill, and it read two address
  bits from the port net, where an antenna diode hid the input buffer. Both
  were fixed in flow/eco.tcl (commit 1a59151).
- The floorplan check's utilization item fails on any final DEF (64.6 %
  here, 64.2 % on the final DEF of 1.0), because its target is the starting
  utilization. The ECO keeps the floorplan of 1.0, whose start passes, so
  ``make eco-checks`` skips that one item by name and runs the rest on the
  ECO's DEF.

- The stricter antenna deck (``scripts/strict_antenna.sh``) stopped at the
  end of its first run on the ECO's GDS: the deck resolved the relative path
  of its report from the GDS's folder and could not write it, so the script
  failed without a count. The script now passes absolute paths. Run again, it
  found 0 markers on the ECO's GDS (525d67514ce314d8) in 20 minutes. Run 010
  had run the deck by hand in one folder, and the script's fault test passes
  absolute paths, so neither had met this.
