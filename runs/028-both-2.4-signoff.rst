Run 028: release 2.4 signed off with the fill
=============================================

The fill stage of commit 53ba178 (``make gds``) streamed both levels of
2.3's routed layouts again, listed the nets of the setup paths within 0.1 ns
of the floor and filled each level. The partition was then signed off with
``--record`` and six jobs, the top with ``--record``, eight jobs and the
kit's density rules (its configuration from commit 53ba178 on), and the own
checks of ``make signoff`` ran beside and after them, from commit fb07e59
(2026-12-27, 11:06 to 13:05 UTC, beside ``make release-2.3`` and the
release run). The excerpts are runs/signoff-pdc_chan_g140.rst and
runs/signoff-pdc_top_g140.rst.

.. code-block:: text

   SIGNOFF PASS pdc_chan_g140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pdc_top_g140: 30 passed; not applicable: frozen, rebuilt, faults, record

The routed DEFs are 2.3's byte for byte (partition 8d72f134525ab141, top
704f4997e590bdaa), and so is the partition's GDS before fill
(0dbb7c278e5aa021). The filled GDS files are 37cdeb1553f0e5d5 (partition)
and 62d55d8b6e453ca1 (top). The layer comparison of 2.3's top GDS
(``make release-2.3``) with 2.4's finds every drawing, pin and text layer
unchanged and only the nine fill datatypes new.

Fill and density
----------------

``flow/fill.log`` of each level (shapes is the layer's own shapes that the
fill keeps clear of, near the filled area):

.. code-block:: text

   pdc_chan: 194 rows, 4 memories, 0 partitions, 6166 segments of 864 near-critical nets
   layer         shapes      fill     fill um2  fill %     s
   Metal1         28862      6358        14497    1.35    21
   Metal2        337506     41037       119352   11.08   200
   Metal3        191836     40895       101651    9.44   108
   Metal4         47105     43201       119236   11.07    27
   Metal5         26694     79034       256136   23.79    18
   TopMetal1       4485      3474       169675   15.76     3
   Activ           4462       413         4774    0.44     8
   GatPoly         3775       161         1127    0.10     8
   wrote build/pdc_chan/final.gds in 206 s

   pdc_top: 910 rows, 4 memories, 4 partitions, 707 segments of 69 near-critical nets
   Metal1         74239     71657       259175    4.08   106
   Metal2        533843    135928       438356    6.90   637
   Metal3        331122    118522       377032    5.93   408
   Metal4        114172    125661       414858    6.53   120
   Metal5         71193    149121       522591    8.23    99
   TopMetal1       8577      7860       391425    6.16    10
   TopMetal2        849     32308      1501400   23.63     9
   Activ           5849     17763       205340    3.23    25
   GatPoly         6191       903         6321    0.10    25
   wrote build/pdc_top/final.gds in 652 s

Sign-off's density deck on the top (build/signoff/pdc_top_g140/drc/density.log)
and ``scripts/density_table.py`` on both levels, in %:

==========  ==============  ==============  ==================  ==============
Layer       Top, 2.3        Top, 2.4        Top window, lowest  Partition 2.4
==========  ==============  ==============  ==================  ==============
Activ       35.02           38.55           37.15               38.96
GatPoly     17.89           18.06           no rule             19.74
Metal1      33.22           38.21           36.43               37.51
Metal2      21.00           35.42           27.59               33.91
Metal3      25.35           37.69           27.91               36.55
Metal4      22.75           36.78           27.53               35.84
Metal5      16.59           40.95           33.56               40.79
TopMetal1   15.59           32.44           no rule             31.30
TopMetal2   20.77           44.41           no rule             0
==========  ==============  ==============  ==================  ==============

Every global and window rule passes on the top. Metal2 is 0.42 points over
its minimum, the closest figure; its lowest window, at (1200, 400) um over
the west partitions' memories and the spine, has 2.6 points to spare. The
highest window is Metal3's 42.21 % against 75 %. The partition alone is
under 35 % on Metal2 and has no TopMetal2, which is why its configuration
carries no density rules (F24-1).

The Activ fill adds 3.5 points at the top and 0.4 in the partition, less than
the plan's 4.6 and 2: ``fill.py`` keeps it off every row, and the rows hold
plain fill cells where no logic stands. The top's west and east edges show
about 11 % Activ in 20 um columns under the placement blockages
(doc/img/pdc_top_fill.png).

``make fill-repeat`` filled the partition again with six jobs in place of
eight and got the same file (37cdeb1553f0e5d5). ``make tm2`` found no
TopMetal2 spacing fault with the fill included, the closest being 6.0 um.

Timing with the fill
--------------------

Sign-off's extraction reads no fill from the database. ``bash
tests/fill/run_extraction_test.sh`` extracts the partition as sign-off does
(the same rules, ``extract_parasitics`` on the DEF) three times, with four
shapes beside, above and below the longest Metal3 segment added as fill
(``dbFill``), as ground wires, or not at all:

.. code-block:: text

   net in_data[6], longest Metal3 segment in_data[6] 166080 229320 815040 229320 (DEF units)
   fill shapes in the database: 4
   capacitance of in_data[6] (pF): no shapes 0.201687, as fill 0.201687, as ground wires 0.240894
   RESULT: the extraction does not see fill in the database

The SPEF with fill is the one without, byte for byte but for its date, so
the fill stays in the GDS alone, sign-off's timing is the figure without it,
and the project's own extraction takes the fill as ground wires.

