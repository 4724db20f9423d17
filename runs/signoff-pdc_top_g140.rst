Sign-off of the top pdc_top_g140
================================

The top of release 2.3 was signed off whole at 7.143 ns (``clk``) and
14.286 ns (``axi_clk``) with eight jobs and ``--record``, from the routed
layout of commit 28b24c1 (final.def 704f4997e590bdaa, final.gds
c79fd3f7e420139b, with 22 spare groups and 20,191 decap cells), after the
partition's run (runs/signoff-pdc_chan_g140.rst), whose report it read for
the partitions' power. The run took 52 minutes and wrote its figures to
runs/signoff.csv. The kit's extra DRC rules ran. The power is that of the
top's workload, with each partition counted at its own workload run. The
record of the release is runs/025-both-2.3-signoff.rst.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    6 of 6 items passed, 43 s
   PASS  placement    3 of 3 items passed, 226 s
   PASS  equiv        6 of 6 items passed, 231 s
   PASS  bench        16 of 16 items passed, 258 s
   PASS  grid         7 of 7 items passed, 262 s
   PASS  antenna      1 of 1 items passed, 273 s
   PASS  crossings    5 of 5 items passed, 280 s
   PASS  coverage     3 of 3 items passed, 796 s
   PASS  routing      6 of 6 items passed, 875 s
   PASS  lvs          11 of 11 items passed, 1195 s
   PASS  macros       11 of 11 items passed, 1228 s
   PASS  power        4 of 4 items passed, 1257 s
   PASS  parasitics   3 of 3 items passed, 1287 s
   PASS  electrical   19 of 19 items passed, 1287 s
   PASS  slack        45 of 45 items passed, 1288 s
   PASS  corners      12 of 12 items passed, 1289 s
   PASS  ir           2 of 2 items passed, 1439 s
   PASS  gatesim      24 of 24 items passed, 1452 s
   PASS  constrained  19 of 19 items passed, 1475 s
   PASS  clocks       16 of 16 items passed, 1475 s
   PASS  exceptions   3 of 3 items passed, 1475 s
   PASS  sdc          21 of 21 items passed, 1476 s
   PASS  rtl          7 of 7 items passed, 1522 s
   PASS  mutants      2 of 2 items passed, 1847 s
   PASS  drc          3 of 3 items passed, 3104 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pdc_top_g140: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures written to the record:

.. code-block:: text

    figures: bench_latency_cycles=28 bench_bins_per_cycle=2 bench_cycles=3793 synth_cells=28255
    die_area_um2=6.3528e+06 core_area_um2=5.9318e+06 cell_area_um2=5.2576e+05 wire_length_um=2.4079e+06
    power_mw=336.3 period_ns=7.143 setup_slack_ns=0.24618 hold_slack_ns=0.13086 timed_endpoints=16151
    exceptions=6 excepted_endpoints=1568 max_delays_ns=47.143 logic_power_mw=54.974
