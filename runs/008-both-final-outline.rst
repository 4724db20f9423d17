Run 008: both levels on the final outline
=========================================

The first outline left the partition at 56.1 % of its placeable area against
the 64 % start, because the die width came from a 300 um centre gap in the
top's memory row (review finding LR-1). The outline was derived again from
both starting utilizations at 3:2 (plan, Floorplan): the partition is now
1,453.44 by 740.88 um and the top 3,086.88 by 2,058 um (6.353 mm2). The RTL
is unchanged (frozen at 9f81eed).

Floorplan check
---------------

The check now holds each start within 2 points and the partition's pins
within 100 um of its south-east corner. On the placed DEF of the old outline
it fails, as it must:

.. code-block:: text

   FAIL utilization   56.1%, cells 0.353 mm2 over 0.629 mm2 (core 1.136, footprints and halos 0.507, plain strips 0.000) (target: start 64%, band 62% to 66%)
   FAIL pin_sides     203 pins, westmost 119.7 um from the south-east corner, 60 misplaced

On the new outline (commit 29d2afa, placement):

=======================  ===========================  ===========================
Figure                   pdc_chan                     pdc_top
=======================  ===========================  ===========================
Utilization              64.2 % (start 64 %)          61.7 % (start 62 %)
Cells at placement       0.354 mm2                    0.500 mm2
Placeable area           0.551 mm2                    0.810 mm2
Core, blocked, plain     1.059, 0.507, 0 mm2          5.932, 5.034, 0.088 mm2
Lanes west / east        63.7 % / 65.2 % (900 um)
=======================  ===========================  ===========================

Abutting memories
-----------------

The review of the new floorplan (FR-1 in doc/design_review.rst) found that
the memories' wordlines and rails run out to their side edges on Metal3, so
the abutting pairs (the top's phase and drift memories, the partition's
amplitude memories) merged 393 shapes across each join. That was also true
of the first outline. Sign-off reads the memories as black boxes and passed
both. The first partition sign-off of the new outline (commit 29d2afa,
SIGNOFF PASS, setup +0.330 ns, hold +0.098 ns) was therefore set aside, each
pair now stands 2.4 um apart, and the floorplan check fails memories closer
than 2 um (fault copy memories_abut). The top's centre gap became 259.48 um.

Flow against sign-off
---------------------

Run 009 found that the flow's extraction read the top 0.42 ns better than
sign-off on its worst path. From commit f3d5030 the flow extracts with the
LEF's via resistance and scales the capacitance per corner as sign-off does,
and the routed repair aims at 0.05 ns instead of 0.5 ns. The flow's own
final figures then read close to sign-off's:

===================  ===================  ===================
Final report         pdc_chan             pdc_top
===================  ===================  ===================
Flow, setup / hold   +0.31 / +0.10 ns     +0.19 / +0.08 ns
Sign-off             +0.381 / +0.099 ns   +0.269 / +0.084 ns
===================  ===================  ===================

Global routing and routing
--------------------------

=================================  ==========================  ==========================
Figure                             pdc_chan                    pdc_top
=================================  ==========================  ==========================
Gcell edges over derated capacity  11 (12 tracks), 9 (12)      6 (6 tracks), 9 (9)
after first / incremental route    all with free tracks        all with free tracks
Antenna diodes                     30 by repair                806 at the partitions, 68 by repair
Router violations                  0                           0
Cell area (flow)                   0.841 mm2 with fill         5.430 mm2 with partitions
=================================  ==========================  ==========================

The partition's overflow lies at the inner corners of the two phasor
memories, where both memories' pins meet the notch between them, and at its
port corner. The top's lies at the mouths of the channels and in the centre
gap. Before the new outline the figures were 3 and 14 edges.

Whole sign-off
--------------

The sign-off command was run whole on the same layouts at commit c5f1c44,
with the new bench runs, the partition first and then the top, each with
``--record``:

.. code-block:: text

   SIGNOFF PASS pdc_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pdc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

==============================  ==================  ==================
Figure                          pdc_chan            pdc_top
==============================  ==================  ==================
Setup slack, slow               +0.381 ns           +0.269 ns
Hold slack, fast                +0.099 ns           +0.084 ns
Setup slack, shift mode         +12.800 ns          +25.791 ns
Clock slew at typical (worst)   87 ps               91 ps
Port skew at slow (clk)         0.057 ns            0.093 ns
Die                             1.077 mm2           6.353 mm2
Cell area                       0.363 mm2           0.520 mm2
Power on the workload           55.7 mW             315.6 mW
Static IR drop (limit)          0.058 % (1.0 %)     0.055 % (2.0 %)
DRC markers, LVS                0, clean            0, clean
Coverage, lines and branches    100 %, 100 %        100 %, 100 %
Mutants, all and control        29/30, 20/20        30/30, 20/20
==============================  ==================  ==================

