Run 001: partition height from the top's utilization
====================================================

The floorplan taken over placed both levels and met setup, but the top's own
cells filled 77.4 % of its placeable area and the band under the phase
memories was congested. The cause was the outline: the partitions were drawn
800 um tall from the size estimate, which left the top a spine of 422 um.

The width stays fixed by the memory row at 3,160 um and the outline at 3:2
(2,106.72 um on the 0.42 um track pitch). Each partition row less adds 7.56 um
to the spine across 3,079 um, about 0.023 mm2 or 1.9 points of the top's
utilization. We took the partition to 205 rows (774.90 um). The partitions now
stand 30.24 um from the side edges, so that every copy's pins land on the
top's tracks.

Lines of the floorplan check after the change::

  PASS outline_aspect       3160.0 x 2106.7 um, 1.500
  PASS utilization          62.8%, cells 0.492 mm2 over 0.783 mm2
  FAIL utilization          55.6%, cells 0.349 mm2 over 0.629 mm2   (pdc_chan, listed as pending)

==========================  ==================  ==================
Figure                      800 um partitions   205 rows (774.9 um)
==========================  ==================  ==================
Top die (um)                3,160 x 2,105       3,160 x 2,106.72
Spine (um)                  422.3               472.5
Top utilization             77.4 %              62.8 %
Partition utilization       52.4 %              55.6 %
Placed WNS, partition (ns)  +0.11               +0.20
Placed WNS, top (ns)        +0.22               +0.17
==========================  ==================  ==================

The partition stays below its 64 % start, because synthesis gave 0.35 mm2 of
cells against the 0.44 mm2 estimate. A shorter partition would raise it only
by crowding the top further, so the miss is listed in signoff/pending. The
figures are at placement, with ideal clocks.
