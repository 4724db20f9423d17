Sign-off of the top pdc_top_g140
================================

The top of release 2.1 was signed off whole at 7.143 ns (``clk``) and 14.286
ns (``axi_clk``) with eight jobs and ``--record``, from the routed layout of
commit 56a6c87 (final.def a4bf84de2c1354ad, with 22 spare groups and 19,150
decap cells), after the partition's recorded run. The run took 27 minutes
beside other runs and wrote its figures to runs/signoff.csv. The kit's extra
DRC rules ran. The record of the release is runs/019-both-2.1-signoff.rst.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    6 of 6 items passed, 22 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  placement    3 of 3 items passed, 107 s
   PASS  crossings    5 of 5 items passed, 108 s
   PASS  bench        16 of 16 items passed, 112 s
   PASS  grid         7 of 7 items passed, 123 s
   PASS  antenna      1 of 1 items passed, 132 s
   PASS  routing      6 of 6 items passed, 447 s
   PASS  coverage     3 of 3 items passed, 450 s
   PASS  parasitics   3 of 3 items passed, 488 s
   PASS  electrical   19 of 19 items passed, 489 s
   PASS  slack        45 of 45 items passed, 489 s
   PASS  corners      12 of 12 items passed, 489 s
   PASS  power        4 of 4 items passed, 512 s
   PASS  clocks       16 of 16 items passed, 568 s
   PASS  constrained  19 of 19 items passed, 568 s
   PASS  exceptions   3 of 3 items passed, 568 s
   PASS  sdc          21 of 21 items passed, 569 s
   PASS  macros       11 of 11 items passed, 609 s
   PASS  ir           2 of 2 items passed, 677 s
   PASS  lvs          11 of 11 items passed, 686 s
   PASS  gatesim      24 of 24 items passed, 691 s
   PASS  rtl          7 of 7 items passed, 739 s
   PASS  mutants      2 of 2 items passed, 994 s
   PASS  drc          3 of 3 items passed, 1571 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pdc_top_g140: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures written to the record:

.. code-block:: text

    figures: bench_latency_cycles=28 bench_bins_per_cycle=2 bench_cycles=3793 synth_cells=27984
    die_area_um2=6.3528e+06 core_area_um2=5.9318e+06 cell_area_um2=5.3972e+05
    wire_length_um=2.4818e+06 power_mw=339.03 period_ns=7.143 setup_slack_ns=0.24641
    hold_slack_ns=0.089016 timed_endpoints=16137 exceptions=6 excepted_endpoints=1554
    max_delays_ns=47.143
