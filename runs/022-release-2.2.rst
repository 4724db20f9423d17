Run 022: release 2.2 from a clean clone
=======================================

The release commit 6440fe2 was cloned afresh, with the lock beside it and an
empty build folder, and built and signed off by ``make signoff``, then
``make handoff handoff-readback`` (2026-12-26, 20:50 to 22:37 UTC). A landing
check shared the machine for the first 34 minutes.

.. code-block:: text

   SIGNOFF PASS pdc_chan_g140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pdc_top_g140: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pdc_top_g140-eco2: 32 passed; not applicable: rebuilt, faults

All three runs compared the lock and the record (of run 019 for the two
levels of 2.1, of run 021 for the ECO top). ``make signoff`` took 101
minutes; its second make call inside found nothing to do, and the layouts'
checksums held to the end. The final DEFs and GDS files equal runs 019 and
021 byte for byte:

==============  ==================  ==================  ======================
File            ``pdc_chan``        ``pdc_top`` (2.1)   ECO top (2.2)
==============  ==================  ==================  ======================
final.def       a82f721f8f8ff097    a4bf84de2c1354ad    a68a0bef74ff1b3c
final.gds       a0813aaaa7448330    badf6cb465154a9e    33c3b03429d44166
==============  ==================  ==================  ======================

So every figure of run 021 holds for the release: the ECO top at +0.246 ns
setup and +0.089 ns hold, 339.0 mW and 0.068 % drop, with the partition of
2.1 at +0.160 and +0.100 ns. The connection list that make derived equals the
committed one, and the ECO stage gave the same scratch routing and splice as
in run 021 (15 branches, 26 nets routed whole, 246 stub elements removed, 0
violations on routed nets). The own checks passed inside ``make signoff``:
both levels' routed netlists and the ECO top's equivalent to their RTL, the
floorplan check at both levels and on the ECO top (0 failed; spare_used 16 of
528), the scan shift simulation (4 and 24 chains, also on the ECO top), the
four-state reset check on the RTL and the patched RTL, TopMetal2 spacing on
both tops, flat timing on the top of 2.1 and on the ECO top (+0.160 /
+0.089 ns in all four placements), the three proofs, the GDS layer comparison
(Metal1, Via1, Metal2, Via2 and Metal3 changed, nothing else), the strict
antenna deck on the ECO top (0 markers), the endpoint slack (43 endpoints,
none negative), and every fault test (41 floorplan, 5 scan, 1 reset, 15
spacing, 1 antenna, 2 ECO fill removal, 7 GDS layer cases, 6 ECO 2 cases, the
high-pass proof's fault and the four of the ECO 2 proof).

``make handoff handoff-readback`` took 5 minutes: 53 files from the ECO top
and 2.1's partition, with the spare lists (384 cells in the partition, none
used; 528 at the top, 16 used, each with its gate of the change), the changed
layers and the connection list. The read-back gave sign-off's worst slack of
the ECO top at slow, fast and typical in both modes with no difference. The
top's abstract holds the same lines as 2.1's (run 020's hand-off); only the
VDD and VSS pin blocks stand first instead of last.

``make release-2.1`` (commit 6ace1b0 in a worktree under build/releases,
19:59 to 20:50 UTC, beside the recording run of the ECO top) gave SIGNOFF
PASS for ``pdc_chan_g140`` (29) and ``pdc_top_g140`` (30) with the lock not
applicable there, every own check passing, and 2.1's own layouts: final.def
a82f721f8f8ff097 and a4bf84de2c1354ad, final.gds a0813aaaa7448330 and
badf6cb465154a9e, as in runs 019 and 020.

The landing check (``.ci/run``) passed on a clean clone at 6440fe2 with an
empty HOME in 34.1 minutes beside this run (21 passed, 0 failed), the ECO
top's function runs taking 8.5 minutes after the flow. Commit 59faacb runs
those beside both levels' function runs from the start, and there it passed
on a clean clone in 32.3 minutes (21 passed, 0 failed), the three function
runs side by side taking 13.5, most of it the ECO top's mutants at four jobs.
Commit d58744e leaves the ECO top's mutants to ``make signoff``, and there
the landing check passed on a clean clone with the machine otherwise idle in
26.8 minutes (21 passed, 0 failed): the three function runs 6.7 minutes side
by side, the flow through routing 4.7, the floorplan faults 5.8, the routed
subsets 4.9, the ECO stage with its masks and equivalence 1.8 and the ECO
fault tests 0.5. Against 2.1's 22.5 minutes (run 020), 2.2 adds the ECO's
proof, bench and coverage, stage and fault tests.
