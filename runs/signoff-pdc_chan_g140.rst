Sign-off of the partition pdc_chan_g140
=======================================

The partition of release 2.3 was signed off whole at 7.143 ns with eight
jobs and ``--record``, from the routed layout of commit 28b24c1 (final.def
8d72f134525ab141, final.gds 0dbb7c278e5aa021, with 16 spare groups and
12,979 decap cells). The run took 26 minutes beside the layouts of run 024
and wrote its figures to runs/signoff.csv. The kit's extra DRC rules ran.
The power is that of the run ``workload``. The record of the release is
runs/025-both-2.3-signoff.rst.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  bench        13 of 13 items passed, 16 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  placement    3 of 3 items passed, 48 s
   PASS  antenna      1 of 1 items passed, 66 s
   PASS  grid         7 of 7 items passed, 67 s
   PASS  coverage     3 of 3 items passed, 69 s
   PASS  crossings    2 of 2 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  macros       11 of 11 items passed, 123 s
   PASS  parasitics   3 of 3 items passed, 128 s
   PASS  electrical   19 of 19 items passed, 132 s
   PASS  slack        42 of 42 items passed, 137 s
   PASS  corners      12 of 12 items passed, 138 s
   PASS  constrained  19 of 19 items passed, 200 s
   PASS  exceptions   3 of 3 items passed, 200 s
   PASS  clocks       10 of 10 items passed, 200 s
   PASS  sdc          20 of 20 items passed, 202 s
   PASS  gatesim      20 of 20 items passed, 227 s
   PASS  power        3 of 3 items passed, 310 s
   PASS  rtl          7 of 7 items passed, 448 s
   PASS  routing      6 of 6 items passed, 592 s
   PASS  mutants      2 of 2 items passed, 592 s
   PASS  ir           2 of 2 items passed, 627 s
   PASS  lvs          11 of 11 items passed, 801 s
   PASS  drc          3 of 3 items passed, 1535 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pdc_chan_g140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures written to the record:

.. code-block:: text

    figures: bench_cycles=3792 bench_pairs_checked=3584 bench_latency_cycles=15 bench_shots_seen=7
    bench_faded_bins=150 bench_idle_addresses=1 synth_cells=23321 die_area_um2=1.0768e+06
    core_area_um2=1.0588e+06 cell_area_um2=3.6472e+05 wire_length_um=9.7987e+05 power_mw=61.584
    period_ns=7.143 setup_slack_ns=0.12314 hold_slack_ns=0.13798 timed_endpoints=8474 exceptions=4
    excepted_endpoints=0 logic_power_mw=34.441
