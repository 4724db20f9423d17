Run 017: release 2.0 from a clean clone
=======================================

The repository was cloned at commit c8ff5b0 into a new folder with an empty
build folder, and ``make signoff`` and then ``make handoff
handoff-readback`` were run there (2026-12-26, 11:36 to 12:22 UTC). A
landing run of ``.ci/run`` went on in another clean clone at the same commit,
with an empty HOME, and ended ``15 passed, 0 failed`` in 12 min 49 s.

``make signoff`` built both levels from scratch, called make a second time,
which found nothing to do (``make[1]: Nothing to be done for 'views'.``, no
stage run) and left both GDS checksums as they were, signed off the
partition and the top with eight jobs each (the kit's extra DRC rules at
both), and ran the project's own checks. It took 41 min 3 s. ``make handoff
handoff-readback`` then took 4 min 34 s and wrote its manifest at commit
c8ff5b0 with no local change.

.. code-block:: text

   SIGNOFF PASS pdc_chan_g140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pdc_top_g140: 31 passed; not applicable: frozen, rebuilt, faults

Both runs read the locked limits and compared their figures with the
committed record (20 and 18 items). The final DEFs and GDS are those of run
016, byte for byte: ``pdc_chan`` final.def e740740c1b2540fb and final.gds
256d53b3f6456312, ``pdc_top`` final.def fb963d09d909f6b7 and final.gds
aa799ce96095ccfa.

===================================  ==================  =========================================
Own check                            Result              Figure
===================================  ==================  =========================================
Equivalence, routed netlists         both equivalent     both levels
Floorplan and scan targets           0 failed            64.7 % and 62.1 %
Scan shift simulation                4 and 24 chains     every chain passes
Four-state reset check               pass                both levels
TopMetal2 spacing                    pass                closest 6.0 um
Flat timing, four placements         pass                +0.141 / +0.081 ns (103 s and 107 s)
Normalizer and high-pass proofs      prove, cover pass   the high-pass proof fails with 1.0's
Fault tests of the own checks        all caught          17 floorplan, 4 scan, 1 reset, 15 spacing,
                                                         1 antenna
===================================  ==================  =========================================

The read-back of the hand-off gave sign-off's slack of the top at every
corner: func setup +0.2481 ns at slow, hold +0.0813 ns at fast, +1.0237 and
+0.1428 ns at typical, and the shift mode's figures too. The top's abstract
keeps the pin shapes of 1.0 and 1.1 for all 486 signal pins.

Every figure of the README was compared with this run and agreed: slack and
hold of both levels, shift slack, flat timing, outline, utilization, cell
counts (23,149, 27,904 and 120,500), drop, power (59.2 and 338.6 mW),
latency and throughput, coverage and mutants.

``make release-1.1`` ran at commit c8ff5b0 of the working folder
(2026-12-26, 10:36 to 11:42 UTC, 65 min 35 s). It checked out d9302b2 into
build/releases/1.1 and ran that commit's ``make signoff``: SIGNOFF PASS
pdc_chan (29), pdc_top (30) and pdc_top-eco1 (31), the lock not applicable
there, the own checks of 1.1 passing, and DEFs equal to those of 1.1
(156da8acfd486e90, 97fd937e9ead3de0, f1350033f182ddbd). ``make release-1.0``
ran after it at commit 5f1bee8 (12:23 to 13:15 UTC, 51 min 54 s): it checked
out ec66954 and gave SIGNOFF PASS pdc_chan (29) and pdc_top (30), the own
checks of 1.0 passing, and the DEFs of 1.0 (156da8acfd486e90,
97fd937e9ead3de0).

Not run here: the stricter antenna deck (run 016, 0 markers on the same top
GDS) and the kit's density rules.
