Sign-off of the top pdc_top_g140
================================

The top of release 2.5 was signed off whole at 7.143 ns with eight jobs,
--record and the kit's density rules, at commit 2675435 (2026-12-28, 03:11 to
03:42 UTC), from the routed layout (final.def 5c6819a149dc1e56) and its filled
GDS, which holds the four filled partitions, after the partition's run of
runs/signoff-pdc_chan_g140.rst. DRC took 30 of its 31 minutes. The record of
the release is runs/034-both-2.5-signoff.rst.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  placement    3 of 3 items passed, 188 s
   PASS  antenna      1 of 1 items passed, 205 s
   PASS  grid         7 of 7 items passed, 229 s
   PASS  equiv        6 of 6 items passed, 234 s
   PASS  electrical   19 of 19 items passed, 341 s
   PASS  parasitics   3 of 3 items passed, 342 s
   PASS  slack        45 of 45 items passed, 442 s
   PASS  corners      12 of 12 items passed, 444 s
   PASS  crossings    5 of 5 items passed, 502 s
   PASS  routing      6 of 6 items passed, 669 s
   PASS  coverage     3 of 3 items passed, 671 s
   PASS  power        4 of 4 items passed, 708 s
   PASS  clocks       16 of 16 items passed, 740 s
   PASS  constrained  19 of 19 items passed, 740 s
   PASS  exceptions   3 of 3 items passed, 740 s
   PASS  sdc          21 of 21 items passed, 740 s
   PASS  macros       11 of 11 items passed, 773 s
   PASS  bench        16 of 16 items passed, 775 s
   PASS  ir           2 of 2 items passed, 804 s
   PASS  lvs          11 of 11 items passed, 842 s
   PASS  gatesim      24 of 24 items passed, 866 s
   PASS  rtl          7 of 7 items passed, 918 s
   PASS  mutants      2 of 2 items passed, 1303 s
   PASS  drc          3 of 3 items passed, 1811 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pdc_top_g140: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures written to the record:

.. code-block:: text

    figures: bench_latency_cycles=28 bench_bins_per_cycle=2 bench_cycles=3793 synth_cells=28010
    die_area_um2=6.3528e+06 core_area_um2=5.9318e+06 cell_area_um2=6.2713e+05 wire_length_um=2.5732e+06
    power_mw=358.24 period_ns=7.143 setup_slack_ns=0.20153 hold_slack_ns=0.12153 timed_endpoints=16169
    exceptions=6 excepted_endpoints=1574 max_delays_ns=47.143 logic_power_mw=61.162
