Run 005: sign-off timing and electrical checks on the routed levels
===================================================================

We ran ``signoff run ... --only slack,electrical`` on both routed DEFs. Slack
passed at both levels from the first try. The electrical checks failed::

  pdc_chan  fail port_buffers: 97 ports meet logic with no buffer or pad between: in_data[0], ...
  pdc_top   fail slew/func/slow_1p08V_125C: 7 pins over; worst u_core.g_lane[1].u_divider.g_stage[2].u_gate.u_cell/SCE 2.57 ns (at most 2.507)
  pdc_top   fail port_buffers: 115 ports meet logic with no buffer or pad between: phase_data[32], ...

The flow put no buffer at the ports, so placement now starts with one at every
port. The slew misses were all on scan_en. Both modes hold scan_en by case
analysis, so the repairs never saw its net. The placement repair now runs with
the analysis lifted from scan_en and test_mode, and the buffer trees it builds
are kept from the later repairs, which had taken them out again as useless
(3.03 ns on the next try). The top's scan_in[23] was still bare: the RTL
leaves the top's own scan inputs open, so they got no port buffer, and the
stitcher now gives each such input one. The stale pending row for the
partition's port buffers was taken out.

==========================  ============  ============  ============  ============
Figure                      pdc_chan      pdc_chan      pdc_top       pdc_top
                            before        after         before        after
==========================  ============  ============  ============  ============
electrical                  FAIL (1)      PASS 19/19    FAIL (3)      PASS 19/19
slack                       PASS 42/42    PASS 42/42    PASS 45/45    PASS 45/45
Setup slack (ns)            +0.470        +0.557        +0.322        +0.508
Hold slack (ns)             +0.097        +0.091        +0.069        +0.073
==========================  ============  ============  ============  ============

The Metal5 derating of run 003 moved the routes, and the kept scan_en tree,
which no later repair may touch, failed slew again at the top (3.18 ns at a
clock gate's SCE). The placement repair now meets slew and load with 30 % and
20 % in hand, and both levels pass again. Setup shrank with the new placement
at both levels, to +0.214 ns in the partition and +0.085 ns at the top, where
the worst path runs from phasor_first through a hold delay cell (1.28 ns into
0.21 pF) to the west register.

The top's slack is timed by the partition's views, not flat. The early run
(``--early`` on each final.def) passes lock, sdc, constrained and exceptions at
both levels. The rest of sign-off, DRC and LVS among it, was not run here.
