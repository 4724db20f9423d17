Sign-off of the partition pdc_chan
==================================

The partition was signed off from the routed database of the layout flow, four runs in all on
25 December 2026, with four jobs at a time. The last whole run ends open on one item:

.. code-block:: text

   SIGNOFF OPEN pdc_chan (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, goals, faults
   OPEN  electrical   18 of 19 items passed, 163 s
           fail port_buffers: 97 ports meet logic with no buffer or pad between: in_data[0], in_data[10], in_data[11], in_data[12], in_data[13] and 92 more

Runs
----

Each layout was identified by the SHA-256 of its files when the run started. The flow wrote new
layouts while the runs were going, so the table gives what each run read.

============================  ==============  ============  ============  =========================================
Run                           Started (UTC)   final.def     final.gds     Verdict
============================  ==============  ============  ============  =========================================
build/signoff_chan_full       19:50           11882b8e      2313cb5c      FAIL: structure, equiv, rtl, drc, lvs,
                                                                          electrical, record
build/signoff_chan_logic      20:07           8a2b4dca      (not read)    PARTIAL: structure, equiv, rtl pass
build/signoff_chan_full2      20:09           8a2b4dca      47858d3a      FAIL: drc (no GDS while the flow streamed
                                                                          it again); open: lvs, electrical
build/signoff_chan_full3      20:15           8a2b4dca      47858d3a      OPEN: electrical
============================  ==============  ============  ============  =========================================

The second run also wrote runs/signoff.csv (``--record``), against which the third run's record check
passed with 19 of 19 figures.

Figures of the last whole run:

======================  ==================  ==================
Figure                  First run           Last run
======================  ==================  ==================
Setup slack             0.290 ns            0.470 ns
Hold slack              0.046 ns (fast)     0.097 ns (fast)
Cell area               360,017 um2         358,959 um2
Utilisation (core)      n/a                 73.7 %
Wire length             1.084 m             1.088 m
Power (workload)        54.90 mW            54.43 mW
Static drop             n/a                 0.040 % VDD, 0.034 % VSS (limit 1 %)
Router violations       0                   0
DRC markers             0 (older GDS)       0 of 862 rules
LVS                     not compared        56,145 instances, 27,831 nets
Mutants caught          29 of 30, 15 of 20  29 of 30, 18 of 20
======================  ==================  ==================

Cause and fix
-------------

The first run failed structure on the unread input test_mode, and equiv and rtl on 1889 of 1893
registers and on the four scan_out bits. The partition keeps test_mode in its port group although the
top makes the reset bypass, and its scan chains are stitched after placement, so both were missing
from the configuration. An ``[[allow]]`` entry for test_mode and an ``[[inserted]]`` entry (scan_en and
test_mode held at 0, ports scan_in and scan_out, stage layout) were added, after which all three
checks pass. rtl still rests 119 of 6752 compare points (the product registers) on 20,000 random
cycles.

drc and lvs of the first run found 364,690 shapes of the database missing from the GDS and 105,165
cells that differ. final.gds was written at 19:24 and final.def at 19:49, so the GDS was older than the
database. The flow streamed it again at 20:13, and on that GDS the deck found no marker and lvs
matched every pin. The second run's drc started while the file was being replaced and failed with
"there is no file build/pdc_chan/final.gds".

The open item is electrical:port_buffers. In final.v the input bits go straight into the D pins of the
input flops (for example in_data[10]), and the flow has no step that buffers the partition's ports. The
flow needs a port buffering step before placement, after which the row in signoff/pending goes.

The record check failed on the first run because runs/signoff.csv had no row for pdc_chan.

Not run or not judged
---------------------

The configuration freezes nothing, lists no rebuilt view, goal or fault, and the partition contains no
hardened block, so frozen, rebuilt, goals, faults and levels are not applicable. Density was not
checked by drc, and the memories are black boxes there. The static drop was taken with the supplies fed
over every TopMetal1 pin, not at the top's TopMetal2 crossings. The crossings check did not search the
shift mode. The layout judged here is not the newest one, because the flow wrote another final.def at
20:28 and final.gds at 20:29.
