Sign-off of the ECO top pdc_top-eco1
====================================

The ECO top of release 1.1 was signed off whole with eight jobs, with the
configuration signoff/pdc_top_eco1.toml, the routed ECO layout of run 013
(DEF f1350033f182ddbd) and the patched sources of commit 42a5417. Its [frozen]
table compared the layout with the routed top of 1.0 (DEF 97fd937e9ead3de0).
It read the partition's abstract, timing views and passing report. The run
took 28 minutes, the kit's extra DRC rules included, and wrote its figures
to runs/signoff.csv (--record).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    6 of 6 items passed, 69 s
   PASS  placement    3 of 3 items passed, 116 s
   PASS  equiv        6 of 6 items passed, 160 s
   PASS  frozen       7 of 7 items passed, 175 s
   PASS  crossings    5 of 5 items passed, 175 s
   PASS  antenna      1 of 1 items passed, 194 s
   PASS  parasitics   3 of 3 items passed, 201 s
   PASS  electrical   19 of 19 items passed, 202 s
   PASS  corners      12 of 12 items passed, 203 s
   PASS  slack        45 of 45 items passed, 203 s
   PASS  bench        16 of 16 items passed, 364 s
   PASS  constrained  19 of 19 items passed, 367 s
   PASS  grid         7 of 7 items passed, 374 s
   PASS  clocks       16 of 16 items passed, 376 s
   PASS  exceptions   3 of 3 items passed, 380 s
   PASS  sdc          21 of 21 items passed, 421 s
   PASS  routing      6 of 6 items passed, 467 s
   PASS  coverage     3 of 3 items passed, 510 s
   PASS  macros       11 of 11 items passed, 519 s
   PASS  gatesim      24 of 24 items passed, 537 s
   PASS  power        4 of 4 items passed, 540 s
   PASS  ir           2 of 2 items passed, 690 s
   PASS  lvs          11 of 11 items passed, 711 s
   PASS  rtl          7 of 7 items passed, 739 s
   PASS  mutants      2 of 2 items passed, 964 s
   PASS  drc          3 of 3 items passed, 1653 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared

   SIGNOFF PASS pdc_top-eco1: 31 passed; not applicable: rebuilt, faults, record

Figures written to the record:

.. code-block:: text

   figures: bench_latency_cycles=28 bench_bins_per_cycle=2 bench_cycles=3793 synth_cells=27808 die_area_um2=6.3528e+06 core_area_um2=5.9318e+06 cell_area_um2=5.2345e+05 wire_length_um=2.5035e+06 power_mw=315.8 period_ns=7.692 setup_slack_ns=0.20734 hold_slack_ns=0.084386 timed_endpoints=16137 exceptions=6 excepted_endpoints=1554 max_delays_ns=47.692
