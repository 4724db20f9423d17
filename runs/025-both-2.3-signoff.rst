Run 025: release 2.3 signed off
===============================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` at commit 28b24c1
(2026-12-27, from 04:13 UTC, beside the last layouts of run 024)
built both levels, found that a second make call changed nothing, signed off
the partition and then the top whole, and ran the own checks. The layouts are
those of the trial of the same flow, byte for byte (partition final.def
8d72f134525ab141, final.gds 0dbb7c278e5aa021; top final.def
704f4997e590bdaa, final.gds c79fd3f7e420139b). The excerpts are
runs/signoff-pdc_chan_g140.rst and runs/signoff-pdc_top_g140.rst.

.. code-block:: text

   SIGNOFF PASS pdc_chan_g140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pdc_top_g140: 30 passed; not applicable: frozen, rebuilt, faults, record

An earlier attempt at commit 85803ed passed the partition and failed the
top's crossings check with 1,839 crossings between ``clk`` and ``axi_clk``:
``related_clocks`` stood below the new ``[vars]`` table, so TOML read it as a
variable (fixed in 355cf43). Its own checks then failed the top's floorplan
check on utilization (65.1 %), which led to 28b24c1 (run 024).

Margins and power
-----------------

==========================================  ====================  ====================
Figure (partition / top)                    2.3                   2.2
==========================================  ====================  ====================
Setup, slow corner (ns)                     +0.123 / +0.246       +0.160 / +0.246
Hold, fast corner (ns)                      +0.138 / +0.131       +0.100 / +0.089
Flat timing, setup / hold (ns)              +0.123 / +0.131        +0.160 / +0.089
Scan shift setup, slow corner (ns)          +12.66 / +26.40       +12.54 / +25.73
Worst clock slew, typical (ps)              95 / 127              89 / 102
Clock latency, slow (ns)                    1.334 / 2.037         1.497 / 2.399
Logic power on the workload (mW)            34.441 / 54.974       41.390 / 66.427
Goal (mW)                                   39.321 / 63.106
Static IR drop                              0.056 % / 0.073 %     0.085 % / 0.068 %
Decap cells, capacitance                    12,979, 301 pF /      13,253, 354 pF /
                                            20,191, 468 pF        19,150, 443 pF
Hold buffers                                222 / 882             12 / 1,049
Cells in the layout                         23,149 / 27,966       23,149 / 27,837
==========================================  ====================  ====================

The 2.2 figures are those of its release run (run 026, ``make release-2.2``;
the top is its ECO top) and of run 023. The partition's setup
fell by 0.037 ns, all of it the price of the wire values read only from
global routes (run 024), and stays above the +0.10 ns margin. The partition's
worst path is still in its conjugate product; the top's is the phasor valid
input (RR-9, run 024).

Slack by group
--------------

Worst sign-off slack of each group in ns, from sign-off's timing tables by
``scripts/slack_groups.py``, with 2.2's in parentheses (its release run,
``make release-2.2``; the top is its ECO top).

============================================  ==============  ==============  ==========  =========
Group                                         Setup slow      Hold fast       Setup fast  Hold slow
                                              (2.2)           (2.2)
============================================  ==============  ==============  ==========  =========
``pdc_top`` ``phasor_*``                      +0.246 (0.246)  +0.168 (0.185)  +1.265      +0.522
``pdc_top`` ``phase_*``                       +1.169 (0.338)  +0.230 (0.180)  +2.637      +0.691
``pdc_top`` AXI handshakes through the slave  +0.690 (0.735)  +0.229 (0.227)  +1.274      +0.657
``pdc_top`` memory reads                      +0.413 (0.442)  +1.805 (1.848)  +4.563      +5.180
``pdc_top`` memory inputs                     +2.852 (2.770)  +0.138 (0.096)  +5.390      +0.388
``pdc_top`` clock gate enables                +0.596 (0.715)  +0.191 (0.210)  +1.392      +0.638
``pdc_top`` partition pins in                 +1.472 (1.645)  +0.307 (0.363)  +4.178      +1.008
``pdc_top`` partition pins out                +2.452 (2.480)  +0.329 (0.195)  +4.187      +1.076
``pdc_top`` all paths                         +0.246 (0.246)  +0.131 (0.089)  +1.265      +0.377
``pdc_chan`` ``in_*``                         +1.158 (1.040)  +0.170 (0.139)  +1.774      +0.392
``pdc_chan`` ``out_*``                        +2.279 (2.592)  +0.170 (0.154)  +3.469      +0.546
``pdc_chan`` memory reads                     +0.454 (0.539)  +1.843 (1.803)  +4.586      +5.245
``pdc_chan`` memory inputs                    +2.910 (3.158)  +0.143 (0.105)  +5.436      +0.414
``pdc_chan`` clock gate enables               +3.966 (4.172)  +0.375 (0.277)  +5.877      +1.038
``pdc_chan`` all paths                        +0.123 (0.160)  +0.138 (0.100)  +1.774      +0.392
============================================  ==============  ==============  ==========  =========

Power by class and module
-------------------------

``scripts/power_breakdown.py`` on this run's power tables and on those of
run 023, both on the workload at the typical corner. The inverters that stand
in for Q_N count as synthesized logic (1,056 in the partition, 1,870 at the
top). The top's registers and counters (``u_regs``) fell from 1.447 to
0.242 mW with the counter gates.

Partition, by class (mW, cells in parentheses)

=====================  ===================  ===================  ========
Class                  2.3                  2.2                  Change
=====================  ===================  ===================  ========
Sequential             16.442 (1892)        22.974 (1892)          -6.532
Clock buffer           3.453 (386)          3.959 (431)            -0.507
Clock gate             0.184 (32)           0.188 (32)             -0.005
Synthesized logic      12.251 (21673)       12.099 (20674)         +0.152
Repair buffer          1.895 (2036)         2.016 (2031)           -0.121
Hold buffer            0.096 (222)          0.006 (12)             +0.089
Port buffer            0.114 (196)          0.140 (196)            -0.025
=====================  ===================  ===================  ========

Partition, largest modules without memories (mW)

==================================  ========  ========
Module                                   2.3       2.2
==================================  ========  ========
(synthesis: unnamed)                  11.537    11.962
``gen_lane[0].u_lane.u_cordic``        4.505     6.003
``gen_lane[1].u_lane.u_cordic``        4.466     5.929
(flow: clock buffer)                   3.453     3.959
(flow: repair buffer)                  1.895     2.016
``gen_lane[1].u_lane (own)``           1.503     2.076
``gen_lane[0].u_lane (own)``           1.438     2.133
``gen_lane[1].u_lane.u_product``       1.304     1.765
``gen_lane[0].u_lane.u_product``       1.274     1.756
``gen_lane[0].u_lane.u_amp_track``     0.595     0.950
(pdc_chan own)                         0.586     0.620
``gen_lane[1].u_lane.u_amp_track``     0.514     0.676
==================================  ========  ========

Top, by class (mW, cells in parentheses)

=====================  ===================  ===================  ========
Class                  2.3                  2.2                  Change
=====================  ===================  ===================  ========
Sequential             27.785 (3368)        39.788 (3368)         -12.003
Clock buffer           7.029 (712)          6.842 (663)            +0.187
Clock gate             0.215 (48)           0.206 (41)             +0.009
Synthesized logic      12.322 (26002)       11.631 (24131)         +0.691
Repair buffer          6.448 (3333)         6.726 (3696)           -0.278
Hold buffer            0.528 (882)          0.624 (1049)           -0.096
Port buffer            0.637 (457)          0.601 (459)            +0.036
=====================  ===================  ===================  ========

Top, largest modules without memories (mW)

=======================================  ========  ========
Module                                        2.3       2.2
=======================================  ========  ========
(synthesis: unnamed)                       10.835    11.389
(flow: clock buffer)                        7.018     6.827
(flow: repair buffer)                       6.448     6.724
``u_core.g_lane[0].u_divider``              4.245     5.483
``u_core.g_lane[1].u_divider``              4.183     5.387
``u_core (own)``                            3.567     4.638
``u_core.g_lane[1].u_weighted_sum``         2.149     2.603
``u_core.g_lane[0].u_weighted_sum``         2.137     2.796
``u_core.g_lane[0].u_reference_select``     1.606     2.203
``u_core.g_lane[1].u_reference_select``     1.509     2.147
``u_core.g_lane[0]``                        1.051     1.391
``u_core.g_lane[1]``                        1.028     1.358
=======================================  ========  ========


Own checks
----------

``make equiv floorplan-check scan-sim xcheck tm2 flat proof check-faults``
followed inside the same ``make signoff``:

- equivalence: both routed netlists equal to their RTL (``EQUIVALENT (exit 0)``
  at each level, the partition a box at the top);
- floorplan check: 0 failed at both levels (utilization 63.8 % and 61.1 % for
  the logic, every spare at 2.2's place and FIXED, farthest point 148.1 and
  149.5 um, 4 and 24 chains, every scan flop on ``scan_en``);
- scan shift simulation of the final netlists: 4 chains of 473 in the
  partition and 24 at the top (16 through the partitions, longest 473), 1,452
  bits shifted through each;
- four-state reset check: 2 passed, 0 failed, on the RTL of both levels;
- TopMetal2 spacing: no violation (closest 6.000 um at the top);
- flat timing in the four placements: +0.123 ns setup, +0.131 ns hold
  (doc/budgets.rst, Release 2.3);
- proofs: the normalizer, the high-pass limit and the configuration path
  against 2.2's patched RTL pass, and each fails on its broken copies.

The fault tests of the own checks (``make check-faults``, the last step) and
the stricter antenna deck were still running when this record was written;
run 026 gives their results here and in the release run.

Pictures
--------

doc/img/pdc_chan.png and doc/img/pdc_top.png show the routed levels, and
doc/img/pdc_chan_spares_decap.png and doc/img/pdc_top_spares_decap.png the
spare groups and the decap, all from these layouts (``make images``).

Not run here
------------

The hand-off and its read-back ran in the release run (run 026). Dynamic
drop and metal fill are not analysed.
