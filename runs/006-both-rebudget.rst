Run 006: partition rebudget and the second flat run
====================================================

The first flat run of both levels missed setup by 0.684 ns on ``in_valid``
into the north copies ``u_chan0`` and ``u_chan1``. Two things added up. The
partition had its pair address counter between ``in_valid`` and the first
register, so it could take the pin no later than 4.35 ns after its mean clock.
The top drove ``in_valid`` to both north copies through one ``sg13g2_buf_1``
on 0.46 pF, which alone took 2.4 ns of the 5.04 ns the top used::

  2.415    6.901 ^ fanout6622/X (sg13g2_buf_1)
  0.748    7.649 v u_chan0/_42108_/Y (sg13g2_nand2_1)
  ...
          -0.684   slack (VIOLATED)

The RTL now registers every ``in_*`` pin at the partition's edge and takes the
pair address from the top on ``in_addr[8:0]``. We rebudgeted once from the
first flat result (``in_*`` 0.65 T with a 0.10 ns minimum, ``cfg_*`` 0.60 T,
``rst_n`` 0.30 T, ``out_*`` unchanged), and the placement now puts a kept
``sg13g2_buf_2`` beside each partition's pin on every top net that feeds
several partitions (179 buffers), so that the trunk from the west stage ends
on buffer inputs in the spine.

The first clean rebuild passed the partition's checks, but the top failed
electrical on the scan enable tree::

  fail slew/func/slow_1p08V_125C: 24 pins over; worst u_core.u_transport_gate.u_cell/SCE 3.328 ns (at most 2.507)

The tree is kept from the later repairs, so its wires are judged only on the
placement's estimate, and routing left one of its ``sg13g2_buf_1`` on
0.45 pF. Every buffer and inverter of the kept trees is now sized to a drive
of 4. The next build passed electrical but missed setup at sign-off by
0.028 ns on a top path from a phase memory's read register into the
integrator, which the flow's own extraction gave +0.432 ns. Weak drivers on
long wires read much slower with sign-off's maximum-RC extraction, so the
repair on extracted wires now aims at a setup margin of 0.5 ns. The rebuild
after that also took up the new synthesis and scan settings for the
two-flop synchronizers, and the floorplan check learned their new names.

The second flat run first showed -0.022 ns on ``phase_data[22]``. The top's
output budgets counted from the mean clock of all flat registers, which the
partitions pull 0.2 ns early. The flat script now counts them from the top's
own registers, as the top's sign-off does, and reads 0.147 ns there, against
0.149 ns in that sign-off. Every port group closes in all four placements.

=============================  ==================  ==================  ==================
Figure                         First flat run      Failed rebuilds     Final (322fbef)
=============================  ==================  ==================  ==================
Flat setup, ``in_*`` (worst)   -0.684 (u_chan0)    not run             +2.329 (u_chan0)
Flat setup, whole design       -0.684              not run             +0.147
Flat hold, whole design        +0.075              not run             +0.032
``pdc_chan`` sign-off slack    +0.290 / +0.046     +0.570 / +0.032     +0.570 / +0.032
``pdc_top`` sign-off slack     +0.508 / +0.073     +0.107, -0.028      +0.149 / +0.077
``pdc_top`` electrical         PASS                FAIL (slew), PASS   PASS
Router DRC, both levels        0 / 0               0 / 0               0 / 0
Top gcell edges over capacity  47                  9, 33               14
=============================  ==================  ==================  ==================

Sign-off here means ``signoff run --only slack,electrical,clocks,sdc,constrained``
(build/signoff_chan_se4 and build/signoff_top_se4), all five of which pass
at both levels. The floorplan check passes at the top and lists only the
partition's utilization (56.1 %) as pending, and the early runs pass at both
levels. The whole sign-off, the equivalence check and the kit's DRC and LVS
were not run on these layouts.
