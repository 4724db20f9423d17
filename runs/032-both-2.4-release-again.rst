Run 032: release 2.4 signed off again, and the new checks' faults
====================================================================

``make release-2.4`` checked out commit ef49acc into build/releases/2.4 and
ran its own ``make signoff`` there on 2026-12-27 from 15:50 to 18:19 UTC,
beside the trial layouts of run 031. It synthesized and laid out both levels
from an empty build folder and gave 2.4's layouts byte for byte: the DEFs
8d72f134525ab141 and 704f4997e590bdaa and the filled GDS files
37cdeb1553f0e5d5 and 62d55d8b6e453ca1, those of runs 028 and 029.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1422 s    (partition)
   SIGNOFF PASS pdc_chan_g140: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  lvs          11 of 11 items passed, 1797 s  (top)
   PASS  drc          3 of 3 items passed, 3487 s    (top, with the density rules)
   SIGNOFF PASS pdc_top_g140: 30 passed; not applicable: lock, frozen, rebuilt, faults
   fill timing: PASS
   fill of pdc_chan repeats byte for byte: 37cdeb1553f0e5d5
   fill_timing_fault: 5 passed, 0 failed

Its own checks are those of 2.4's commit and all ran to their end: make
equiv, floorplan-check, scan-sim, xcheck, tm2, flat, fill-timing,
fill-repeat, proof and check-faults. The lock is not applicable in the
worktree, as for every earlier release.

The fault cases of the three new checks ran on 2.4's layouts in the main
build with the committed code (commit 3629cb0). On 2.4 the unchanged copy already fails the bound, so the
crosstalk case shows the planted coupling by the loss it adds:

.. code-block:: text

   glitch faults: 3 passed, 0 failed   (a planted 0.2 pF on a clock net fails, a broken SPEF fails)
   em_fault: 3 passed, 0 failed        (21 TopMetal2 straps narrowed to 0.2 um fail at 5.625 of the limit)
   crosstalk fault: PASS               (0.2 pF planted on the worst setup path: -1.060 ns unchanged, -7.356 ns planted)

So release 2.4 stands as the delivered block, and release 2.5's checks run
on it with the results of run 030.
