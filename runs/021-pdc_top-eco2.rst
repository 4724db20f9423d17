Run 021: ECO 2 in metal on the top of 2.1
=========================================

The routed top of release 2.1 (final.def a4bf84de2c1354ad, run 019) was
changed by the ECO 2 stage of commit 72b5bf3 with the patches of be4274a,
and the result was signed off whole with ``--record`` as
``pdc_top_g140-eco2`` (2026-12-26, 20:08 to 20:39 UTC, beside
``make release-2.1``). The equivalence check, the GDS layer comparison, the
endpoint slack, the own checks and the strict antenna deck followed on the
same layout (final.def a68a0bef74ff1b3c, final.gds 33c3b03429d44166). The
excerpt is runs/signoff-pdc_top_g140-eco2.rst; doc/eco2.rst describes the
change and the stage.

.. code-block:: text

   SIGNOFF PASS pdc_top_g140-eco2: 31 passed; not applicable: rebuilt, faults, record

The connection list
-------------------

The terms module maps onto 16 gates: five inverters, three NAND2, six NOR2
and two AOI21, nine from ``spare_g07`` and seven from ``spare_g00``. The list
(eco/eco2/connections.txt) cuts 32 pins and makes 48 connections on 16 new
nets. The tapped nets stay within their limits: the buffered ``awaddr[4]``
(``net280``) has the most loads, 7 of 8, and the buffered ``araddr[4]``
(``net267``) the largest load by the list's estimate, 0.108 pF of 0.3 pF.
Every tie of the two groups loses loads, since the mapped terms have no
constant input. Of the 22 gates of the four kinds
in g07 and g00, six are left (one NAND2 and one AOI21 in g07, one inverter,
two NAND2 and one AOI21 in g00), and every other spare cell of the top,
among them all 44 spare flops, is unused (512 of 528 left).

The wiring
----------

41 nets change. 13 tapped inputs gain a branch from a tap on their Metal2 or
Metal3 wiring, two new nets (the new write check and the new read data bit 0)
take over the wiring of the old ones in place and gain a branch from their
spare, the two old nets are wired again from their drivers to their new
loads, 10 tie nets are wired again inside their groups, and 14 new nets are
wired whole. 246 elements of 2.1's wiring were removed as stubs, and 11
branch shapes that lay inside their tapped wires were left out.

===========  ==================  ============================
Layer        New wiring          Sign-off wire length, 2.1 to 2.2
===========  ==================  ============================
Metal1       47.2 um             0 to 47.2 um
Metal2       1,690.4 um          448,560.1 to 450,196.6 um
Metal3       1,174.2 um          808,688.5 to 809,760.0 um
Metal4       none                442,492.0 um, equal
Metal5       none                782,020.1 um, equal
Via1, Via2   101, 239            299,064 to 299,279 vias in all
===========  ==================  ============================

The router's final check in the scratch region counted 19,686 violations,
all among the held shapes (cut at the region's edge and unconnected to the
cells' pins there) and none on a routed net outside a tap's gap; the router
converged in its first round. Read back whole, the ECO top has 0 router
violations and 0 antenna violations, and sign-off's routing check finds 0
opens, shorts and rule violations. The stage took 22.6 s (connection list
7.0, cut 11.9, routing 0.5, check and splice 2.1, database 1.1) and the GDS
13.6 s; an earlier version of the stage, whose router met unresolvable
violations at tie chains, took 35 s in routing alone.

Masks
-----

``make eco-masks`` (scripts/compare_gds_layers.py, 2.1's merged top GDS
badf6cb465154a9e against 2.2's):

==================  ======  ===========  ===========  ========  ========
Layer               Number  2.1 shapes   2.2 shapes   Only 2.1  Only 2.2
==================  ======  ===========  ===========  ========  ========
Metal1.drawing      8/0     11,074,054   11,074,096   17        59
Metal2.drawing      10/0    7,487,836    7,488,287    89        540
Via1.drawing        19/0    5,085,864    5,085,881    17        34
Via2.drawing        29/0    2,797,135    2,797,333    19        217
Metal3.drawing      30/0    2,894,362    2,894,694    43        375
==================  ======  ===========  ===========  ========  ========

No other layer changed (PASS: 5 layers changed, none outside Metal1, Via1,
Metal2, Via2, Metal3). Sign-off's ``frozen`` check agrees: 0 changes on
Via3 to TopMetal2, base layers and clock tree. The five masks were reached in
the first attempt.

Timing
------

==============================  ==================  ==================
Figure                          2.1 (run 019)       2.2 (this run)
==============================  ==================  ==================
Top setup, slow corner          +0.246 ns           +0.246 ns
Top hold, fast corner           +0.089 ns           +0.089 ns
Flat timing, setup / hold       +0.160 / +0.089 ns  +0.160 / +0.089 ns
Partition setup / hold          +0.160 / +0.100 ns  2.1's partition
Power on the workload           339.0 mW            339.0 mW
Static IR drop                  0.068 %             0.068 %
==============================  ==================  ==================

``make eco-slack`` reads every endpoint that the 41 changed nets reach (43 of
them, all in the slave), before and after, with sign-off's parasitics. The
worst setup among them falls from +2.395 ns to +2.212 ns, the worst hold
rises from +0.103 ns to +0.169 ns, and no slack is negative. The endpoints
whose logic changed:

=========================================  ================  ================
Endpoint                                   Setup slow        Hold fast
                                           2.1 to 2.2 (ns)   2.1 to 2.2 (ns)
=========================================  ================  ================
``u_slave.s_axi_bresp[1]`` D               +4.809 to +3.773  +0.186 to +0.187
``u_slave.write_toggle`` D                 +4.718 to +3.664  +0.215 to +0.217
``u_slave.s_axi_rdata[0]`` D               +3.533 to +2.901  +0.356 to +0.473
=========================================  ================  ================

The other read data bits lose 0.11 to 0.29 ns of setup (the read response
0.10 ns) through the extra load on the buffered read address, and the write
index and data registers 0.07 to 0.32 ns through the extra load on the
buffered write address and data. build/pdc_top_g140_eco2/slack/endpoints.tsv
has each endpoint.

Own checks
----------

Every own check passed on the ECO top: the equivalence check of its routed
netlist with the patched RTL (EQUIVALENT, exit 0), the floorplan check with
the spare items (0 failed; spare_used: 16 used of 528, 512 left), the scan
shift simulation (24 chains, 44 spare flops off the chains by name), the
four-state reset check on the patched RTL, TopMetal2 spacing (0), flat timing
in the four placements (above), the proof against 2.1 and its four faults,
and the strict antenna deck on the merged GDS (0 markers). The fault tests of
the new checks pass: tests/faults/eco2_faults.sh (21 gates, a tapped net over
its fanout limit, a short on a routed net, an unreadable violation, a branch
on Metal4 and a used spare left out of the list, each failing) and
tests/faults/gds_layers_fault.py (seven cases, a moved fill cell and a Metal4
shape among them, 135 s).

What was not done
-----------------

* The tie nets of the used gates were wired again whole inside their groups,
  not cut to stubs, because their kept Metal2 chains cover the inputs that the
  change takes over (doc/eco2.rst, The wiring). Their old shapes were on
  Metal1 and Metal2 with Via1, inside the allowed masks.
* A tapped net at its fanout limit is not re-tapped behind its buffer; the
  connection list fails instead. No tapped net was at its limit.
* RR-9 and RR-10 of the release review of 2.1 need new base layers and stay
  open.
