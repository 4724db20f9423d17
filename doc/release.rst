Release 1.0
===========

Release 1.0 of Chiemsee-PDC is the block ``pdc_top`` with four copies of the
hardened partition ``pdc_chan``, in IHP SG13G2 at 130 MHz, signed off at both
levels with one constraint set. It was built and checked from a clean clone
at commit ec66954 with an empty build folder (runs/012-release-1.0.rst).

Figures
-------

=====================================  ==========================  ==========================
Figure                                 pdc_chan                    pdc_top
=====================================  ==========================  ==========================
Sign-off                               SIGNOFF PASS                SIGNOFF PASS
Setup slack, slow corner (7.692 ns)    +0.381 ns                   +0.269 ns
Hold slack, fast corner                +0.099 ns                   +0.084 ns
Flat timing, setup / hold              four placements             +0.269 / +0.084 ns
Outline                                1,453.44 x 740.88 um        3,086.88 x 2,058 um (6.353 mm2)
Utilization at placement (start)       64.2 % (64 %)               61.7 % (62 %)
Logic cells (sign-off size)            22,903                      27,341 (118,953 in all)
Power on the workload (typical)        55.7 mW                     315.6 mW
Static IR drop                         0.058 %                     0.055 %
Latency, throughput                    (at the top)                28 cycles, 2 bins a cycle
=====================================  ==========================  ==========================

Every figure is that of the release run, which matched the whole sign-off
runs of run 008 on the same layouts.

What is open
------------

- Metal fill and the kit's density rules are not drawn or checked in the
  block.
- Sign-off reads the SRAMs as black boxes in DRC and LVS.
- One mutant of the partition, a sign bit of the normalizer that no input
  reaches, survives the mutation check; a proof shows it equal to the design.
- The static drop assumes ideal supplies at every TopMetal2 strap; the chip's
  own feed points must be analysed again.

What chip integration receives
------------------------------

``make handoff`` builds, for both levels, the final databases and DEF, the
merged GDS of the top and the partition's GDS, LEF abstracts of both levels,
Liberty views at slow, typical and fast, the routed netlists with scan, SPEF
at the three extraction corners of sign-off, the constraint set per level and
mode with the clock reference resolved to numbers beside the source SDC, the
budget table and the sign-off records, with a manifest of checksums and the
commit. doc/integration.rst gives the pins, supply, clocks, resets, scan and
what integration must still do.
