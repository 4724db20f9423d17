Partition port budgets
======================

``pdc_chan`` is hardened once and placed four times, so one constraint set
must hold in ``u_chan0`` (R0), ``u_chan1`` (MY), ``u_chan2`` (MX) and
``u_chan3`` (R180). Each port group gets a budget, which is the share of the
core period given to the top (7.143 ns since release 2.0, 7.692 ns before). It is counted from the mean clock
arrival at the partition's registers (constraints/pdc_chan.sdc). The
partition closes its own side against that budget, and the top closes its
side against the partition's timing views.

Flat timing checks both sides together. ``scripts/flat_timing.sh`` reads
both levels' final netlists, links the partition's netlist into every
placement, reads the top's parasitics and the partition's parasitics once for
each placement, and times the top's functional constraints with propagated
clocks. Setup is read at the slow corner and hold at the fast corner, one
corner a session. The results go to ``build/flat/`` (one CSV a corner, one CSV
of every port, worst paths, and ``run.txt`` with the inputs' checksums).

How a slack is split
--------------------

For every port we take the arrival at the first cell pin inside the
partition (inputs) or at the partition's driver (outputs), referred to the
mean clock arrival of that placement's registers. That is the delay the top
actually uses, and the wire across the edge counts as the top's. The top
margin is the budget less that delay. The partition margin is the rest of the
flat slack, which is roughly the slack the partition sees against its
budget. Derates and clock reconvergence are not split, so the two margins are
estimates within a few tens of picoseconds. For example, at ``u_chan0`` the
top delivers ``in_valid`` 5.04 ns after the partition's mean clock, 1.57 ns
past the 3.46 ns budget, and the partition's own logic behind the pin leaves
0.89 ns, so the flat slack is -0.68 ns.

First flat run
--------------

The run of 2026-12-25 at 21:15 UTC used commit 67b54f4 with the sign-off
netlists and parasitics of both levels. It took 99 s at the slow corner and
86 s at the fast one, on two threads.

==========================  ==============================================================
Level                       Netlist and parasitics (sha256, first 16 digits)
==========================  ==============================================================
``pdc_chan``                sign-off run of the layout with final.def 8a2b4dca734e4e93
                            (final.v dd540282672d9212)
``pdc_top``                 sign-off run of the top exported at 20:32 (final.v
                            d3d018308752371f)
==========================  ==============================================================

Worst flat slack through each port group, in ns (setup at slow, hold at
fast):

=========  =======  ======================  ==================================  ==================================
Group      Paths    First budget            Setup, u_chan0 / 1 / 2 / 3          Hold, u_chan0 / 1 / 2 / 3
=========  =======  ======================  ==================================  ==================================
``in_*``   79       0.45 T (3.461), min 0   -0.684 / -0.657 / 1.909 / 1.936     0.665 / 0.784 / 0.511 / 0.552
``cfg_*``  68       0.45 T (3.461), min 0   3.165 / 3.206 / 2.193 / 2.237       0.365 / 0.360 / 0.531 / 0.496
``out_*``  78 - 83  0.40 T (3.077), min 0   3.987 / 4.550 / 4.694 / 4.713       0.363 / 0.350 / 0.288 / 0.272
``rst_n``  171      0.45 T (3.461), min 0   4.221 / 3.984 / 4.039 / 4.070       0.440 / 0.510 / 0.499 / 0.498
=========  =======  ======================  ==================================  ==================================

``rst_n`` is timed by recovery and removal at the partition's clear pins.
Over the whole flat design the worst setup slack is -0.684 ns (the
``in_valid`` path above) and the worst hold slack is 0.075 ns, inside the
top's reset controller. Each level's own sign-off of the same layouts gave
0.290 ns setup and 0.046 ns hold (``pdc_chan``) and 0.508 ns setup and
0.073 ns hold (``pdc_top``), so flat hold agrees with the top's, and flat
setup shows a miss that neither level sees alone.

The split shows where the time goes, in ns at the worst port of each group:

=========  =================================  ==============================  ==============================
Group      Top delay at setup, 0 / 1 / 2 / 3  Top margin (worst)              Partition margin (worst)
=========  =================================  ==============================  ==============================
``in_*``   5.04 / 4.98 / 3.53 / 3.32          -1.57 (``in_valid``)            0.86 (``in_valid``)
``cfg_*``  3.28 / 3.24 / 4.25 / 4.21          -0.79 (``u_chan2``)             2.52
``out_*``  1.40 / 1.04 / 0.99 / 1.20          1.68                            2.31
``rst_n``  0.68 / 0.84 / 0.82 / 0.76          2.62                            1.36
=========  =================================  ==============================  ==============================

At hold, in ns at the worst port of each group over the four placements:

=========  ==================  ========================
Group      Top margin          Partition margin
=========  ==================  ========================
``in_*``   0.32 (``u_chan2``)  0.06
``cfg_*``  0.19                0.11
``out_*``  0.17                0.09
``rst_n``  0.16                0.28
=========  ==================  ========================

The top delivers ``in_*`` at least 0.32 ns after the partition's mean clock,
against a minimum budget of 0.0 ns, while the partition's input registers
keep the least hold margin of any group.

Final budgets
-------------

We rebudgeted once from the first flat run. Before the second run the
partition was changed so that every ``in_*`` pin goes straight to an input
register that loads in every cycle, and the pair address comes from the top's
framing counter on the new pins ``in_addr[8:0]``. That removed the address
counter behind ``in_valid``, which no budget could have closed, so the
proposed shares stood. The top also drove ``in_valid`` to both north copies
through one ``sg13g2_buf_1`` on 0.46 pF, 2.4 ns of the 5.04 ns it used. The
placement now gives every top net that feeds several partitions its own
buffer beside each partition's pin.

=========  ======================  ======================  ==========================================================
Group      First budget            Final budget            Reason
=========  ======================  ======================  ==========================================================
``in_*``   0.45 T (3.461), min 0   0.65 T (5.000),         The top needed up to 5.04 ns into the north copies, and
                                   min 0.10 ns             with the input register at the pins the partition needs
                                                           under 1.6 ns. The minimum gives the input registers
                                                           0.10 ns of the 0.32 ns that the top delivered at least.
``cfg_*``  0.45 T (3.461), min 0   0.60 T (4.615), min 0   The top needed up to 4.25 ns into the south copies, and
                                                           the partition kept 2.5 ns behind the pins. The top's
                                                           0.19 ns of hold margin was too little to share.
``out_*``  0.40 T (3.077), min 0   unchanged               Both sides kept over 1.6 ns at setup.
``rst_n``  0.45 T (3.461), min 0   0.30 T (2.308), min 0   The reset copy reached every copy within 0.84 ns, while
                                                           the recovery tree inside fans out to every clear pin.
=========  ======================  ======================  ==========================================================

The shares are set in constraints/pdc_chan.sdc and held by the partition's
``[[timing.port]]`` entries in signoff/pdc_chan.toml (``in_*`` at 1.3 % and
65 %, ``cfg_*`` at 60 %, ``rst_n`` at 30 %, ``out_*`` at 40 %). The scan ports
keep 0.45 T and 0.40 T.

Flat run after the rebudget
---------------------------

Both levels were rebuilt from a clean build folder at commit 322fbef and
closed on their own with the final budgets (sign-off slack, electrical,
clocks, sdc and constrained all pass). The flat run of 22:08 UTC read the
netlists and parasitics of those sign-off runs, with the top's port
reference taken from its own registers as in its sign-off (commit 7bd29e5).

==========================  ==============================================================
Level                       Netlist and parasitics (sha256, first 16 digits)
==========================  ==============================================================
``pdc_chan``                build/signoff_chan_se4 of final.def e6b9eaca39402517
                            (final.v 7b636aaddea0247d)
``pdc_top``                 build/signoff_top_se4 of final.def 4a24b68ee95dc9c8
                            (final.v c5b486676bcafa95)
==========================  ==============================================================

Worst flat slack through each port group, in ns (setup at slow, hold at
fast):

=========  =======  ==========================  ==================================  ==================================
Group      Paths    Final budget                Setup, u_chan0 / 1 / 2 / 3          Hold, u_chan0 / 1 / 2 / 3
=========  =======  ==========================  ==================================  ==================================
``in_*``   76       0.65 T (5.000), min 0.10    2.329 / 2.647 / 3.237 / 2.736       0.653 / 0.620 / 0.607 / 0.605
``cfg_*``  68       0.60 T (4.615), min 0       3.774 / 3.688 / 3.577 / 3.588       0.405 / 0.476 / 0.596 / 0.586
``out_*``  78 - 83  0.40 T (3.077), min 0       4.579 / 4.996 / 5.129 / 5.076       0.309 / 0.335 / 0.255 / 0.257
``rst_n``  152      0.30 T (2.308), min 0       2.924 / 2.910 / 2.949 / 3.092       0.587 / 0.590 / 0.579 / 0.537
=========  =======  ==========================  ==================================  ==================================

Over the whole flat design the worst setup slack is 0.147 ns, from the top's
east stage to ``phase_data[22]``, and the worst hold slack is 0.032 ns, on a
scan data pin inside ``u_chan2``. Each level's own sign-off of the same
layouts gave 0.570 ns setup and 0.032 ns hold (``pdc_chan``) and 0.149 ns
setup and 0.077 ns hold (``pdc_top``).

=========  =================================  ==============================  ==============================
Group      Top delay at setup, 0 / 1 / 2 / 3  Top margin (worst)              Partition margin (worst)
=========  =================================  ==============================  ==============================
``in_*``   4.27 / 4.02 / 3.39 / 3.90          0.73 (``in_data[39]``)          1.42 (``in_first``)
``cfg_*``  2.55 / 2.81 / 2.87 / 2.87          1.75                            1.52
``out_*``  1.13 / 1.14 / 1.16 / 1.07          1.91                            2.44
``rst_n``  1.23 / 1.27 / 1.21 / 1.10          1.03                            1.85
=========  =================================  ==============================  ==============================

``in_valid`` now reaches ``u_chan0`` 3.14 ns after the partition's mean
clock, against 5.04 ns before. At hold the top keeps 0.25 ns or more for
``cfg_*`` and ``rst_n`` and 0.34 ns for ``in_*`` past its 0.10 ns minimum.
The combiner registers of the south copies catch ``out_*`` 0.02 ns inside the
0.0 ns minimum, which the partition's own 0.14 ns of hold margin covers, so
the flat hold slack stays at 0.255 ns or more.

Flat run on the final outline
-----------------------------

The outline was derived again from the starting utilizations (plan,
Floorplan), and both levels were laid out again on it with the same budgets
and closed on their own (runs/008). The flat run of 2026-12-26 01:18 UTC
(commit 6af6e99) read the netlists and parasitics of those whole sign-off
runs: ``pdc_chan`` final.def 156da8acfd486e90 (final.v a753f46f617175a0) and
``pdc_top`` final.def 97fd937e9ead3de0 (final.v b36d84adcc0fb45d). It took
117 s at the slow corner and 121 s at the fast one.

=========  ==================================  ==================================
Group      Setup, u_chan0 / 1 / 2 / 3          Hold, u_chan0 / 1 / 2 / 3
=========  ==================================  ==================================
``in_*``   3.076 / 2.911 / 3.136 / 3.126       0.588 / 0.581 / 0.574 / 0.575
``cfg_*``  3.737 / 3.749 / 3.683 / 3.666       0.500 / 0.491 / 0.513 / 0.514
``out_*``  4.306 / 4.727 / 5.246 / 5.080       0.267 / 0.246 / 0.252 / 0.247
``rst_n``  1.712 / 1.712 / 2.138 / 2.181       0.816 / 0.776 / 0.639 / 0.631
=========  ==================================  ==================================

Over the whole flat design the worst setup slack is 0.269 ns, inside the
top's integrator (``u_core.prime_q[8]`` to ``phase_next[22]``), and the worst
hold slack is 0.084 ns, at the top's AXI reset synchronizer. Both equal the
top's own sign-off figures (0.269 ns and 0.084 ns), and the partition's own
were 0.381 ns and 0.099 ns, so no path across the partition edge is the
worst in any placement. The top delays at setup are now 3.57 to 3.79 ns for
``in_*`` (1.21 ns of top margin or more), 2.45 to 2.52 ns for ``cfg_*`` and
0.64 to 1.05 ns for ``out_*``. ``rst_n`` has the least setup slack of the
groups, 1.712 ns in the north copies, with 1.02 ns of top margin and
0.66 ns of partition margin. At hold the combiner registers of all four
copies catch ``out_*`` within 0.006 to 0.034 ns of the 0.0 ns minimum, and
the partition's own 0.094 ns or more keeps the flat figure at 0.246 ns or
more.

Budget table
------------

The final flat slack below is that of the final outline.

.. list-table::
   :header-rows: 1

   * - Group
     - First budget
     - First flat slack, u_chan0 / 1 / 2 / 3 (setup; hold)
     - Final budget
     - Final flat slack, u_chan0 / 1 / 2 / 3 (setup; hold)
     - Reason
   * - ``in_*``
     - 0.45 T, min 0
     - -0.684 / -0.657 / 1.909 / 1.936; 0.665 / 0.784 / 0.511 / 0.552
     - 0.65 T, min 0.10 ns
     - 3.076 / 2.911 / 3.136 / 3.126; 0.588 / 0.581 / 0.574 / 0.575
     - The top needs up to 5.04 ns to the north copies, and the input register at the pins leaves the partition under 1.6 ns of need.
   * - ``cfg_*``
     - 0.45 T, min 0
     - 3.165 / 3.206 / 2.193 / 2.237; 0.365 / 0.360 / 0.531 / 0.496
     - 0.60 T, min 0
     - 3.737 / 3.749 / 3.683 / 3.666; 0.500 / 0.491 / 0.513 / 0.514
     - The top needs up to 4.25 ns to the south copies, and the settings copy keeps 2.5 ns behind the pins.
   * - ``out_*``
     - 0.40 T, min 0
     - 3.987 / 4.550 / 4.694 / 4.713; 0.363 / 0.350 / 0.288 / 0.272
     - unchanged
     - 4.306 / 4.727 / 5.246 / 5.080; 0.267 / 0.246 / 0.252 / 0.247
     - Both sides keep over 1.6 ns at setup.
   * - ``rst_n``
     - 0.45 T, min 0
     - 4.221 / 3.984 / 4.039 / 4.070; 0.440 / 0.510 / 0.499 / 0.498
     - 0.30 T, min 0
     - 1.712 / 1.712 / 2.138 / 2.181; 0.816 / 0.776 / 0.639 / 0.631
     - The reset copy arrives within 0.84 ns, and the recovery tree to every clear pin gets the rest.

Release 2.0 at 7.143 ns
-----------------------

The shares of 1.1 were carried to the 140 MHz grade unchanged, so each budget
shrank with the period by 7 %. Only the earliest ``in_*`` arrival, written in
ns until 1.1, is now a share as well (1.3 %, 0.093 ns), so that it keeps its
share of the shorter period. A first flat run on the trial's layouts with the
flow's top extraction, and the final run on the sign-off netlists and
parasitics of run 016 (build/flat/run.txt: ``pdc_chan`` final.def
e740740c1b2540fb, ``pdc_top`` final.def fb963d09d909f6b7, 107 s at the slow
corner and 109 s at the fast one), both closed every group in every placement,
so no share moved.

.. list-table::
   :header-rows: 1

   * - Group
     - 1.1 budget at 7.692 ns
     - 2.0 first and final budget at 7.143 ns
     - 2.0 flat slack, u_chan0 / 1 / 2 / 3 (setup; hold)
     - Top delay at setup, 0 / 1 / 2 / 3
     - Reason
   * - ``in_*``
     - 0.65 T (5.000), min 0.10 ns
     - 0.65 T (4.643), min 0.013 T (0.093)
     - 1.706 / 1.431 / 2.449 / 2.167; 0.616 / 0.622 / 0.590 / 0.594
     - 4.34 / 4.44 / 3.72 / 3.99
     - The top needs at most 4.44 ns into the north copies, which leaves it 0.20 ns, and the partition keeps 1.23 ns or more behind the pins. The minimum became a share because 0.10 ns was over 1.3 % of the new period.
   * - ``cfg_*``
     - 0.60 T (4.615), min 0
     - 0.60 T (4.286), min 0
     - 3.120 / 3.152 / 3.037 / 3.036; 0.553 / 0.541 / 0.612 / 0.601
     - 2.53 / 2.51 / 2.57 / 2.57
     - Both sides keep over 1.2 ns.
   * - ``out_*``
     - 0.40 T (3.077), min 0
     - 0.40 T (2.857), min 0
     - 3.489 / 4.466 / 4.978 / 4.767; 0.270 / 0.268 / 0.285 / 0.254
     - 1.03 / 0.60 / 0.95 / 0.92
     - Both sides keep over 1.6 ns at setup. At hold the combiner registers catch ``out_*`` within 0.001 to 0.030 ns of the 0.0 ns minimum, and the partition's own 0.097 ns or more keeps the flat figure at 0.254 ns or more.
   * - ``rst_n``
     - 0.30 T (2.308), min 0
     - 0.30 T (2.143), min 0
     - 2.833 / 2.766 / 3.045 / 3.079; 0.679 / 0.698 / 0.615 / 0.607
     - 1.25 / 1.31 / 1.09 / 1.06
     - The reset copy arrives within 1.31 ns, and the recovery tree inside keeps 1.93 ns or more.

Over the whole flat design the worst setup slack is +0.141 ns, inside the
partitions (the partition's own sign-off figure), and the worst hold slack
+0.081 ns, the top's own figure. The ``in_*`` group into ``u_chan1`` is the
tightest boundary at setup, with 0.20 ns of top margin: its pins are the
farthest from the west input registers.

Release 2.3
-----------

The shares stay those of 2.0. Flat timing on the sign-off netlists and
parasitics of run 025 (build/flat/run.txt: ``pdc_chan`` final.def
8d72f134525ab141, ``pdc_top`` final.def 704f4997e590bdaa, 146 s at the slow
corner and 168 s at the fast one) closed every group in every placement.

=========  ======================================  ======================================
Group      Flat setup, u_chan0 / 1 / 2 / 3 (ns)     Flat hold, u_chan0 / 1 / 2 / 3 (ns)
=========  ======================================  ======================================
``in_*``   1.442 / 1.533 / 2.208 / 2.207           0.736 / 0.745 / 0.479 / 0.677
``cfg_*``  3.470 / 3.229 / 3.133 / 3.146           0.439 / 0.506 / 0.601 / 0.607
``out_*``  4.124 / 4.230 / 4.527 / 4.544           0.325 / 0.328 / 0.399 / 0.401
``rst_n``  1.660 / 1.764 / 2.076 / 2.179           0.810 / 0.785 / 0.668 / 0.641
=========  ======================================  ======================================

Over the whole flat design the worst setup slack is +0.123 ns, inside
``u_chan2`` (the partition's own sign-off figure), and the worst hold slack
+0.131 ns, the top's own figure. The ``in_*`` group into ``u_chan0`` is the
tightest boundary at setup: the top reaches its pins with 0.021 ns of its
budget left, and the partition keeps 1.341 ns behind them.

What was not checked
--------------------

The scan ports, ``scan_en`` and ``test_mode`` are left out, since the run
times only the functional mode.

At the first outline the whole sign-off of the same layouts passed at both
levels (runs/007-both-signoff-pass.rst), and flat timing on the netlists and
parasitics of those whole runs (commit 914696c, 2026-12-25 22:43 UTC) gave
+0.147 ns setup at the slow corner and +0.032 ns hold at the fast corner.
