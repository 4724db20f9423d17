Sign-off of the partition pdc_chan_g140
=======================================

The partition of release 2.0 was signed off whole at 7.143 ns with eight jobs
and ``--record``, from the routed layout and configuration of commit 68845c9
(final.def e740740c1b2540fb, the layout of commit 7573907, with a GDS written
without dates). The run took 11 minutes and wrote its figures to
runs/signoff.csv. The kit's extra DRC rules ran. The record of the release is
runs/016-both-g140-signoff.rst.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  bench        12 of 12 items passed, 9 s
   PASS  structure    7 of 7 items passed, 12 s
   PASS  placement    3 of 3 items passed, 14 s
   PASS  antenna      1 of 1 items passed, 22 s
   PASS  grid         7 of 7 items passed, 25 s
   PASS  crossings    2 of 2 items passed, 26 s
   PASS  equiv        6 of 6 items passed, 46 s
   PASS  parasitics   3 of 3 items passed, 46 s
   PASS  corners      12 of 12 items passed, 47 s
   PASS  electrical   19 of 19 items passed, 47 s
   PASS  slack        42 of 42 items passed, 48 s
   PASS  coverage     3 of 3 items passed, 52 s
   PASS  macros       11 of 11 items passed, 57 s
   PASS  constrained  19 of 19 items passed, 76 s
   PASS  clocks       10 of 10 items passed, 76 s
   PASS  exceptions   3 of 3 items passed, 76 s
   PASS  sdc          20 of 20 items passed, 77 s
   PASS  gatesim      18 of 18 items passed, 104 s
   PASS  power        3 of 3 items passed, 104 s
   PASS  routing      6 of 6 items passed, 134 s
   PASS  ir           2 of 2 items passed, 141 s
   PASS  mutants      2 of 2 items passed, 154 s
   PASS  rtl          7 of 7 items passed, 192 s
   PASS  lvs          11 of 11 items passed, 218 s
   PASS  drc          3 of 3 items passed, 592 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pdc_chan_g140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures written to the record:

.. code-block:: text

    figures: bench_cycles=1970 bench_pairs_checked=1792 bench_latency_cycles=15 bench_shots_seen=7
    bench_faded_bins=1262 bench_idle_addresses=178 synth_cells=23321 die_area_um2=1.0768e+06
    core_area_um2=1.0588e+06 cell_area_um2=3.6376e+05 wire_length_um=1.1499e+06 power_mw=59.236
    period_ns=7.143 setup_slack_ns=0.14099 hold_slack_ns=0.10094 timed_endpoints=8474 exceptions=4
    excepted_endpoints=0
