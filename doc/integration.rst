Integration notes
=================

Chiemsee-PDC is delivered as one hard block, ``pdc_top``, that holds four
copies of the hardened partition ``pdc_chan``. This page says what chip
integration receives and what it must provide. Ports, registers and
handshakes are in the interface description (doc/interface.rst).

Views
-----

``make handoff`` collects the views of both levels into ``build/handoff/``.

==========================  ================================================
File                        Contents
==========================  ================================================
pdc_top.gds                 the whole block, partitions and SRAMs merged
pdc_top.v                   routed netlist of the top (partitions as cells)
pdc_top.spef                parasitics of the top
pdc_chan.gds                the partition
pdc_chan.lef                abstract of the partition
pdc_chan_CORNER.lib         one Liberty view per corner (slow, typ, fast)
pdc_chan.v, pdc_chan.spef   routed netlist and parasitics of the partition
\*.sdc                      the constraint set, one file per level and mode
==========================  ================================================

The constraint set is the one the block was signed off with. The functional
mode (``pdc_top_func.sdc``) and the scan shift mode (``pdc_top_shift.sdc``)
both read ``pdc_top.sdc``, which sources the sign-off command's
``sdc.tcl`` for the port budgets.

Placement and supply
--------------------

The block is 3,160 by 2,106.72 um. Signals use Metal1 to Metal5, and the
pins sit on Metal2 to Metal4: ``phasor_*`` on the west edge, ``phase_*`` on
the east edge, ``s_axi_*`` on the north edge inside the channel between the
north partitions, and ``clk``, ``rst_n``, the test ports, ``axi_clk`` and
``axi_rst_n`` on the south edge inside the south channel. VDD and VSS are
the TopMetal2 straps (10 um wide at a 100 um pitch) and the TopMetal1 and
TopMetal2 ring in the 40 um core offset. The chip grid joins the TopMetal2
straps from above. The sign-off drop of 0.074% at the top and 0.042% in the
partition assumes supplies fed over those straps.

Timing at the boundary
----------------------

The phasor bus must arrive within 5.0 ns of the ``clk`` edge (input delay
65% of the period), and each input has one buffer in front of its west
register. ``phase_*`` leaves 3.5 ns for the packetizer. The AXI4-Lite
ports have 6.2 ns of their 15.384 ns period on each side. ``axi_clk`` must
be divided from the source of ``clk`` and rise with it at the block's
pins; the block's tree balances the two to within 76 ps at the registers
that cross between them. Both resets are asynchronous; their minimum
lengths are 16 ``clk`` cycles for ``rst_n`` and 8 ``axi_clk`` cycles for
``axi_rst_n``, with both clocks running.

The output follows the input by exactly 28 cycles, so the acquisition
controller's delay line pairs outputs with shot timestamps at a fixed
depth.

Test
----

``test_mode`` and ``scan_en`` are 0 in function. In test, ``test_mode``
bypasses the reset synchronizers and the partitions' reset copies, and
``scan_en`` shifts 24 chains at 25 MHz: chains 0 to 15 run through the
partitions (chain ``4f + c`` through partition ``f``'s chain ``c``), chains
16 to 22 through the top's ``clk`` registers and chain 23 through its
``axi_clk`` registers. The longest chain has 473 flops.
