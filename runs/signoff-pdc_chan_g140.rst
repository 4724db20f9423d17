Sign-off of the partition pdc_chan_g140
=======================================

The partition of release 2.5 was signed off whole at 7.143 ns with eight jobs
and --record, by make signoff at commit 09b5fef (2026-12-28, 01:43 to 02:00
UTC), from the routed layout (final.def 2f9a59e8bec3cbda) and its filled GDS
(final.gds 75b025aa0f4eecf1), which later commits left unchanged. The record
of the release is runs/034-both-2.5-signoff.rst.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  bench        13 of 13 items passed, 7 s
   PASS  coverage     3 of 3 items passed, 8 s
   PASS  placement    3 of 3 items passed, 21 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  grid         7 of 7 items passed, 29 s
   PASS  antenna      1 of 1 items passed, 36 s
   PASS  crossings    2 of 2 items passed, 42 s
   PASS  parasitics   3 of 3 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 72 s
   PASS  corners      12 of 12 items passed, 74 s
   PASS  electrical   19 of 19 items passed, 75 s
   PASS  slack        42 of 42 items passed, 76 s
   PASS  macros       11 of 11 items passed, 81 s
   PASS  exceptions   3 of 3 items passed, 117 s
   PASS  constrained  19 of 19 items passed, 118 s
   PASS  clocks       10 of 10 items passed, 118 s
   PASS  sdc          20 of 20 items passed, 120 s
   PASS  gatesim      20 of 20 items passed, 174 s
   PASS  power        3 of 3 items passed, 223 s
   PASS  rtl          7 of 7 items passed, 259 s
   PASS  routing      6 of 6 items passed, 276 s
   PASS  mutants      2 of 2 items passed, 280 s
   PASS  ir           2 of 2 items passed, 321 s
   PASS  lvs          11 of 11 items passed, 351 s
   PASS  drc          3 of 3 items passed, 813 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pdc_chan_g140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures written to the record:

.. code-block:: text

    figures: bench_cycles=3792 bench_pairs_checked=3584 bench_latency_cycles=15 bench_shots_seen=7
    bench_faded_bins=150 bench_idle_addresses=1 synth_cells=23321 die_area_um2=1.0768e+06
    core_area_um2=1.0588e+06 cell_area_um2=4.3119e+05 wire_length_um=1.0848e+06 power_mw=65.517
    period_ns=7.143 setup_slack_ns=0.31162 hold_slack_ns=0.099768 timed_endpoints=8474 exceptions=4
    excepted_endpoints=0 logic_power_mw=38.373
