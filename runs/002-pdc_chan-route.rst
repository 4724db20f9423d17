Run 002: first route of the partition, timing without parasitics
=================================================================

The partition went through the new clock tree, global routing, antenna repair
and detailed routing with no router violation. The final report then showed
hold missing by 0.19 ns at the slow corner, on the phasor memory's write data::

  gen_lane[0].u_lane.u_phasor_memory.u_macro/A_DIN[17]   1.281   1.089   -0.191 (VIOLATED)
  [WARNING STA-9772] The design is placed, but its wires have no parasitics

The warning was the cause. The router's extraction hands its result to the
timer only through a SPEF, so every "extracted" report of this run timed bare
pins, and the repair that followed it fell back on placement estimates
(EST-0328). The flow now writes and reads a SPEF after each extraction, in the
routing stage and in the partition views, and repairs setup and hold once on
the extracted wires before the changed nets are routed again.

==========================  ==================  ==================
Figure                      Without parasitics  With the SPEF read
==========================  ==================  ==================
Setup WNS, routed (ns)      +0.68               +0.60
Hold WNS, routed (ns)       -0.19               +0.03
Hold WNS after repair (ns)  +0.05               +0.07
Router violations           0                   0
==========================  ==================  ==================

The memory clocks lead their read registers by 0.81 to 0.89 ns at the slow
corner on the routed partition, against the planned 0.8 ns. The timing views
written before this run carried no parasitics either, and were written again.
