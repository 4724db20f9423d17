Run 034: release 2.5 signed off
===============================

``make signoff SIGNOFF_FLAGS=--record`` built both levels from an empty
build folder at commit 09b5fef (2026-12-28, from 01:19 UTC) with the flow
of run 033, and signed the partition off (SIGNOFF PASS, 29 checks). The
top's sign-off then failed one density rule:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1993 s
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1543.44, 1029.00) in pdc_top
   Metal2     Density % = 34.32%  [Min = 35.00%,  Max = 60.00%]

The top's Metal2 fill now starts with squares of the kit's largest fill
width (commit 2675435), which gave 35.09 %. The partition's GDS and both
DEFs stayed byte for byte as they were (partition DEF 2f9a59e8bec3cbda, GDS
75b025aa0f4eecf1; top DEF 5c6819a149dc1e56), so the partition's sign-off
stands, and the rest of ``make signoff`` ran again at commit 2675435 and
after: the top's sign-off with ``--record`` and eight jobs, then the own
checks in the recipe's order, from 03:11 UTC. The top's GDS is a05e6d0d85a10550. Both
DEFs equal those of trial w2 of run 033. The excerpts are
runs/signoff-pdc_chan_g140.rst and runs/signoff-pdc_top_g140.rst.

.. code-block:: text

   SIGNOFF PASS pdc_chan_g140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pdc_top_g140: 30 passed; not applicable: frozen, rebuilt, faults, record

Own checks
----------

==========================  =================================================================
Check                       Result
==========================  =================================================================
make equiv                  both levels EQUIVALENT (exit 0)
make floorplan-check        0 failed at both levels; utilization 69.2 % and 71.6 % (with
                            spares 70.2 % and 72.5 %) listed in tb/pending
make scan-sim               every chain of both levels shifts (4 of 473; 24, longest 468)
make xcheck                 the four-state reset check passes at both levels
make tm2                    no TopMetal2 spacing under 5 um beside a wide line
make flat                   setup +0.202 ns, hold +0.100 ns in the four placements
make fill-timing            PASS: setup +0.325 / +0.212 ns and hold +0.104 / +0.121 ns with the fill (partition / top), flat +0.212 / +0.104 ns; without fill sign-off's figures
make xtalk                  PASS: setup +0.035 / +0.193 / +0.035 ns and hold +0.075 / +0.118 / +0.075 ns under the bound (partition, top, flat); with every factor at one, sign-off's slack
make glitch                 PASS: 24.77 % (partition) and 24.59 % (top) at most after simulation
make em                     FAIL: the gate on the activity at the top, 94.000 mW in its timer against sign-off's 96.159 mW; every shape under its limit, 0.520 at worst (top Metal1 rail), 0.197 in the partition
make fill-repeat            the partition's fill repeats byte for byte (75b025aa0f4eecf1)
make proof                  normalizer and high-pass proofs pass, the high-pass fault fails
make check-faults           every fault case passes (floorplan, scan, reset, TopMetal2, strict
                            antenna, decap, GDS layers, fill timing, crosstalk, glitch)
                            except em_fault's narrow strap: caught (5.984 of its limit)
                            but with the activity gate's problem beside it (below). The
                            fill timing fault was strengthened (commit ef90566)
make pins-check             205 and 488 pins, the die areas and the partition's LEF pins
                            as 2.4's (8d72f134525ab141 and 704f4997e590bdaa, rebuilt)
make bench-lanes1           lanes1 and axi_ready pass
==========================  =================================================================

The electromigration check computes its currents from sign-off's power of
each instance, and holds its own timer's typical power within 2 % of
sign-off's to show that the activity was applied. The partition's timer
gives 65.356 mW against 65.517 mW; the top's 94.000 mW against 96.159 mW:

.. code-block:: text

   problem: pdc_top: the timer's typical power 94.000 mW is not sign-off's 96.159 mW
   em: FAIL, 1 problem

The difference lies in 1,492 instances, most of them ``sg13g2_buf_2``
buffers of the repairs (``rebuffer*``, ``load_slew*``), which the timer
prices at no internal or switching power although sign-off's activity file
holds their pins' activity (``rebuffer2387.A``, 0.33 a cycle); 94 instances
are priced higher, by 1.6 uW in all. A probe of the session found that the
timer takes no activity on such a pin at all: ``rebuffer2387/A``, on the
path from a partition's ``out_mant`` into the top's input register, reads
an activity of 0, "unknown", even after ``sta::set_power_pin_activity`` on
it directly. Why is not yet found, so the check stays failed and
``em:pdc_top`` stands in ``tb/pending``. The grid figures below are those
the check wrote, on sign-off's power:

.. code-block:: text

   level     cycles  valid  valid_edges  scale   signoff_typ_mW  timer_typ_mW  dyn_typ_x1.21_mW  dyn_fast_mW  dyn_used_mW  leak_hot_mW  total_mW  current_mA
   pdc_chan  3792    3583   2.0          1.0583  65.517          65.356        79.261            81.637       82.039       0.066        86.889    65.83
   pdc_top   3793    3583   2.0          1.0586  96.159          94.000        116.334           116.460      120.034      0.091        474.715   359.63
   pdc_top   Metal1            0.5200  0.229       0.440 um    0.440     VSS  ring             rail VSS (rail), (167.450, 1001.700) to (167.710, 1001.700)
   pdc_top   TopMetal2         0.1211  19.370      10.000 um   160.000   VDD  ring             strap VDD (strap), (2960.540, 1641.580) to (2973.320, 1641.580)

The top's static drop with the feed points and the partitions' power, from
sign-off's ir logs (VDD and VSS):

.. code-block:: text

   Worstcase IR drop: 5.70e-03 V   Percentage drop  : 0.48 %
   Worstcase IR drop: 6.40e-03 V   Percentage drop  : 0.53 %

Crosstalk bound, from ``make xtalk``:

.. code-block:: text

   pdc_chan  func   setup at slow  0.312    0.312       0.035   -0.276  pass
   pdc_chan  func   hold at fast   0.100    0.100       0.075   -0.025  pass
   pdc_top   func   setup at slow  0.202    0.202       0.193   -0.008  pass
   pdc_top   func   hold at fast   0.122    0.122       0.118   -0.003  pass
   flat       all    setup at slow  0.212     0.035  -0.177  pass
   flat       all    hold at fast   0.104     0.075  -0.029  pass
   slow: 773 partition nets couple to top wires across an outline, 26.6 fF in all as bounded

The top's mutation check left one survivor beyond the normalizer's, an
address mutant of the partition that the top cannot reach; the partition's
bench fails on it (doc/design_review.rst, Mutant survivors).

``make handoff handoff-readback`` built the hand-off views and read them back
in static timing: the netlist with the handed-over SPEF gives sign-off's
slack at every corner and mode (setup +0.2015 ns at slow, hold +0.1215 ns at
fast). Not run: ``make antenna-strict`` (the stricter antenna deck).
