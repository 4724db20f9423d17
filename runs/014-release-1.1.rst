Run 014: release 1.1 from a clean clone
=======================================

The repository was cloned at commit d9302b2 into a new folder with an empty
build folder, and ``make signoff``, ``make handoff`` and ``make
handoff-readback`` were run there (2026-12-26, 07:48 to 09:00 UTC). A landing
run of ``.ci/run`` went on in another clean clone at the same commit, with an
empty HOME, and ended ``20 passed, 0 failed`` in 18 min 1 s.

``make signoff`` built both levels of 1.0 and the ECO from scratch, called
make twice more and found nothing left to build, signed off the partition,
the top of 1.0 and the ECO top with eight jobs each (the kit's extra DRC rules
at both tops), and ran the project's own checks, the ECO's included. It took
68 min 40 s. ``make handoff`` then took 2 min 48 s and wrote its manifest at
commit d9302b2 with no local change, and the read-back took 1 min 12 s.

.. code-block:: text

   SIGNOFF PASS pdc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pdc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pdc_top-eco1: 32 passed; not applicable: rebuilt, faults

Every run read the locked limits and compared its figures with the committed
record (20, 18 and 18 items). The three final DEFs are those of runs 008 and
013 (pdc_chan 156da8acfd486e90, pdc_top 97fd937e9ead3de0, ECO top
f1350033f182ddbd), and the GDS checksums taken before the first sign-off still
held after the last.

===================================  ==================  =========================
Own check                            Result              Figure
===================================  ==================  =========================
Equivalence, routed netlists         all equivalent      both levels of 1.0 and the ECO top
ECO equivalence fault                caught              not equivalent on a changed gate
High-pass proof of the ECO           prove, cover pass   fails with 1.0's high-pass
Floorplan and scan targets           0 failed            64.2 % and 61.7 %; ECO DEF too
Scan shift simulation                4, 24 and 24        every chain passes
Four-state reset check               pass                1.0 at both levels and the ECO
TopMetal2 spacing                    pass                closest 6.0 um
Flat timing, four placements         pass                1.0 +0.269 / +0.084 ns, ECO +0.207 / +0.084 ns
Fault tests of the own checks        all caught          17 floorplan, 4 scan, 1 reset, 15 spacing, 1 antenna
===================================  ==================  =========================

The read-back of the hand-off gave sign-off's slack of the ECO top at every
corner (func setup +0.2073 ns at slow, hold +0.0844 ns at fast, +1.2919 and
+0.1488 ns at typical), and the top's abstract kept the checksum of 1.0
(a445c4c2d9aa2064).

Every figure of the README was compared with this run and agreed: slack, hold
and shift slack at both tops and the partition, flat timing, outline, cell
counts (22,903, 27,499 and 119,111), drop, power (315.8 mW), latency,
throughput, coverage, mutants and the ECO's cell figures (396 added, 12
removed, none moved).

A clean-clone run at e403205 was stopped during its flow to take in the ECO's
equivalence fault test. The next, at 2f5a9e2, failed in its last sign-off: after the two
sign-offs of 1.0, the call that reached the ECO's prerequisites rebuilt the
whole flow (make's debug output names no newer prerequisite), the partition's
GDS was written again with a new date inside, and the ECO top's LVS no longer
found a passing report for that GDS. make signoff now builds everything first,
calls make again so that any such rebuild comes before the sign-offs, and
checks the GDS checksums after them. The cause of the rebuild was not found;
the landing check shows it too, where it costs one extra flow run.

Not run here: the stricter antenna deck (run 013, 0 markers on the same ECO
GDS), and the kit's density rules.
