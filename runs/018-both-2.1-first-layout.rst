Run 018: first layout of release 2.1
====================================

The first layout of both levels with spare groups and decap, from the flow
as it stood before commit 56a6c87: 15 spare groups in the partition and 20
at the top, and the routed repair aiming at 0.05 ns at both levels. Both
were signed off whole without ``--record`` (2026-12-26, 14:29 to 15:07 UTC).

.. code-block:: text

   SIGNOFF PASS pdc_chan_g140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pdc_top_g140: 31 passed; not applicable: frozen, rebuilt, faults

Both levels passed DRC with the kit's extra rules (M1.b included) and LVS
with 13,358 decap cells in the partition and 19,744 at the top. Two things
did not hold, and both were changed for run 019.

Spread of the spare groups
--------------------------

The flow had placed the groups from samples every 10 um, half a step in from
the edges, and measured to the planned shape of each group. The floorplan
check, which samples every 5 um and measures to the nearest spare cell,
read 156.4 um in the partition (in the 52.9 um gap between the north
memories, whose group stood 131 um below the core's top edge) and 161.8 um
at the top (along the memory row's south edge), against 150 um. The flow now
samples every 5 um, gives each candidate the box of the group as it would be
placed, and places the group on that box. In the partition the search with
5 um samples found no cover of 15 groups under 158.1 um, and 16 groups reach
147.4 um; the top needs 22 (149.5 um; 20 reached 158.4 um). The
plan's counts come from tiles of about 200 um, whose corners lie 200 um from
their group.

Setup slack of the top
----------------------

=====================  =========  =========  =====================
Level                  2.0        run 018    Worst path in run 018
=====================  =========  =========  =====================
pdc_chan setup, slow   +0.141     +0.149     conjugate product
pdc_chan hold, fast    +0.101     +0.101
pdc_top setup, slow    +0.248     +0.123     ``u_core.prime_q[8]`` to the lane 0 integrator
pdc_top hold, fast     +0.081     +0.077
=====================  =========  =========  =====================

The top lost 0.125 ns. Its worst path left ``u_core.prime_q[8]`` near the
centre and reached ``u_core.g_lane[0].u_integrator.phase_next[31]`` through a
chain of repair buffers, one of them an ``sg13g2_buf_1`` (``rebuffer2016``)
driving 805 um of Metal3 and Metal5 straight along the logic band to the
lane 0 integrator: 0.231 pF, 1.45 ns of slew and 1.15 ns of delay. The wire
takes no detour. At global route the same net was estimated at 0.099 pF, so
its path read +0.96 ns there and no repair touched it; after detailed
routing it read -0.181 ns, and the routed repair upsized ``rebuffer2012``
and stopped at +0.045 ns, its 0.05 ns aim. In the flow's extraction, 1,122
pins of the top have a slew over 1.0 ns, most of them on such repair chains,
against 14 in the partition. The cause is the estimate of the long nets in
the band before routing, which leaves the routed repair the first to see
them; the fix is at that repair, which now aims at 0.15 ns at the top
(flow/detail_route.tcl, design review R21-2). The path read -0.181 ns
before the routed repair, when no decap was yet placed, so decap did not
cause it.
