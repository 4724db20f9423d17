Run 029: release 2.4 from a clean clone
=======================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
fb07e59 (the release's code and configurations; the later commits change
documents, records and ``make stage-power`` only) with an empty build
folder, from 11:52 to 14:44 UTC, beside run 028, ``make release-2.3`` and the
landing check. It synthesized and laid out both levels, filled them, found
that a second make call changed nothing, signed off the partition and the
top whole, and ran every own check to its end before this record was
written (R23-1). ``make handoff-readback`` followed in the same clone.

.. code-block:: text

   SIGNOFF PASS pdc_chan_g140: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pdc_top_g140: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 3493 s      (top, with the density rules)
   PASS  lvs          11 of 11 items passed, 1736 s    (top)

The lock is not applicable here, because the clone does not stand beside the
locked files; run 028 compared it on the same committed limits and
constraints (``PASS lock 3 of 3``). Every other check is the one of run 028.

The layouts are those of run 028 byte for byte: the DEFs 8d72f134525ab141
and 704f4997e590bdaa, the filled GDS files 37cdeb1553f0e5d5 and
62d55d8b6e453ca1. So are the tables of the timing with fill and of flat
timing.

=======================  ================================================================
Own check                Result in this run
=======================  ================================================================
make equiv               both levels equivalent to their RTL
make floorplan-check     every item passes at both levels, 0 failed
make scan-sim            4 chains of the partition and 24 of the top shift, 0 failed
make xcheck              both levels pass the four-state reset check
make tm2                 no TopMetal2 spacing fault with the fill included
make flat                setup +0.123 ns, hold +0.131 ns
make fill-timing         PASS, with the comparison with sign-off: setup +0.120 / +0.228
                         ns, hold +0.140 / +0.131 ns, flat +0.120 / +0.131 ns with fill
make fill-repeat         the same partition GDS again (37cdeb1553f0e5d5)
make proof               the normalizer, high-pass and configuration proofs pass, and their broken copies fail
make check-faults        every fault case fails as it must: floorplan (0 wrong), scan, reset, TopMetal2, strict antenna, decap, layer comparison (0 of 9 wrong) and timing with fill (5 of 5)
make handoff-readback    the filled hand-off read back with sign-off's slack exactly, both modes, three corners
=======================  ================================================================

The run took 172 minutes in all, of which the layouts and fill took 36, the
partition's sign-off 25 and the top's 58, with the own checks after them, on a machine shared with three other runs.
