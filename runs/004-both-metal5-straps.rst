Run 004: Metal5 straps over the rows
====================================

The architecture's grid has Metal5 straps over the rows, which the first flow
left out after PDN-0179 ("Unable to repair all channels"). Metal5 runs
horizontally, parallel to the Metal1 rails. A strap laid over a rail of the
other net closes that rail's via stack up to TopMetal1, and the grid builder
wants every rail of a grid joined to the grid's next layer up, which a
parallel strap reaches at one rail in seven at best.

We placed every strap on a rail of its own net (VDD rails 3.78 um above the
core's edge plus whole rail pairs, VSS half a pitch higher, for a pitch of an
odd number of rail pairs) and tried three ways to join them:

========================================================  =============================================
Grid                                                      Result
========================================================  =============================================
Straps in the core grid, joined Metal1 to Metal5          partition: GRT-0116, 19,840 tracks over, the
                                                          vias along each rail wall off Metal2 to Metal4
Straps in the core grid, joined at TopMetal1 only         PDN-0179 again
Straps in a grid of their own, joined at TopMetal1 only   grid connected, partition 1 edge over
Same at the top, pitch 52.92 um                           89 edges, 92 tracks over
Top pitch 98.28 um                                        6 edges over, 4 router violations (Cut Short
                                                          on TopVia1 at 1578, 1274, the north channel's
                                                          mouth)
Top pitch 98.28 um, first VDD strap three pairs higher    24 edges over, no router violation
========================================================  =============================================

The partition keeps a 52.92 um pitch and the top 98.28 um, since the top's
band under the memories is short of horizontal tracks. At the mouth of the
north channel the grid builder's own repair stub of TopMetal1 put its vias
over a strap's, so no strap may cross y 1,273 to 1,289 um there. Both levels
pass check_power_grid on VDD and VSS. Static IR drop was not run.
