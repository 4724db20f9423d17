Run 003: global routing congestion at the top
=============================================

The first route of the top closed with no router violation, but global
routing left 2,590 gcell edges over their derated capacity by 4,940 tracks
(GRT-9010, all within the real tracks). Two places held nearly all of it:

- the north channel between u_chan0 and u_chan1, where the 106 wires of the
  AXI4-Lite port run 775 um down to the spine. A gcell of the 38.7 um channel
  had 10 to 19 vertical tracks for up to 25 wires. The channel still held row
  stubs between the partition halos, and their rails had via stacks up to the
  TopMetal1 straps that closed Metal2 and Metal4, on top of the 0.65 Metal2
  derating meant for cell pins;
- the logic band under the lane 1 phase memory (x 1,000 to 1,400 um), short
  of one or two horizontal tracks a gcell.

The fixes, in the order tried:

===================================================================  =========================
Change                                                               Over the derated capacity
===================================================================  =========================
First route (derating 0.65, 0.5, 0.15, 0.15 on Metal2 to Metal5)     2,590 edges, 4,940 tracks
Region derating of Metal2 in the channels (it cuts further, undone)  3,281 edges, 6,185 tracks
No rows in the channels between the partitions                       1,956 edges, 2,599 tracks
Derating 0.4, 0.3, 0.15, 0.15                                        41 edges, 42 tracks
Routability-driven placement at density 0.65                         50 edges, 51 tracks
Derating 0.3, 0.25, 0.15, 0.15                                       4 edges, 4 tracks
===================================================================  =========================

The partition's own excess (5 edges at its pin corner) came from the via
stacks of its TopMetal1 straps over the pins; the pins now keep 3 um clear of
the straps, and the partition routes globally with none. The top's figure
moves by 10 to 40 edges with any change upstream (a new partition view moves
its placement). With the Metal5 straps of run 004 it rose to 47 edges, and a
Metal5 derating of 0.1 brought it back to 4 edges of one track each, all at
pin approaches in front of the partitions and the memories::

  Vertical congestion  capacity:9 usage:10 congestion:1  (1461.6, 820.8)   in front of u_chan2's pins
  Vertical congestion  capacity:4 usage:5  congestion:1  (2743.2, 1058.4)  under a drift memory's pins

Detailed routing closes each time with no violation, in 12 to 15 s. Global
routing reports GRT-9013 at the top (upper layers routed off their tracks),
and 17.6 % of the top's routed wire lies off the tracks against 0.1 % in the
partition, so the band is fuller than the gcell figures show. A global route
held to the tracks (-keep_to_tracks) of the placed top had no gcell over its
capacity, and the cause of the off-track share was not found.