The top ran the kit's extra DRC rules. The die_area_um2 goals pass (at most
1,090,000 and 6,400,000 um2).

Worst setup path of the partition at slow, from
``timing/func/slow_1p08V_125C/setup.rpt``:

.. code-block:: text

   Startpoint: gen_lane[0].u_lane.previous_product[8]$_DFF_P_
   Endpoint: gen_lane[0].u_lane.u_product.stage_im[28]$_DFF_P_
        2  109.4931    0.6944    0.8286    2.2814 ^ gen_lane[0].u_lane.previous_product[8]$_DFF_P_/Q (sg13g2_sdfrbp_1)
                                             8.0679   data arrival time
                                  -0.2300    8.7252   clock uncertainty
                                   0.0788    8.8040   clock reconvergence pessimism
                                  -0.3547    8.4493   library setup time
                                             0.3814   slack (MET)

Worst hold path of the partition at fast:

.. code-block:: text

   Startpoint: phasor_write_address[3]$_DFF_P_
   Endpoint: gen_lane[1].u_lane.previous_product[17]$_DFF_P_
        2    9.1890    0.0260    0.1323    0.6886 v phasor_write_address[3]$_DFF_P_/Q (sg13g2_sdfrbp_1)
                                             0.6893   data arrival time
                                   0.0500    0.6960   clock uncertainty
                                  -0.0222    0.6738   clock reconvergence pessimism
                                  -0.0838    0.5900   library hold time
                                             0.0993   slack (MET)

Worst setup path of the top at slow:

.. code-block:: text

   Startpoint: u_core.prime_q[8]$_DFF_PN0_
   Endpoint: u_core.g_lane[1].u_integrator.phase_next[22]$_DFF_P_
                                             9.0448   data arrival time
                                  -0.2300    9.5741   clock uncertainty
                                   0.0960    9.6701   clock reconvergence pessimism
                                  -0.3567    9.3134   library setup time
                                             0.2686   slack (MET)

Worst hold path of the top at fast:

.. code-block:: text

   Startpoint: u_reset/u_axi_sync/stage1$_DFF_PN0_
   Endpoint: u_reset/u_axi_sync/stage2$_DFF_PN0_
        1    2.0254    0.0129    0.1135    0.8988 v u_reset/u_axi_sync/stage1$_DFF_PN0_/Q (sg13g2_dfrbp_1)
                                             0.8989   data arrival time
                                   0.0500    0.9182   clock uncertainty
                                  -0.0826    0.8356   clock reconvergence pessimism
                                  -0.0210    0.8145   library hold time
                                             0.0844   slack (MET)

Flat timing of the same netlists and parasitics closes in all four
placements, +0.269 ns setup at slow and +0.084 ns hold at fast, with the
worst paths inside the top (doc/budgets.rst, Flat run on the final outline).

What moved
----------

=====================================  ======================  ======================
Figure                                 First outline (007)     Final outline
=====================================  ======================  ======================
Setup, pdc_chan / pdc_top              +0.570 / +0.149 ns      +0.381 / +0.269 ns
Hold, pdc_chan / pdc_top               +0.032 / +0.077 ns      +0.099 / +0.084 ns
Flat setup / hold                      +0.147 / +0.032 ns      +0.269 / +0.084 ns
Memory clock lead (flow, clock tree)   0.77 to 0.97 ns         0.756 to 0.871 ns
Clock slew at typical, chan / top      91 / 94 ps              87 / 91 ps
Partition utilization                  56.1 %                  64.2 %
Top die                                6.657 mm2               6.353 mm2
=====================================  ======================  ======================

The partition's setup margin fell with the denser outline, and the top's
rose, because the flow now repairs what sign-off reads. Hold improved at
both levels. The memory clock lead fell by at most 14 ps at its low end,
where the tree builder found the nearest net to the 0.8 ns aim; the memory
read paths still pass with the setup figures above. The scan_en trees reach
their scan-enable pins with at most 0.33 ns (partition) and 0.69 ns (top, at a
clock gate's test enable) of slew at slow on the flow's extraction, and the
electrical check passes in shift mode at every corner. The first outline left
no such figure to compare with.

Not checked here: the kit's density rules (no fill is drawn). The stricter
antenna deck was run on the top's GDS (run 010).
