Run 007: whole sign-off of both levels
======================================

Both levels were rebuilt from a clean build on the frozen RTL (9f81eed) with
the final budgets, and the sign-off command was run whole on them, the
partition first and then the top, with ``--record``. The tree was at commit
c908f4d. Both runs pass:

.. code-block:: text

   SIGNOFF PASS pdc_chan: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS pdc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition took 12 minutes with four jobs and the top 13 minutes with
six. At the top the kit's extra DRC rules are left out, as the command does
for a release of over 10,000 cells; the partition runs them. A separate run
of the top's DRC with the extra rules is recorded below.

=====================================  ==================  ==================
Figure                                 pdc_chan            pdc_top
=====================================  ==================  ==================
Setup slack, slow corner               +0.570 ns           +0.149 ns
Hold slack, fast corner                +0.032 ns           +0.077 ns
Setup slack, shift mode (40 ns)        +12.659 ns          +26.048 ns
Clock slew at typical (worst)          91 ps               94 ps
Clock skew                             0.244 ns            0.334 ns
Logic cells (synthesis)                22,903              27,272
Cells in all levels                                        118,884
Cell area                              0.363 mm2           0.523 mm2
Die                                    1,490 x 774.9 um    3,160 x 2,106.7 um
Power on the workload                  55.9 mW             318.1 mW
Static IR drop (limit)                 0.042 % (1.0 %)     0.074 % (2.0 %)
Router violations, DRC markers         0, 0                0, 0
Line and branch coverage               100 %, 100 %        100 %, 100 %
Mutants caught, all and control        96.7 %, 90 %        96.7 %, 95 %
=====================================  ==================  ==================

The bench figures at the top are ``bench_latency_cycles`` 28 (limit 31) and
``bench_bins_per_cycle`` 2.0 (at least 2.0), and the die is 6.657 mm2 (at
most 7 mm2). The own checks passed on the same layouts
(``make equiv floorplan-check scan-sim xcheck tm2 check-faults``): both
netlists equivalent to the RTL, all 4 partition chains and 24 top chains
shifted correctly, no unknown control output after reset at either level,
no TopMetal2 spacing violation (closest 6.0 um), and every fault test caught.
The floorplan check passes but for the partition's utilization, which is
listed as pending (56.1 % against the 64 % start).

The mutant survivors are the amplitude address counter's reset and a
constant bit of it (both change only the order of words in the amplitude
memory, the same in every shot), a sign bit of the normalizer that no input
reaches, and the carry of a 32-bit counter past 2^24, which no short run
reaches.

The top's DRC was then run alone with the kit's extra rules on the same GDS
(``--only drc``, 18 minutes), and passed with no marker, so the top's
configuration now keeps them:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1096 s

What was not checked: the kit's density rules (no metal fill is drawn) and
the strict antenna deck of the closing notes.

Rebuild from a clean checkout
-----------------------------

``make signoff`` was then run in a fresh clone at commit b305ca3 with an
empty build folder. It rebuilt both levels from the RTL to GDS and the
views, ran the whole sign-off of the partition and then the top, and the
project's own checks. Both levels passed again, now with the record check
comparing the figures with runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS pdc_chan: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS pdc_top: 31 passed; not applicable: frozen, rebuilt, faults

The own checks in the same run: both routed netlists equivalent to the RTL,
4 and 24 chains shifted, no unknown control output at either level, no
TopMetal2 spacing violation, flat timing +0.147 ns setup and +0.032 ns hold,
and every fault test caught (16 floorplan faults, 4 scan faults, the reset
fault, 15 TopMetal2 cases). The whole run took 50 minutes, with a separate
DRC run competing for the cores.
