Run 027: density of release 2.3 without fill
============================================

Sign-off's density rules were run on release 2.3's routed GDS, unfilled, in
a trial configuration of each level that includes its release configuration
and adds ``decks.density = true`` (``signoff run TRIAL --only drc -j 6 --out
build/trial/out_top``; the partition with ``-j 4``). The layouts are those of
run 025 (partition final.gds 0dbb7c278e5aa021, top c79fd3f7e420139b). The
kit's density deck was also run on its own on both files, with a boundary
shape over the top cell as sign-off adds one, for its table of global
figures (4 minutes for the partition).

.. code-block:: text

   FAIL  drc          3 of 14 items passed, 3868 s
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (1543.44, 1029.00) in pdc_top
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1543.44, 1029.00) in pdc_top
           fail rule/M2Fil.h: 32 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...
           fail rule/M3Fil.h: 13 of ...    fail rule/M4Fil.h: 25 of ...    fail rule/M5Fil.h: 35 of ...
           fail rule/M3.j, M4.j, M5.j, TM1.c, TM2.c: 1 each (global)
   SIGNOFF FAIL pdc_top_density_23 (not signed off): 0 passed; failed: drc

   FAIL  drc          3 of 9 items passed, 1701 s
           fail rule/M2.j, M3.j, M4.j, M5.j, TM1.c, TM2.c: 1 each (global)
   SIGNOFF FAIL pdc_chan_density_23 (not signed off): 0 passed; failed: drc

The top's main and extra rules found nothing else; every fault is a density
minimum. Windows are 800 x 800 um at a 400 um step, and the deck reports only
those that lie wholly inside the outline: 35 of the top's 36, and none of the
partition's, which is 740.88 um high. The global figures below are the deck's;
the windows are from ``scripts/density_table.py``, which agrees with the
deck's log within 0.005 points and with all 105 windows that it flagged.

Global density without fill (%), from the kit's deck:

==========  ==========  =========  ===========  =================
Layer       pdc_chan    pdc_top    Limits       Top window, lowest
==========  ==========  =========  ===========  =================
Activ       38.52       35.02      35 to 55     32.35
GatPoly     19.64       17.89      15 or more   no rule
Metal1      36.17       33.22      35 to 60     30.88
Metal2      22.82       21.00      35 to 60     14.73
Metal3      27.11       25.35      35 to 60     18.95
Metal4      24.77       22.75      35 to 60     16.25
Metal5      17.01       16.59      35 to 60     14.18
TopMetal1   15.54       15.59      25 to 70     no rule
TopMetal2   0           20.77      25 to 70     no rule
==========  ==========  =========  ===========  =================

So the front-end layers meet their minimums without fill, the top's Activ by
0.02 points, and every metal misses. The partition's TopMetal2 is zero, as
expected (F24-1). The partition's Metal1 passes its own minimum, but the top's
channels, strips and ring area bring the top under it.

The plan's estimates from the kit's layouts (scripts/kit_density.py):

``scripts/kit_density.py``, each cell over its own boundary (the tap strip
that reaches 0.15 um past it is left out), the memories over their bounding
box:

====================  ========================  ============================  =========================
Item                  Plan                      Measured                      Verdict
====================  ========================  ============================  =========================
Logic cells (77)      33 to 48 % Activ,         35.6 to 55.2 % Activ (43.3 %  corrected, the upper ends
                      7 to 16 % GatPoly         as placed), 9.1 to 24.2 %     higher
                                                GatPoly (15.5 % as placed)
Plain fill cells      20 % Activ, 16 % GatPoly  15.7 to 28.8 % Activ, 13.4    corrected
                                                to 36.0 % GatPoly (24.8 and
                                                29.1 % as placed)
Decap cells           39 to 44 % Activ,         40.8 to 42.1 % Activ,         Activ confirmed, GatPoly
                      28 to 35 % GatPoly        35.4 to 40.0 % GatPoly        corrected
Memories              40 % Activ, 19 % GatPoly  39.9 % Activ, 18.8 to 19.3 %  confirmed
                      37 to 47 % Metal1 to      GatPoly, 37.2 to 47.2 % on
                      Metal4, none above        Metal1 to Metal4, none above
Partition rows        0.551 mm2                 0.549 mm2 (51.0 %)            corrected slightly
Partition memories    0.478 mm2                 0.479 mm2 (bounding boxes)    confirmed
====================  ========================  ============================  =========================

In the partition the cells give 20.70 % Activ and the memories 17.74 %,
which add up to the deck's 38.52 %, and 0.049 mm2 (4.5 %) lies outside rows
and memories, where front-end fill can go.

What this decided. No new layout is needed for the front-end layers, so
plain fill cells stay and the release keeps 2.3's layouts. Metal2 is the
layer to watch: the partition's rows are full of its vertical wires, the
memories hold no fill below Metal5, and the top needs 14 points more, about
0.89 mm2 of fill. The first fill (1.5 and 2 um keep-outs from the kit's fill
macros, 3 um squares) added only 2 to 3 points on Metal2 to Metal5, so the
fill stage takes the kit's minimum distances and sizes, with several grids
on Metal2 and Metal3 (doc/plan.rst, Fill and density). A fill with 0.6 um
squares reached more but breaks the kit's extra rule of a 1 um smallest fill
(M2Fil.a1), and 3 um squares on the top metals break their 5 um minimum
(TM1Fil.a); neither was kept.
