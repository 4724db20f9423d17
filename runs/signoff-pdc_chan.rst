Sign-off of the partition pdc_chan
==================================

The partition was signed off whole on the final outline, with eight jobs, from the routed layout of commit f3d5030 and the configuration, bench and RTL of commit c5f1c44. The run took 12 minutes and wrote its figures to runs/signoff.csv (--record). The kit's extra DRC rules ran.

The record of the layouts and of the deciding runs is runs/008-both-final-outline.rst.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  bench        12 of 12 items passed, 9 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  placement    3 of 3 items passed, 28 s
   PASS  grid         7 of 7 items passed, 33 s
   PASS  antenna      1 of 1 items passed, 36 s
   PASS  crossings    2 of 2 items passed, 41 s
   PASS  coverage     3 of 3 items passed, 47 s
   PASS  equiv        6 of 6 items passed, 59 s
   PASS  parasitics   3 of 3 items passed, 72 s
   PASS  corners      12 of 12 items passed, 72 s
   PASS  electrical   19 of 19 items passed, 73 s
   PASS  slack        42 of 42 items passed, 73 s
   PASS  macros       11 of 11 items passed, 84 s
   PASS  exceptions   3 of 3 items passed, 124 s
   PASS  clocks       10 of 10 items passed, 124 s
   PASS  constrained  19 of 19 items passed, 126 s
   PASS  sdc          20 of 20 items passed, 159 s
   PASS  gatesim      18 of 18 items passed, 164 s
   PASS  power        3 of 3 items passed, 206 s
   PASS  routing      6 of 6 items passed, 213 s
   PASS  mutants      2 of 2 items passed, 227 s
   PASS  ir           2 of 2 items passed, 246 s
   PASS  rtl          7 of 7 items passed, 301 s
   PASS  lvs          11 of 11 items passed, 343 s
   PASS  drc          3 of 3 items passed, 780 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared

   SIGNOFF PASS pdc_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures written to the record:

.. code-block:: text

   figures: bench_cycles=1970 bench_pairs_checked=1792 bench_latency_cycles=15 bench_shots_seen=7
   bench_faded_bins=1262 bench_idle_addresses=178 synth_cells=23100 die_area_um2=1.0768e+06
   core_area_um2=1.0588e+06 cell_area_um2=3.6316e+05 wire_length_um=1.1829e+06 power_mw=55.703
   period_ns=7.692 setup_slack_ns=0.38141 hold_slack_ns=0.099278 timed_endpoints=8474 exceptions=4
   excepted_endpoints=0
