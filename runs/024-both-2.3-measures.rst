Run 024: the measures of release 2.3, one layout each
=====================================================

Each measure of 2.3 went in as a commit of its own, and both levels were laid
out at each commit in a worktree of its own with the same flow and eight
threads (2026-12-27, 02:49 to 04:55 UTC, one layout at a time beside the
sign-off of run 025). Sign-off measured each layout with
``--only power,clocks,slack,electrical`` on the workload at the typical
corner; the partition's layout of a commit was the partition that its top
read. The estimates are those of run 023, made before the measures were
taken.

Logic power by step
-------------------

Logic power is ``power_mw - macro_power_mw`` in mW; setup at the slow corner,
hold at the fast corner, and the worst clock slew at the typical corner.

Partition (``pdc_chan``):

=================================================  =======  ======  =======  ======  ========  ========
Step (commit)                                      Logic    Change  Setup    Hold    Slew ps   Estimate
=================================================  =======  ======  =======  ======  ========  ========
Release 2.2 (run 023)                              41.390           +0.160   +0.100
Hold aim 0.10 ns (6d2897f)                         41.391   +0.00   +0.130   +0.133  90        cost
Wire values fitted, every stage (6761d1d)          41.702   +0.31   +0.105   +0.130  95        none
Repair margins 10 % (28f9e07)                      41.443   -0.26   +0.194   +0.133  84        -0.2
Downsizing, guard 0.3 ns (0a95b01)                 41.256   -0.19   +0.100   +0.133  85        -0.3 to -1
Clock slew aim 0.20 ns (b89c938)                   41.130   -0.13   +0.099   +0.131  124       -0.3
Density 0.95 (52dc885)                             40.367   -0.76   +0.156   +0.135  126       -0.3 to -0.8
Flops without Q_N (58ab4ad)                        34.384   -5.98   +0.151   +0.138  122       -3 to -8
Wire values for global routes only (28b24c1)       34.441   +0.06   +0.123   +0.138  95        none
=================================================  =======  ======  =======  ======  ========  ========

Top (``pdc_top``, its own logic):

=================================================  =======  ======  =======  ======  ========  ========
Step (commit)                                      Logic    Change  Setup    Hold    Slew ps   Estimate
=================================================  =======  ======  =======  ======  ========  ========
Release 2.2, ECO top (run 023)                     66.427           +0.246   +0.089
2.2's flow on the folded RTL (50a6179)             65.891   -0.54   +0.358   +0.079  97
Counter gates (93f818a)                            65.273   -0.62   +0.272   +0.085  102       -1.1
Hold aim 0.10 ns (6d2897f)                         65.532   +0.26   +0.277   +0.123  94        cost
Wire values fitted, every stage (6761d1d)          64.054   -1.48   +0.323   +0.109  110       none
Routed repair aim 0.05 ns (3d244cb)                64.054   0.00    +0.323   +0.109  110       none
Repair margins 10 % (28f9e07)                      64.391   +0.34   +0.236   +0.124  98        -0.7
Downsizing, guard 0.3 ns (0a95b01)                 64.212   -0.18   +0.266   +0.114  101       -0.3 to -1
Clock slew aim 0.20 ns (b89c938)                   63.464   -0.75   +0.263   +0.124  138       -0.5
Flops without Q_N (58ab4ad)                        55.219   -8.25   +0.274   +0.121  136       -4 to -12
Wire values for global routes only (28b24c1)       54.974   -0.25   +0.246   +0.131  127       none
=================================================  =======  ======  =======  ======  ========  ========

The step of 58ab4ad was laid out from a work tree equal to that commit's
flow; its top also carried the partition's density.
The last row at each level is the sign-off of run 025, whose figures equal
those of its trial layout to the last digit. The density of 52dc885 changes
only the partition, so the top was not laid out again for it.

What the figures say
--------------------

The flops were the measure with the most to act on, and it gave what the
Liberty predicted: in the partition the flops fell from 22.4 to 16.4 mW,
and the 1,056 inverters that stand in for Q_N added about 0.3 mW. At the top
the flops fell from 34.3 to 25.8 mW. Every other measure moved the logic
power by less than the spread that a new layout brings by itself: the
2.2 flow on the folded RTL, with no change of flow, came out 0.54 mW under
2.2's top.

