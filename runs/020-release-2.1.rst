Run 020: release 2.1 from a clean clone
=======================================

The release commit 6ace1b0 was cloned afresh, with the lock beside it and an
empty build folder, and built and signed off by ``make signoff``, then
``make handoff handoff-readback`` (2026-12-26, 16:02 to 17:09 UTC). Two other
runs shared the machine for most of that time (``make release-2.0`` and a
landing check), so the times below are long.

.. code-block:: text

   SIGNOFF PASS pdc_chan_g140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pdc_top_g140: 31 passed; not applicable: frozen, rebuilt, faults

Both runs compared the lock (3 of 3 items) and the record of run 019
(20 and 18 figures within 2 %). ``make signoff`` took 58 minutes; its
second make call inside found nothing to do, and the layouts' checksums held
to the end. The final DEFs and GDS files equal run 019's byte for byte:

==============  ==================  ==================
File            ``pdc_chan``        ``pdc_top``
==============  ==================  ==================
final.def       a82f721f8f8ff097    a4bf84de2c1354ad
final.gds       a0813aaaa7448330    badf6cb465154a9e
==============  ==================  ==================

So every figure of run 019 holds for the release: setup +0.160 and
+0.246 ns, hold +0.100 and +0.089 ns, power 59.4 and 339.0 mW, drop 0.085 %
and 0.068 %. The own checks passed inside ``make signoff``: both routed
netlists equivalent to their RTL, the floorplan check with the spare items
(0 failed at both levels), the scan shift simulation (4 and 24 chains), the
four-state reset check, TopMetal2 spacing, flat timing, both proofs and every
fault test (41 floorplan, 5 scan, 1 reset, 15 spacing, 1 antenna, 2 ECO fill
removal). ``make handoff handoff-readback`` took 4.5 minutes: 50 files with
the spare lists (384 and 528 cells, all FIXED), and the read-back gave
sign-off's worst slack at slow, fast and typical in both modes with no
difference.

``make release-2.0`` (commit c8ff5b0 in a worktree under build/releases,
15:40 to 16:25 UTC on the same loaded machine) gave SIGNOFF PASS for
``pdc_chan_g140`` (29) and ``pdc_top_g140`` (30) with the lock not
applicable there, every own check passing, and 2.0's own layouts: final.def
e740740c1b2540fb and fb963d09d909f6b7, final.gds 256d53b3f6456312 and
aa799ce96095ccfa, as in runs 016 and 017.

The landing check (``.ci/run``, 15 steps) passed on a clean clone at 6ace1b0
with an empty HOME in 30.9 minutes beside these runs, the floorplan faults
taking 9.3 of them. Commit 70a11c8 runs the two levels' faults side by side,
and there the landing check passed on a clean clone with the machine
otherwise idle in 26.1 minutes (15 passed, 0 failed); commit 1889d9b runs the
two levels' function runs and routed sign-off subsets side by side as well,
and there it passed in 22.5 minutes (15 passed, 0 failed), the partition's
and top's function runs taking 6.4 minutes together, the flow through routing
4.5, the floorplan faults 5.3 and the routed subsets 4.3. Against the 12.8
minutes of 2.0's landing check (run 017), 2.1 adds the spare stages (the
top's took 2.1 minutes of the flow) and 24 floorplan faults; the step times
of 2.0's run were not kept, so the rest of the difference is not broken
down.
