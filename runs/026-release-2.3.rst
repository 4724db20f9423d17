Run 026: release 2.3 from a clean clone, and make release-2.2
=============================================================

The release commit 431d7ac was cloned afresh, with the lock beside it and an
empty build folder, and built and signed off by ``make signoff``, then
``make handoff handoff-readback`` (2026-12-27, from 05:58 UTC). The last own
checks of run 025, its stricter antenna deck and two landing checks on
another clean clone shared the machine for the first 80 minutes.

.. code-block:: text

   SIGNOFF PASS pdc_chan_g140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pdc_top_g140: 31 passed; not applicable: frozen, rebuilt, faults

Both runs compared the lock and the record of run 025 (``record`` 21 of 21
and 19 of 19 items). The layouts were built in 14 minutes, the second make
call inside found nothing to do, the partition's sign-off took 30 minutes
and the top's 62, ending at 07:44 UTC. The final DEFs and GDS files equal
those of run 025 byte for byte:

==============  ==================  ==================
File            ``pdc_chan``        ``pdc_top``
==============  ==================  ==================
final.def       8d72f134525ab141    704f4997e590bdaa
final.gds       0dbb7c278e5aa021    c79fd3f7e420139b
==============  ==================  ==================

So every figure of run 025 holds for the release, and the README's table,
which quotes run 025, is the release's. The own checks then started inside
``make signoff``: both routed netlists equivalent to their RTL, the floorplan
check with 0 failed at both levels, the scan shift simulation through all 4
and 24 chains, the four-state reset check and TopMetal2 spacing passed; flat
timing, the proofs and the fault tests were still running when this record
was written. Run 025 passed all of them on the same
files.

Hand-off
--------

``make handoff`` built the 50 files of build/handoff from the release's
layouts (MANIFEST: commit 431d7ac, no local changes), and
``make handoff-readback`` read them back in static timing at the three
corners in both modes. The handed-over netlist and SPEF give sign-off's
slack exactly (difference 0.0000 ns at every corner and side: +0.2462 ns
setup at slow, +0.1309 ns hold at fast, +26.40 ns in shift); the top's own
Liberty views give +0.2795 and +0.1385 ns, a little optimistic, as in
earlier releases. ``read-back passed``.

The last steps of run 025
-------------------------

The fault tests of the own checks finished after run 025's record was
written, in the same ``make signoff`` (which ended with exit 0 and its layout
checksums unchanged at 06:06 UTC): the floorplan check's fault cases 41
passed and 0 failed, the scan shift simulation caught 5 faults of 5, the
four-state reset check's 4 fault cases passed, TopMetal2 spacing 0 of 15
cases wrong, the strict antenna run passed its inverter and failed the plate,
the decap stayed under plain fill removal and was lost under the unlocked
fault at both levels, and the GDS layer comparison 0 of 7 cases wrong. The
stricter antenna deck on the top's GDS of run 025 (``make antenna-strict``):
``strict antenna deck on build/pdc_top/final.gds (c79fd3f7e420139b): 0
marker(s)``, in 51 minutes on the shared machine.

make release-2.2
----------------

``make release-2.2`` checked 6440fe2 out into build/releases/2.2 and ran its
own ``make signoff`` there (2026-12-27, 02:03 to 05:24 UTC, on a machine
shared with the layouts of runs 024 and 025 for all of it):

.. code-block:: text

   SIGNOFF PASS pdc_chan_g140: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS pdc_top_g140: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS pdc_top_g140-eco2: 31 passed; not applicable: lock, rebuilt, faults

The lock of that time is not in the repository, so the lock check had nothing
to compare. The ECO stage and the own checks of 2.2 passed, and the layouts
equal 2.2's of run 022 byte for byte (final.def a82f721f8f8ff097,
a4bf84de2c1354ad and a68a0bef74ff1b3c; final.gds a0813aaaa7448330,
badf6cb465154a9e and 33c3b03429d44166 for the partition, 2.1's top and the
ECO top). These layouts are those that run 023 measured.

Landing check
-------------

The landing check ran on a clean clone of commit c39397a with an empty HOME
beside the release run. With the proofs, the function runs and the flow side
by side (commit 547133b), every step passed but ``chan_early``, whose output
folder held files of an earlier, stopped landing check in the same path; the
same early run on that clone's placed partition passed (3 passed). It took
37 minutes on the shared machine, 25 of them in the checks on the flow's
layouts one after another. Commit e680789 puts those side by side as well;
that part alone, run again on the same clone, passed all 8 steps in 13.7
minutes, and the first part had taken 12.6, so the whole check takes under
27 minutes on the shared machine. A whole landing check at e680789 was not
run.