``make fill-timing`` (scripts/fill_timing.py, 688 s with four jobs) takes
each level's fill as grounded shapes in an extraction with sign-off's
rules, and times func and shift at the three corners, without and with the
fill, and flat in the four placements.

.. code-block:: text

   level     mode   corner  check  no_fill  fill    change  signoff  floor  result
   pdc_chan  func   slow    setup  0.123    0.120   -0.003  0.123    0.10   pass
   pdc_chan  func   fast    hold   0.138    0.140   +0.002  0.138    0.08   pass
   pdc_chan  shift  slow    setup  12.658   12.619  -0.038  12.658   0.00   pass
   pdc_top   func   slow    setup  0.246    0.228   -0.019  0.246    0.10   pass
   pdc_top   func   slow    hold   0.377    0.333   -0.044  0.377    0.00   pass
   pdc_top   func   fast    hold   0.131    0.131   +0.000  0.131    0.08   pass
   pdc_top   shift  slow    setup  26.404   26.312  -0.092  26.404   0.00   pass
   flat      func   slow    setup  0.123    0.120   -0.003           0.10   pass
   flat      func   fast    hold   0.131    0.131   +0.000           0.08   pass
   fill timing: PASS

Without the fill, all 24 worst slacks equal sign-off's to the picosecond.
With it, every setup figure falls, by 3 ps in the partition and 19 ps at the
top at the slow corner, and the worst hold figures hold or rise. The top's
hold at the slow corner falls by 44 ps, to +0.333 ns, where the fill moves
the clock skew. By group, the partition's memory inputs lose most (0.154 ns
of 2.910 ns) and its memory reads, the groups nearest the floor, lose
nothing, because the fill keeps clear of their nets; flat timing of the four
placements loses 0.156 ns at most on the ``in`` group (u_chan2, 2.052 ns
left).

The 20 longest nets of the partition (the ``in_data`` bus, 1.27 to 1.67 mm)
gain 3.5 to 14.4 % of capacitance, ``in_data[6]`` from 0.2017 to
0.2307 pF; the top's 20 longest gain 0.7 to 15.5 %, and the clock trunks
under 1 % at both levels. The fill is taken as grounded, which overstates
it, and its coupling across a partition's outline is in neither extraction.

Power with the fill. Sign-off's power reads no fill either. ``make
stage-power STAGE=final`` with the activity of sign-off's workload run and
each extraction of scripts/fill_timing.py at the typical corner gives
30.154 and 30.401 mW of logic in the partition, and 48.240 and 48.776 mW at
the top, without and with the fill. That calculation leaves 7,955 and 15,477
pins of the flow's added cells to the timer, so its figures sit under
sign-off's, but the fill's share is +0.247 and +0.536 mW, which puts the
logic power with fill at about 34.69 and 55.51 mW against the goals of
39.321 and 63.106 mW.

Own checks
----------

============================  ==========================================================
Check                         Result
============================  ==========================================================
make equiv                    both levels equivalent to their RTL
make floorplan-check          every item passes, utilization 63.8 % and 61.1 %
make scan-sim                 every chain shifts at both levels
make xcheck                   passes
make tm2                      no TopMetal2 spacing fault with the fill included
make flat                     setup +0.123 ns, hold +0.131 ns (sign-off's SPEF)
make fill-timing              PASS, with the comparison with sign-off (719 s)
make fill-repeat              the same partition GDS again (37cdeb1553f0e5d5)
make proof                    the three proofs and their faults pass
make check-faults             every fault case fails as it must, the new fill cases too
make pins-check               488 and 205 pins, die areas and the partition's LEF pins
                              equal to 2.3's (make release-2.3)
make antenna-strict           0 markers on the filled top
make handoff, read-back       filled GDS of both levels in build/handoff; sign-off's
                              slack exactly at the three corners in both modes
============================  ==========================================================

``make release-2.3`` signed 2.3 off again from its release commit 431d7ac:
SIGNOFF PASS for both configurations, with DEFs and GDS files equal to run
025's (partition 8d72f134525ab141 and 0dbb7c278e5aa021, top
704f4997e590bdaa and c79fd3f7e420139b). The layer comparison of its top GDS
with 2.4's reports the nine fill datatypes as the only changes (it fails, as
it must for a comparison that allows only Metal1 to Metal3).

Landing check
-------------

``.ci/run`` in a fresh clone of commit 0b70c1c, with an empty build folder
and an empty HOME, was stopped after 4 minutes, with the proofs, the benches
and the flow running, and started again in the same clone (R23-3). The second
run started from an emptied build/ci and passed:

.. code-block:: text

   PASS proofs (361 s, side by side with 4 steps)
   PASS top_function (732 s, side by side with 4 steps)
   PASS flow (732 s, side by side with 4 steps)
   PASS fill_repeat (741 s, side by side with 9 steps)
   failed steps: none
   14 passed, 0 failed

It took 24.7 minutes beside the release run's sign-off of the top.

What was not run or not met
---------------------------

- The sign-off checks ran in two commands of their own and the own checks
  after and beside them, not as one ``make signoff``; the release run from a
  clean clone is run 029.
- Sign-off's timing, power and drop read no fill; ``make fill-timing`` stands
  in for the timing, and the power with fill above is an estimate.
- Density windows that straddle the block's edge, and the partition's own
  windows, are not judged: the kit's deck reports only windows inside the
  outline.
- The SRAMs stay black boxes to DRC and LVS, and no dynamic drop was
  analysed.
- R23-2 stays open, since no new layout was made.
