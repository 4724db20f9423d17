Sign-off of the partition pdc_chan_g140
=======================================

The partition of release 2.1 was signed off whole at 7.143 ns with seven
jobs and ``--record``, from the routed layout of commit 56a6c87 (final.def
a82f721f8f8ff097, with 16 spare groups and 13,253 decap cells). The run took
13 minutes and wrote its figures to runs/signoff.csv. The kit's extra DRC
rules ran. The record of the release is runs/019-both-2.1-signoff.rst.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  bench        12 of 12 items passed, 12 s
   PASS  placement    3 of 3 items passed, 22 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  antenna      1 of 1 items passed, 33 s
   PASS  coverage     3 of 3 items passed, 56 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  crossings    2 of 2 items passed, 59 s
   PASS  equiv        6 of 6 items passed, 59 s
   PASS  parasitics   3 of 3 items passed, 66 s
   PASS  corners      12 of 12 items passed, 67 s
   PASS  electrical   19 of 19 items passed, 67 s
   PASS  slack        42 of 42 items passed, 67 s
   PASS  exceptions   3 of 3 items passed, 125 s
   PASS  clocks       10 of 10 items passed, 128 s
   PASS  constrained  19 of 19 items passed, 128 s
   PASS  sdc          20 of 20 items passed, 129 s
   PASS  macros       11 of 11 items passed, 145 s
   PASS  gatesim      18 of 18 items passed, 148 s
   PASS  power        3 of 3 items passed, 168 s
   PASS  routing      6 of 6 items passed, 247 s
   PASS  ir           2 of 2 items passed, 269 s
   PASS  rtl          7 of 7 items passed, 270 s
   PASS  lvs          11 of 11 items passed, 282 s
   PASS  mutants      2 of 2 items passed, 298 s
   PASS  drc          3 of 3 items passed, 731 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pdc_chan_g140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures written to the record:

.. code-block:: text

    figures: bench_cycles=1970 bench_pairs_checked=1792 bench_latency_cycles=15 bench_shots_seen=7
    bench_faded_bins=1262 bench_idle_addresses=178 synth_cells=23321 die_area_um2=1.0768e+06
    core_area_um2=1.0588e+06 cell_area_um2=3.7077e+05 wire_length_um=1.15e+06 power_mw=59.403
    period_ns=7.143 setup_slack_ns=0.15971 hold_slack_ns=0.099792 timed_endpoints=8474 exceptions=4
    excepted_endpoints=0
