Run 023: where release 2.2's power goes
=======================================

Release 2.2 was rebuilt from its release commit 6440fe2 by
``make release-2.2`` (2026-12-27), which gave 2.2's own layouts: the
partition of 2.1 and the ECO top. Sign-off's power check was run on them with
the configurations of this release and an output folder of its own, the
partition on its runs ``workload`` and ``shots`` and the top on its
workload, all at the typical corner:

.. code-block:: text

   signoff run signoff/pdc_chan_g140.toml --only power,slack -D layout=build/releases/2.2/build/pdc_chan \
       --out build/power/r22_chan_workload          (and -D power_run=test=shots for r22_chan_shots)
   signoff run signoff/pdc_top_g140.toml --only power,slack -D layout=build/releases/2.2/build/pdc_top_g140_eco2 \
       -D chan=build/releases/2.2/build/pdc_chan -D chan_report=build/power/r22_chan_workload/report.json \
       --out build/power/r22_top_workload
   python3 scripts/power_breakdown.py build/power/r22_chan_workload build/power/r22_chan_shots --activity
   python3 scripts/power_breakdown.py build/power/r22_top_workload --activity

A run of the power check alone leaves the partitions out of the top's
``power_mw`` and ``macro_power_mw``, so the top's figures below are its own.
The partition's figures on ``shots`` equal those of run 019 (59.403 mW).

Sign-off's figures
------------------

========================  ==================  ==================  ==================
Figure (mW)               ``pdc_chan``        ``pdc_chan``        ``pdc_top`` own
                          workload            shots               workload
========================  ==================  ==================  ==================
power_mw                  68.547              59.403              101.424
macro_power_mw            27.157              21.670              34.997
logic (power less macro)  **41.390**          37.733              **66.427**
clock_power_mw            4.148               4.040               7.048
sequential_power_mw       22.974              21.592              39.788
combinational_power_mw    14.269              12.101              19.591
internal_power_mw         53.524              46.065              76.179
switching_power_mw        15.010              13.324              25.226
leakage_power_mw          0.014               0.014               0.018
========================  ==================  ==================  ==================

The bounds of 2.3's goals are 0.95 of the two bold figures: 39.321 mW and
63.106 mW. On the workload the partition draws 9.1 mW more than on
``shots``: 1,024-bin shots keep the memories busier (5.5 mW) and 2.5 % of
faded bins against 35 % keep more of the logic switching. The four
partitions add 274.2 mW to the top, 375.6 mW in all on the workload.

By class
--------

``scripts/power_breakdown.py`` sorts every instance of sign-off's
``power/instances.tsv`` by cell and name, and its sums equal the report's
figures to 0.0001 mW.

======================  ================  ================
Class (mW)              ``pdc_chan``      ``pdc_top`` own
======================  ================  ================
Flops                   22.974 (1,892)    39.788 (3,368)
Clock buffers           3.959 (431)       6.842 (663)
Clock gates             0.188 (32)        0.206 (41)
Synthesized logic       12.099            11.631
Repair buffers          2.016 (2,031)     6.726 (3,696)
Hold buffers            0.006 (12)        0.624 (1,049)
Port buffers            0.140             0.601
Memories                27.157            34.997
======================  ================  ================

Flops take 56 % of the partition's logic power and 60 % of the top's. Their
clock pins account for about a quarter of it: the kit's typical Liberty gives
``sg13g2_sdfrbp_1`` about 0.010 pJ on each clock edge, 5.4 mW for the
partition's 1,892 flops at 140 MHz. The rest comes with changes of Q, for
which the same Liberty gives 0.046 pJ at a light load. The largest modules are
the CORDICs (6.0 mW each) in the partition and the dividers (5.4 mW each) at
the top. The registers and the seven event counters (``u_regs``) take
1.45 mW, 1.28 mW of it in their flops, most of which are the 224 count flops
on ``clk``, clocked at every edge.

Memories
--------

Each memory port draws the Liberty's energy when it is enabled (512x32:
36.01 pJ a read, 42.32 pJ a write; 512x16: 19.57 and 23.47 pJ). The
accesses are counted from the enable pins in the workload's activity: in the
partition 3,072 reads and 3,584 writes of each memory over 3,793 cycles, at
the top 3,072 and 3,585.

=====================================  ===========  ============================
Memory                                 Sign-off mW  Accesses x energy, mW
=====================================  ===========  ============================
Partition, 512x32 (each of 2)          8.793        9.681
Partition, 512x16 (each of 2)          4.785        5.323
Top, 512x32 (each of 4)                8.744-8.755  9.678
=====================================  ===========  ============================

Sign-off's figure is 9 to 10 % under the count, which fits a timer that
takes the duty of each port's enable as independent of the other's, where
the workload reads and writes together. The memories' share is set by the
workload in either reckoning and does not move with the layout.

Estimates of the measures
-------------------------

Each measure was estimated from these tables before it was taken; run 024
measures each one on a layout of its own.

===================================  ======================================================  ================
Measure                              What it acts on in 2.2                                  Estimate
===================================  ======================================================  ================
Flops without the inverted output    changes of Q: about 17.6 mW of flop power in the        3 to 8 mW,
                                     partition, 30 mW at the top; Liberty gives 0.021        4 to 12 mW
                                     against 0.046 pJ for each                               at the top
Downsizing past a guard band         synthesized logic and repair buffers, 14.1 and 18.4 mW  0.3 to 1 mW each
Placement repair margins             repair buffers, 2.0 and 6.7 mW                          0.2 and 0.7 mW
Clock slew aim 0.20 ns               clock buffers, 4.0 and 6.8 mW                           0.3 and 0.5 mW
Partition density 0.95               switching of the partition's nets, 15.0 mW              0.3 to 0.8 mW
Counter gates                        the counters' flops, 1.28 mW                            1.1 mW (top)
Hold aim 0.10 ns                     hold buffers, 0.006 and 0.62 mW                         cost 0.1 to 0.6 mW
RR-10 (fitted wire values)           margin fix                                              none claimed
Operands held on faded bins          2.5 % faded bins on the workload                        not taken
===================================  ======================================================  ================

The flop estimate takes the partition's flop power less its clock pins, and
less than half of it for the flops without Q_N, minus an inverter for the
flops whose Q_N synthesis used (1,056 of 1,892 in the partition).
