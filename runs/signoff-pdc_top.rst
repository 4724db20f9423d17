Sign-off of the top pdc_top
===========================

The top was signed off from the routed database of the layout flow on 25 December 2026, with four
jobs at a time. The whole run was stopped after 29 minutes, while the kit's extra DRC rules still ran
on the 6.65 mm2 die. The checks it had not finished were then run again with the extra rules left out
of the top (as a release of over 10,000 cells does). gatesim and mutants were not run again, since
they could not end in the time left.

Runs
----

==========================  ==============  ============  ============  ==========================================
Run                         Started (UTC)   final.def     final.gds     Verdict
==========================  ==============  ============  ============  ==========================================
build/signoff_top_cross     20:29           d4542e49      (not read)    crossings: 1807 unlisted, then PASS
build/signoff_top_full      20:32           d4542e49      1c2d8e91      stopped at 21:01, see below
build/signoff_top_rest      21:01           f86984d6      64ae6079      placement, coverage pass; rest unfinished
==========================  ==============  ============  ============  ==========================================

The whole run had finished these checks when it was stopped:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 22 s
   PASS  placement    3 of 3 items passed, 82 s
   PASS  antenna      1 of 1 items passed, 103 s
   PASS  crossings    5 of 5 items passed, 220 s
   PASS  routing      6 of 6 items passed, 344 s
   PASS  grid         7 of 7 items passed, 508 s
   PASS  parasitics   3 of 3 items passed, 553 s
   PASS  electrical   19 of 19 items passed, 553 s
   PASS  slack        45 of 45 items passed, 553 s
   PASS  corners      12 of 12 items passed, 553 s
   PASS  bench        15 of 15 items passed, 677 s
   ERROR lvs          11 of 12 items passed, 683 s
           error inside/pdc_chan: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   PASS  rtl          7 of 7 items passed, 751 s
   PASS  constrained  19 of 19 items passed, 919 s
   PASS  clocks       16 of 16 items passed, 919 s
   PASS  exceptions   3 of 3 items passed, 919 s
   PASS  sdc          21 of 21 items passed, 920 s
   PASS  equiv        6 of 6 items passed, 1010 s

It wrote no report.json, so the slack below comes from the timing reports. The partition is timed by
its Liberty views, not flat.

=================  ==============  ==============  ==============
Mode               slow, setup     typical, hold   fast, hold
=================  ==============  ==============  ==============
func               0.508 ns        0.134 ns        0.073 ns
shift              26.05 ns        0.134 ns        0.073 ns
=================  ==============  ==============  ==============

The second run passed placement, coverage, power and ir, and failed macros:

.. code-block:: text

   FAIL  macros       10 of 11 items passed, 1847 s
           fail model/pdc_chan: 9 differences from the LEF: only the model has in_addr[0], only the model has in_addr[1], only the model has in_addr[2], only the model has in_addr[3], only the model has in_addr[4] and 4 more
   PASS  power        4 of 4 items passed, 1871 s
   PASS  ir           2 of 2 items passed, 1921 s

Its drc (front and back rules, in tiles) ran for over 30 minutes, and levels, goals and record were
still waiting behind it when the run was stopped at 21:39. The power of the partitions in that figure
rests on their Liberty views, so power and drop are estimates. The workload's run for power printed a latency of 28 cycles and 2.000 bins
per cycle.

Cause and fix
-------------

The first crossings run found 1807 crossings with no entry, nearly all of them register reads and
writes between clk and axi_clk. axi_clk is divided from the source of clk outside the block and rises
with it, so the two clocks were declared related. The remaining crossings are the two reset pins and
the AXI reset, which is also sampled as data by u_reset.u_axi_up_sync. They were listed (a
synchroniser entry for the sampling, reset entries for both pins, in the functional mode). The
core-up status into u_slave.u_core_up_sync is then a timed path between related clocks, and an entry
for it matches nothing. Scan was listed under ``[[inserted]]`` as at the partition.

lvs fails on inside/pdc_chan because no partition run has passed drc and lvs on the partition GDS that
the top merges. The partition's last whole run ended open on the GDS streamed at 20:13, but the flow
streamed the partition again at 20:22, 20:29 and 20:44 while the top was being signed off. The fix is
to stop the flow, run the partition whole, and then the top, on one pair of layouts.

levels and record were not reached, but both must fail as things stand. The partition's report gives
final.gds 320a3d28 (hashed when the run ended, although its drc and lvs read the GDS of 20:13), and the
top now merges 8ae36838. runs/signoff.csv holds no row for pdc_top, because the top has had no whole
run with ``--record``.

macros fails because the partition RTL gained the pair address input in_addr[8:0] at 21:22, after
the partition layout whose LEF the top read. Both levels need a new layout from that RTL.

Note also that u_slave.u_core_up_sync.stage1 is a scan flop on a chain (in final.v its Q drives the
scan input of the next flop). The architecture keeps synchronizer flops off the chains. The flow's
scan swap leaves out only the flops inside pdc_reset_sync and pdc_reset_ctrl, and the core-up
synchronizer has been a pdc_sync_2ff inside the AXI slave since the wrapper was introduced. No check
fails on it, because the clocks are related.

Not run or not judged
---------------------

gatesim and mutants were not finished at the top. The kit's extra DRC rules were left out at the top.
frozen and rebuilt have nothing to judge. Flat timing across both levels is the project's own script
and was not part of these runs.
