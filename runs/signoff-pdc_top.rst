Sign-off of the top pdc_top
===========================

The top was signed off whole on the final outline, with eight jobs, right after the partition, from the routed layout of commit f3d5030 and the configuration, bench and RTL of commit c5f1c44. It read the partition's abstract and timing views and the partition's passing report. The run took 25 minutes, the kit's extra DRC rules included, and wrote its figures to runs/signoff.csv (--record).

The record of the layouts and of the deciding runs is runs/008-both-final-outline.rst.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    6 of 6 items passed, 29 s
   PASS  crossings    5 of 5 items passed, 139 s
   PASS  grid         7 of 7 items passed, 144 s
   PASS  antenna      1 of 1 items passed, 161 s
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  placement    3 of 3 items passed, 218 s
   PASS  bench        16 of 16 items passed, 219 s
   PASS  parasitics   3 of 3 items passed, 260 s
   PASS  electrical   19 of 19 items passed, 261 s
   PASS  corners      12 of 12 items passed, 261 s
   PASS  slack        45 of 45 items passed, 262 s
   PASS  coverage     3 of 3 items passed, 458 s
   PASS  routing      6 of 6 items passed, 462 s
   PASS  constrained  19 of 19 items passed, 515 s
   PASS  exceptions   3 of 3 items passed, 516 s
   PASS  clocks       16 of 16 items passed, 516 s
   PASS  sdc          21 of 21 items passed, 516 s
   PASS  macros       11 of 11 items passed, 531 s
   PASS  power        4 of 4 items passed, 552 s
   PASS  gatesim      24 of 24 items passed, 562 s
   PASS  ir           2 of 2 items passed, 615 s
   PASS  lvs          11 of 11 items passed, 618 s
   PASS  rtl          7 of 7 items passed, 743 s
   PASS  mutants      2 of 2 items passed, 924 s
   PASS  drc          3 of 3 items passed, 1489 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared

   SIGNOFF PASS pdc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures written to the record:

.. code-block:: text

   figures: bench_latency_cycles=28 bench_bins_per_cycle=2 bench_cycles=3793 synth_cells=27623
   die_area_um2=6.3528e+06 core_area_um2=5.9318e+06 cell_area_um2=5.1987e+05 wire_length_um=2.4801e+06
   power_mw=315.6 period_ns=7.692 setup_slack_ns=0.26858 hold_slack_ns=0.084386 timed_endpoints=16137
   exceptions=6 excepted_endpoints=1554 max_delays_ns=47.692
