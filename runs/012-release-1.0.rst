Run 012: release 1.0 from a clean clone
=======================================

The repository was cloned at commit ec66954 into a new folder with an empty
build folder, and ``make signoff`` and then ``make handoff`` were run there
(2026-12-26, 02:02 to 02:56 UTC). A landing run of ``.ci/run`` went on in
another clean clone at the same time, with an empty HOME, and ended
``13 passed, 0 failed`` in 13 min 37 s.

``make signoff`` synthesized and laid out both levels from scratch, signed
off the partition and then the top with four jobs each (the top with the
kit's extra DRC rules), and ran the project's own checks. It took 50 min 56 s.
``make handoff`` then took 2 min 45 s and wrote 48 files with a manifest at
commit ec66954 and no local change.

.. code-block:: text

   SIGNOFF PASS pdc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pdc_top: 31 passed; not applicable: frozen, rebuilt, faults

Both runs read the locked limits (lock) and compared their figures with the
committed record (record, 20 of 20 items at the partition). Both final DEFs
are identical to those of run 008 (pdc_chan 156da8acfd486e90, pdc_top
97fd937e9ead3de0), so the layout repeats exactly from committed files.

===============================  ==================  ==================
Own check                        Result              Figure
===============================  ==================  ==================
Equivalence, routed netlists     both equivalent     exit 0 at both levels
Floorplan and scan targets       0 failed            64.2 % and 61.7 %
Scan shift simulation            4 and 24 chains     every chain passes
Four-state reset check           2 passed            0 unknown control values
TopMetal2 spacing                pass                closest 6.0 um
Flat timing, four placements     pass                +0.269 / +0.084 ns
Fault tests of the own checks    all caught          17 floorplan, 4 scan, 1 reset, 15 spacing, 1 antenna
===============================  ==================  ==================

The hand-off read back in static timing as in run 011 gave the same figures
(func setup +0.2686 ns at slow, hold +0.0844 ns at fast, equal to the top's
sign-off).

Every figure of the README was compared with this run. One differed: the
README gave the top 27,272 logic cells, a count of an earlier synthesis
report, where sign-off's size check counts 27,341 (buffers and ties aside),
so 118,953 cells in all levels. The README and the release note now give the
sign-off figure. Slack, hold, flat timing, outline, utilization, drop, power,
latency, throughput, coverage and mutants agreed.

Not run here: the stricter antenna deck (run 010, on the identical top
layout), and the kit's density rules.
