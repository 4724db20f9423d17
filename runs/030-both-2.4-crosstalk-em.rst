Run 030: electromigration, crosstalk and glitches of release 2.4
==================================================================

The first record of release 2.5. It reads release 2.4's layouts and sign-off
runs (run 028: the DEFs 8d72f134525ab141 and 704f4997e590bdaa, the extraction
with fill of ``make fill-timing``) with the three new checks, on 2026-12-27
between 15:50 and 17:40 UTC: the crosstalk bound and electromigration of
commit 7422749, and the glitch check of commit 7462044, whose ngspice step is
held to 20 ps (a first run with ngspice's default step gave 27.94 % and
25.47 % for the two findings below). No layout was changed.

What the extraction holds
-------------------------

Sign-off's SPEF keeps the coupling capacitances: 209,534 between signal nets
of the partition and 336,909 of the top (the extraction with fill at the slow
corner; each is listed under both of its nets). The timer grounds each at its
own value, which is what ``make xtalk`` with every factor at one reproduces.
Coupling is a large share of the long nets and almost none of the clock
trunks, whose upper levels the tree builder routes with a wider spacing (its non-default rule).

=====================================  ==============  ==============
Share of capacitance that is coupling  ``pdc_chan``    ``pdc_top``
=====================================  ==============  ==============
20 longest nets                        26.6 %          46.5 %
Worst of them                          48.7 %          71.7 %
Clock trunks (``clknet_0_*``,          1.0 % (35)      0.1 % (50)
``clknet_1_*``, clock ports)
=====================================  ==============  ==============

The kit's current limits
------------------------

The technology LEF gives DCCURRENTDENSITY for every layer and cut, and the
kit's process specification (section 2.15, maximum current densities, for 11
years at 105 C) states the same figures with the narrow-line currents. The
LEF writes the cut figures in a field that its format reads per square
micron; the specification gives them per cut, and they are used so (E25-4).

===================  ===================  ==================================
Layer or cut         Limit                Narrow lines
===================  ===================  ==================================
Metal1               1 mA/um              0.36 mA from 0.16 to 0.36 um
Metal2 to Metal5     2 mA/um              0.6 mA from 0.2 to 0.3 um
TopMetal1            15 mA/um
TopMetal2            16 mA/um
Via1 to Via4         0.4 mA a cut
TopVia1              1.4 mA a cut
TopVia2              10 mA a cut
===================  ===================  ==================================

Electromigration of the grid: pass
----------------------------------

``make em`` on sign-off's workload, with all of its dynamic energy in the
3,583 cycles of the sustained shot (of 3,793), each cell at the larger of
(1.32/1.2)^2 times its typical power and its fast-corner power: the top draws
337.7 mA and each partition 61.9 mA. Every segment and cut is within its
limit; the worst at the top is a Metal1 rail at 0.439 (0.193 mA on 0.44 um),
and a TopMetal2 strap carries at most 18.2 mA of its 160 mA.

.. code-block:: text

   pdc_top   Metal1     0.4389  0.193   0.440 um   0.440   VSS  rail VSS (70.970, 1024.380)
   pdc_top   TopMetal2  0.1137  18.200  10.000 um  160.000 VDD  strap VDD (2960.540, 1641.580)
   pdc_top   TopVia1    0.1759  0.985   4 cuts     5.600   VDD  via5_6_4000_2000_1_4_840_840
   pdc_chan  Metal1     0.1538  0.068   0.440 um   0.440   VDD  rail VDD (555.060, 249.480)
   em: PASS

The largest clock net, ``clknet_1_1__f_clk`` at the top (0.396 pF), carries
0.146 mA in each direction, 0.37 of one Via4 cut's DC figure. Signal and clock
wires are not judged, because the kit gives no RMS or peak limit.

Crosstalk delay: fail
---------------------

=========  =====  =============  ========  ==========  =======  =======
Level      Mode   Check          Sign-off  Factor one  Bound    Change
=========  =====  =============  ========  ==========  =======  =======
pdc_chan   func   setup at slow  +0.123    +0.123      -1.060   -1.183
pdc_chan   func   hold at fast   +0.138    +0.138      +0.112   -0.026
pdc_chan   shift  setup at slow  +12.658   +12.658     +12.395  -0.263
pdc_top    func   setup at slow  +0.246    +0.246      -1.994   -2.240
pdc_top    func   hold at fast   +0.131    +0.131      +0.089   -0.042
pdc_top    shift  setup at slow  +26.404   +26.404     +24.863  -1.541
flat       func   setup at slow  +0.120    -           -2.064   -2.184
flat       func   hold at fast   +0.131    -           +0.089   -0.042
=========  =====  =============  ========  ==========  =======  =======

Hold holds under the bound everywhere; setup fails at both levels and flat
(97 endpoints in the partition, 175 at the top). The worst path of the
partition runs through an ``sg13g2_nor2_1`` that drives 64 fF, two thirds of
it coupling, with a grounded slew of 1.0 ns; under the bound its delay goes
from 0.6 to 1.67 ns. At the top the worst nets are repair chains of
``sg13g2_buf_2`` over 700 um wires with slews up to 1.9 ns (527 nets over
1 ns), on the partition pins' inputs (-1.73 ns) and the memory inputs. In flat
timing the phasor inputs of ``u_chan0`` and ``u_chan1`` fail by up to 2.06 ns.
The couplings across the partitions' outlines add 24 fF in all as bounded
(202 partition nets have wires within 2 um of the outline).

The two classes of narrowing gain little. With every neighbour that is
constant in the mode (30,503 couplings of the partition, 54,219 of the top)
and every one whose window never meets the victim's (about 8,500 and 10,000)
taken as quiet, functional setup is -0.996 ns in the partition (64 ps better)
and -1.846 ns at the top (148 ps better), from
``make xtalk XTALK_FLAGS="--narrow constant --narrow window"``. The losses
sit in the drivers, so they are mended in the layout and the release bound
is not narrowed.

Crosstalk glitches: fail
------------------------

================  ==========================  ===============================
Class             Worst bound (partition,     Worst after simulation
                  top)                        (partition, top)
================  ==========================  ===============================
clock             14.8 %, 17.7 %              no simulation needed
reset             35.1 %, 52.0 %              22.9 %, 24.5 %
synchronizer      none, 41.3 %                none, 18.5 %
clock gate enable 54.3 %, 65.1 %              24.1 %, **27.9 %** (net1695)
memory control    43.4 %, 26.9 %              19.3 %, 16.0 %
scan_en           45.8 %, 53.3 %              24.0 %, **27.9 %** (net1695)
test_mode         none, 32.1 %                none, 16.7 %
================  ==========================  ===============================

Two nets of the top stay over 25 % of the supply in ngspice at the fast
corner: ``net1695``, a leaf of the ``scan_en`` tree held at 0 behind an
``sg13g2_buf_4`` with 199 of its 373 fF in coupling (27.93 %), and
``net2021``, a clock gate's enable behind an ``sg13g2_buf_2`` with 162 of
316 fF in coupling (25.48 %).

Conclusion
----------

Both crosstalk findings need a new layout of both levels, so release 2.5 is
laid out again (run 031) and R23-2 goes with it.
