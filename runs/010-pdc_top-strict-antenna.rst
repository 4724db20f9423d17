Run 010: stricter antenna deck on the top's GDS
===============================================

The partition's abstract carries no antenna areas, so neither the router nor
sign-off sees a net that crosses the partition's edge with too much metal on
one side. The kit's own antenna deck also passes most such nets, because it
counts a diode on the net even where only a higher metal joins it to the
gate. The flow therefore puts an ``sg13g2_antennanp`` beside every partition
input and beside every top gate that a partition drives (flow/global_route.tcl).

To check those nets we ran a stricter copy of the kit's deck once on the
merged top GDS of the final outline (build/pdc_top/final.gds, sha256
37f50bea2949798b, built at commit f3d5030). The copy counts a diode only where
the metal up to the layer being checked already joins it to the gate, and
holds every other gate to the ratio without a diode. It is written at run time into a
temporary folder by scripts/strict_antenna.sh (``make antenna-strict``), and
no kit file is kept. The run took 17 min 47 s on one core and 3.2 GB.

.. code-block:: text

   categories: Ant.a, Ant.b/e on Metal1 to TopMetal2, Ant.c, Ant.d/f on Via1 to TopVia2, Ant.g, Ant.h, Ant.i
   items: 0

No ratio is over its limit anywhere in the top, the partitions and their
pins included, so nothing was changed in the layout.

The script was seen to fail on a bad input: tests/faults/strict_antenna_fault.py
(in ``make check-faults``) builds a GDS with one ``sg13g2_inv_1`` and then the
same with a 200 x 200 um Metal1 plate joined to its input. The first passes
with no marker and the second fails with 14.
