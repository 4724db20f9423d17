Sign-off of the partition pdc_chan_g140
=======================================

The partition of release 2.4 was signed off whole at 7.143 ns with six
jobs and ``--record``, from 2.3's routed layout (final.def
8d72f134525ab141) and its filled GDS (final.gds 37cdeb1553f0e5d5, from the fill stage of
commit 53ba178). The run took 31 minutes beside the release run of 2.3 and wrote its figures to runs/signoff.csv. The kit's extra DRC
rules ran over the fill, and LVS read it. The power is that of the run
``workload``. The record of the release is runs/028-both-2.4-signoff.rst.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  bench        13 of 13 items passed, 19 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  placement    3 of 3 items passed, 43 s
   PASS  crossings    2 of 2 items passed, 51 s
   PASS  antenna      1 of 1 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 84 s
   PASS  grid         7 of 7 items passed, 96 s
   PASS  coverage     3 of 3 items passed, 105 s
   PASS  parasitics   3 of 3 items passed, 135 s
   PASS  electrical   19 of 19 items passed, 136 s
   PASS  slack        42 of 42 items passed, 136 s
   PASS  corners      12 of 12 items passed, 136 s
   PASS  constrained  19 of 19 items passed, 317 s
   PASS  clocks       10 of 10 items passed, 317 s
   PASS  exceptions   3 of 3 items passed, 317 s
   PASS  sdc          20 of 20 items passed, 319 s
   PASS  macros       11 of 11 items passed, 363 s
   PASS  routing      6 of 6 items passed, 504 s
   PASS  power        3 of 3 items passed, 545 s
   PASS  gatesim      20 of 20 items passed, 624 s
   PASS  rtl          7 of 7 items passed, 668 s
   PASS  ir           2 of 2 items passed, 726 s
   PASS  lvs          11 of 11 items passed, 732 s
   PASS  mutants      2 of 2 items passed, 784 s
   PASS  drc          3 of 3 items passed, 1409 s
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
