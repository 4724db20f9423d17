Sign-off of the ECO top pdc_top_g140-eco2
=========================================

The top of release 2.2, release 2.1's routed top with ECO 2 made in metal,
was signed off whole at 7.143 ns (``clk``) and 14.286 ns (``axi_clk``) with
eight jobs and ``--record`` (final.def a68a0bef74ff1b3c, final.gds
33c3b03429d44166, layout of commit 72b5bf3 with the patches of be4274a). The
partition is 2.1's, passed in build/signoff/pdc_chan_g140/report.json. The
run took 30 minutes beside ``make release-2.1`` and wrote its figures to
runs/signoff.csv. The kit's extra DRC rules ran. The record of the release is
runs/021-pdc_top-eco2.rst.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    6 of 6 items passed, 33 s
   PASS  frozen       14 of 14 items passed, 150 s
   PASS  antenna      1 of 1 items passed, 196 s
   PASS  placement    3 of 3 items passed, 208 s
   PASS  equiv        6 of 6 items passed, 209 s
   PASS  crossings    5 of 5 items passed, 217 s
   PASS  grid         7 of 7 items passed, 238 s
   PASS  parasitics   3 of 3 items passed, 268 s
   PASS  electrical   19 of 19 items passed, 269 s
   PASS  slack        45 of 45 items passed, 270 s
   PASS  corners      12 of 12 items passed, 270 s
   PASS  coverage     3 of 3 items passed, 433 s
   PASS  constrained  19 of 19 items passed, 500 s
   PASS  clocks       16 of 16 items passed, 500 s
   PASS  exceptions   3 of 3 items passed, 500 s
   PASS  sdc          21 of 21 items passed, 500 s
   PASS  bench        16 of 16 items passed, 574 s
   PASS  macros       11 of 11 items passed, 578 s
   PASS  routing      6 of 6 items passed, 605 s
   PASS  power        4 of 4 items passed, 632 s
   PASS  lvs          11 of 11 items passed, 824 s
   PASS  rtl          7 of 7 items passed, 829 s
   PASS  ir           2 of 2 items passed, 830 s
   PASS  gatesim      24 of 24 items passed, 852 s
   PASS  mutants      2 of 2 items passed, 1064 s
   PASS  drc          3 of 3 items passed, 1824 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pdc_top_g140-eco2: 31 passed; not applicable: rebuilt, faults, record

Items of the change:

.. code-block:: text

   frozen    ports, pins, pin_order, outline, base_layers, clock_tree: 0 changes
             layer/Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes
   goals     cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (each at most 0)
   equiv     3368 of 3368 registers' next states, 109 of 109 outputs, 1720 of 1720 macro
             inputs proved equal to the synthesised patched RTL
   routing   0 of 37401 signal nets open, 0 violations, 0 shorts, 0 nets above Metal5
   antenna   0 nets break an antenna rule
   lvs       compared 77183 instances, 39324 nets and 488 ports: 0 opens, 0 shorts
   drc       ran 862 KLayout rules, 0 markers
   slack     setup +0.246351 ns (slow), hold +0.089371 ns (fast)
   mutants   all 30 of 30 caught, control 20 of 20; coverage 100 % lines and branches

Figures written to the record:

.. code-block:: text

    figures: bench_latency_cycles=28 bench_bins_per_cycle=2 bench_cycles=3793 synth_cells=28109 
    die_area_um2=6.3528e+06 core_area_um2=5.9318e+06 cell_area_um2=5.3972e+05 wire_length_um=2.4845e+06 
    power_mw=339.03 period_ns=7.143 setup_slack_ns=0.24635 hold_slack_ns=0.089371 timed_endpoints=16137 
    exceptions=6 excepted_endpoints=1554 max_delays_ns=47.143