The counter gates saved 0.62 mW of the 1.1 mW estimated; their seven gates
and the deeper tree behind them took 0.24 mW more clock power. The hold aim
of 0.10 ns added 211 hold buffers in the partition (0.09 mW) and 470 at the
top (0.40 mW) and brought hold from +0.100 and +0.085 ns to +0.133 and
+0.123 ns. The wire values fitted to extraction cost the partition 0.31 mW and
saved the top 1.48 mW: the placement repair, which now saw the long nets at
their extracted weight, buffered the top's flops off their long wires, and
``sg13g2_sdfrbp_1`` takes more internal energy at a larger load (its flops
fell by 4.4 mW while its buffers rose by 2.9 mW). The routed repair's aim of
0.05 ns changed nothing: the top's worst setup slack before the routed repair
was already +0.32 ns, so that repair had nothing to do at either aim, and the
two layouts are the same file (final.def 4cd0315e407d1c10).
The margins and downsizing gave tenths of a milliwatt, in both directions,
which is within a layout's own spread. The clock slew aim saved 0.13 and
0.75 mW and took the worst clock pin from 85 to 124 ps in the partition.

Two layouts of the chain failed an electrical item that later steps did not:
at 6761d1d the partition's tree had one buffer with a fanout of 9, and at
6d2897f the top's ``phasor_first`` met logic without a buffer. At b89c938
the partition's setup was +0.099 ns, under the margin; the density step
restored it. None of these layouts was signed off.

The last step was forced by the floorplan check. With the fitted values in
every stage, the placement repair buffered the top's long nets so early that
its placed cell area rose from 0.502 to 0.527 mm2, 65.1 % of the placeable
area against the band of 60 to 64 % round the starting 62 %. The values were
fitted over global routes, so they are now read only where the estimate comes
from global routes, and the top's placement is at 61.1 % again. That cost the
partition 0.028 ns of setup and gave the top 0.25 mW.

RR-9
----

2.1's routed hold repair put a ``sg13g2_dlygate4sd3_1`` before
``u_west.west_valid``. Reading 2.1's global routing reports against 2.0's
(both rebuilt by ``make release-2.0`` and ``make release-2.1``): after the
global routing repair, 2.1's estimate gave that path +0.066 ns of hold at the
fast corner against +0.125 ns in 2.0, because the register's clock arrived
0.019 ns later, the data came 0.026 ns sooner through two ``sg13g2_inv_4``
repeaters that the placement repair had put on the phasor bus, and the
library hold of the new register placement was 0.014 ns larger. The hold
repair also pads endpoints that meet its aim by only a little, and it put the
cell there on that estimate; the extracted wire of the routed layout was
longer, so the cell was not needed.

On 2.1's final layout the options were measured: no cell gave +0.103 ns of
hold and +0.882 ns of setup, a ``sg13g2_buf_1`` +0.144 and +0.773 ns (the
smallest delay that meets 0.10 ns), the delay cell as placed +0.195 and
+0.630 ns, and a clock 0.2 ns earlier +0.193 and +0.668 ns with other paths'
hold down to +0.090 ns. In 2.3 the estimates read the long nets as extraction
does, the path needs no delay cell, and none is there: the register's D comes
from the port buffer ``input259`` through one ``sg13g2_buf_2``. As in 2.2,
the hold repair made the input buffers of ``phasor_data`` delay cells
(``sg13g2_dlygate4sd3_1``, 256 of 256 against 240 in 2.2). In run 025, sign-off
gives the phasor group +0.246 ns of setup and +0.168 ns of hold (2.0: +0.421
and +0.093 ns, 2.2: +0.246 and +0.185 ns; ``scripts/slack_groups.py``). The
setup did not come back: the worst path is still ``phasor_valid`` into
``u_west.west_valid``, now because that ``sg13g2_buf_2`` drives 199 fF of wire
to the register in 0.63 ns, where 2.1 had the delay cell. The trial layout of
the same flow with the wire values in every stage gave the group +0.366 ns.
A larger driver there is the obvious next fix; it was not made in 2.3.

RR-10
-----

``make layer-rc`` fitted each layer's values over release 2.1's nets of
300 um and more, from their global routes against their extraction: 0.999 of
the extracted capacitance in sum on the top (the platform's values 0.835).
On 2.3's routed top (run 025), ``make layer-rc-check`` reads the committed
values against the new extraction: 0.989 of the extracted capacitance in sum
over 2,101 nets, where the platform's values give 0.835 (twelve of the
longest nets shown).

