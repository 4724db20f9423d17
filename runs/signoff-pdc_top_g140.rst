Sign-off of the top pdc_top_g140
================================

The top of release 2.4 was signed off whole at 7.143 ns with eight jobs,
``--record`` and the kit's density rules (``decks.density = true``), from
2.3's routed layout (final.def 704f4997e590bdaa) and its filled GDS
(final.gds 62d55d8b6e453ca1), which holds the four filled partitions, after
the partition's run of runs/signoff-pdc_chan_g140.rst. The run took 62
minutes beside the release run of 2.3, and DRC 54 of them. The record of the
release is runs/028-both-2.4-signoff.rst.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    6 of 6 items passed, 33 s
   PASS  equiv        6 of 6 items passed, 228 s
   PASS  placement    3 of 3 items passed, 237 s
   PASS  crossings    5 of 5 items passed, 248 s
   PASS  grid         7 of 7 items passed, 284 s
   PASS  coverage     3 of 3 items passed, 294 s
   PASS  antenna      1 of 1 items passed, 299 s
   PASS  bench        16 of 16 items passed, 840 s
   PASS  parasitics   3 of 3 items passed, 953 s
   PASS  electrical   19 of 19 items passed, 955 s
   PASS  slack        45 of 45 items passed, 964 s
   PASS  corners      12 of 12 items passed, 969 s
   PASS  clocks       16 of 16 items passed, 1093 s
   PASS  constrained  19 of 19 items passed, 1094 s
   PASS  exceptions   3 of 3 items passed, 1094 s
   PASS  sdc          21 of 21 items passed, 1112 s
   PASS  gatesim      24 of 24 items passed, 1118 s
   PASS  power        4 of 4 items passed, 1144 s
   PASS  routing      6 of 6 items passed, 1392 s
   PASS  lvs          11 of 11 items passed, 1532 s
   PASS  macros       11 of 11 items passed, 1545 s
   PASS  ir           2 of 2 items passed, 1664 s
   PASS  rtl          7 of 7 items passed, 1768 s
   PASS  mutants      2 of 2 items passed, 2097 s
   PASS  drc          3 of 3 items passed, 3221 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pdc_top_g140: 30 passed; not applicable: frozen, rebuilt, faults, record

The DRC items, and the global figures of the density deck's log
(build/signoff/pdc_top_g140/drc/density.log):

.. code-block:: text

   PASS  gds/wires  0 shapes of the database are missing from the GDS
   PASS  gds/cells  0 cells differ between the GDS and the database
   PASS  deck       ran 862 KLayout rules, density; markers in build/signoff/pdc_top_g140/drc

   Activ      Density % = 38.55%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 18.06%  [Min = 15.00%]
   Metal1     Density % = 38.21%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 35.42%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 37.69%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 36.78%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 40.95%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 32.44%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % = 44.41%  [Min = 25.00%,  Max = 70.00%]
   LBE        Density % =  0.00%  [Max = 20.00%]

Figures written to the record:

.. code-block:: text

    figures: bench_latency_cycles=28 bench_bins_per_cycle=2 bench_cycles=3793 synth_cells=28255
    die_area_um2=6.3528e+06 core_area_um2=5.9318e+06 cell_area_um2=5.2576e+05 wire_length_um=2.4079e+06
    power_mw=336.3 period_ns=7.143 setup_slack_ns=0.24618 hold_slack_ns=0.13086 timed_endpoints=16151
    exceptions=6 excepted_endpoints=1568 max_delays_ns=47.143 logic_power_mw=54.974
