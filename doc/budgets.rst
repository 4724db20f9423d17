Partition port budgets
======================

``pdc_chan`` is hardened once and placed four times, so one constraint set
must hold in ``u_chan0`` (R0), ``u_chan1`` (MY), ``u_chan2`` (MX) and
``u_chan3`` (R180). Each port group gets a budget, which is the share of the
7.692 ns core period given to the top. It is counted from the mean clock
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

Proposed final budgets
----------------------

These are proposals until both levels have been closed again with them and
flat timing has been rerun.

=========  ======================  ========================  ==========================================================
Group      First budget            Proposed final budget     Reason
=========  ======================  ========================  ==========================================================
``in_*``   0.45 T, min 0.0         0.65 T (5.00 ns),         The top needs up to 4.58 ns for ``in_data`` and 5.04 ns
                                   min 0.10 ns               for ``in_valid`` to reach the north placements, while the
                                                             registered ``in_data`` pins keep 3.0 ns inside (1.45 ns
                                                             at the new budget). No budget closes ``in_valid``: it feeds
                                                             the address counter, so the partition can take it no later
                                                             than 4.35 ns after its mean clock. It must be registered at
                                                             the pin, or the top must deliver it from a register near
                                                             each partition, before this budget can hold. The minimum
                                                             gives the input registers 0.1 ns of the top's 0.32 ns.
``cfg_*``  0.45 T, min 0.0         0.60 T (4.62 ns),         The top needs up to 4.25 ns to the south placements, and
                                   min unchanged             the partition keeps 1.37 ns of its 2.52 ns at the new
                                                             budget. The top's 0.19 ns of hold margin is too little to
                                                             share.
``out_*``  0.40 T, min 0.0         unchanged                 Both sides keep over 1.6 ns at setup and 0.09 ns or more
                                                             at hold.
``rst_n``  0.45 T, min 0.0         0.30 T (2.31 ns),         The reset copy reaches every placement within 0.84 ns,
                                   min unchanged             and the recovery tree inside fans out to 171 clears, so
                                                             the partition's margin grows from 1.36 to 2.51 ns and the
                                                             top keeps 1.47 ns.
=========  ======================  ========================  ==========================================================

What was not checked
--------------------

The scan ports, ``scan_en`` and ``test_mode`` are left out, since the run
times only the functional mode. The top's sign-off run of this
layout stopped before its report, so it does not record which partition
views the top was built around, and both levels have been rebuilt since
(partition final.def ad968cd0893c5e2f, top final.def f86984d68167c6c4). The
next run must take both levels from sign-off runs of one build. The top's port
reference pin is chosen by its SDC over all flat registers, partitions
included, which moves the top's own port timing by a few picoseconds against
its own sign-off.