.. code-block:: text

   estimate over extraction on 2101 nets of 300 um and more (capacitance; resistance with vias)
     platform C: sum 0.835, mean 0.856, median 0.813, rms error 29.0 %
     fitted C:   sum 0.989, mean 1.014, median 0.983, rms error 16.5 %
     platform R: sum 0.943, mean 1.017, median 0.836, rms error 72.2 %
     fitted R:   sum 0.976, mean 1.087, median 1.103, rms error 33.8 %

   longest nets; lengths in um by layer, capacitance in pF, resistance in ohm
   net                                 length global route                   routed                          C plat   C fit  C extr  R plat   R fit  R extr
   net1691                               2621 M2:50 M3:425 M4:216 M5:1930    M2:16 M3:523 M4:233 M5:1777     0.2869  0.4270  0.3921    2222    2341    3076
   net5965                               2498 M2:50 M3:1195 M4:245 M5:1008   M2:29 M3:554 M4:223 M5:1538     0.3616  0.4231  0.4143    2726    2095    2627
   net1546                               2059 M2:101 M3:245 M4:86 M5:1627    M2:14 M3:273 M4:172 M5:1579     0.2233  0.3476  0.3914    1728    1670    2572
   net2719                               1886 M3:58 M4:194 M5:1634           M2:1 M3:1 M4:168 M5:1638        0.1364  0.2227  0.1773    1325    1188    1074
   net2169                               1771 M2:108 M3:202 M4:310 M5:1152   M2:8 M3:558 M4:389 M5:770       0.2017  0.2824  0.3024    1558    1196    1995
   net1785                               1534 M2:79 M3:526 M4:122 M5:806     M2:47 M3:100 M4:96 M5:1146      0.1905  0.2477  0.2619    1544    1840    1529
   net6169                               1505 M2:72 M3:122 M4:94 M5:1217     M2:2 M3:469 M4:121 M5:833       0.1486  0.2395  0.2155    1237    1253    1464
   net6640                               1505 M3:461 M4:72 M5:972            M2:25 M3:779 M4:159 M5:638      0.2295  0.3177  0.3666    1439    1090    3498
   u_west.g_west[1].word[59]             1498 M2:43 M3:958 M4:43 M5:454      M2:16 M3:432 M4:72 M5:932       0.2438  0.2732  0.2685    1877    1259    1856
   u_west.g_west[0].word[13]             1490 M2:36 M3:900 M4:43 M5:511      M2:3 M3:368 M4:90 M5:997        0.2545  0.2922  0.3219    1833    1137    2378
   _04785_                               1476 M2:14 M3:835 M4:43 M5:583      M2:1 M3:478 M4:82 M5:902        0.2585  0.3029  0.3215    1735    1069    2040
   u_west.g_west[3].word[7]              1476 M2:14 M3:569 M4:29 M5:864      M2:4 M3:293 M4:30 M5:1109       0.1889  0.2532  0.2811    1511    1199    1589

The phasor bus
--------------

``scripts/phasor_bus.py`` follows the 258 inputs from the top's pins to the
west registers and the 256 bits from there to the four partitions' pins.
From the west registers to the partitions, a bit runs about 1.6 mm:

==================================  ======================  ======================
Figure                              2.2 (ECO top)           2.3 trial layout
==================================  ======================  ======================
Repeaters, per bit                  404, 1.58               678, 2.65
Repeater cells                      buf_1 to inv_4          buf_1 and buf_2
Mean spacing on the long run        629 um                  595 um
Wire, Metal2 / 3 / 4 / 5 (mm)       15.9 / 112 / 43 / 261   16.3 / 134 / 41 / 238
Power of the bus (mW)               10.07                   8.15
==================================  ======================  ======================

Most of the bus's power is the switching of its fixed wire (about 3.3 mW)
and of the partitions' input pins (about 1.6 mW); the repeaters' own
internal power is 0.33 mW. With the wire fixed, fewer repeaters would save
about 0.2 mW, smaller ones none (buf_1 and buf_2 are the smallest), and
moving the bus from Metal3 to Metal4 at most 0.3 mW, so its repeaters were
left to the flow's repairs.

What was not run
----------------

The steps were not signed off whole; only the last is (run 025). Each step
is one layout, so a change of a few tenths of a milliwatt is within the
spread of a layout and not a measured gain. Holding operands on faded bins was
not taken (run 023).
