ECO 2: a CHAN_EN write of zero refused
======================================

Release 2.2 changes the AXI slave of the released top ``pdc_top`` of 2.1. A
write to ``CHAN_EN`` whose bits 3:0 are all zero is refused like the other
illegal writes: the response is SLVERR, the register keeps its value and no
write toggle reaches the core. Every other value is accepted as before, and
the bits above 3 are ignored as before. ``ID`` reads ``0x50444303``. The
partition ``pdc_chan``, its layout and its views are those of 2.1.

From release 2.3 on the change is part of the RTL (``value_ok`` of offset 5 in
``pdc_axi_slave`` and ``ID_VALUE`` in ``pdc_regs``), and
``tests/proofs/run_config_equal.sh`` proves that RTL equal to 2.2's patched
one at every output. Release 2.5 registers the slave's readies, so its
configuration path differs from 2.2's by design; the proof stays in the tree
outside the build and CI and runs at 2.4's release commit ef49acc. This document stays as the record of 2.2: the patches in
eco/eco2/, the stage and the scripts named below are at 2.2's release commit
6440fe2, from which ``make release-2.2`` rebuilds and signs off the ECO top.

The change is made in metal on the routed top of 2.1. Every cell of 2.1 stays
where it is, fill and decap included, and the gates of the change are spare
cells of 2.1. Only Metal1, Via1, Metal2, Via2 and Metal3 differ from 2.1.

Why the zero is refused
-----------------------

With every channel off, no bin has a usable channel. The phase then stops and
``NOCHAN`` counts every bin, which is never a useful setting, only an error of
the acquisition software. Refusing the write keeps the core on its last legal
setting and tells the software at once. Before 2.2 such a write was accepted
with OKAY.

The logic
---------

In ``pdc_axi_slave`` the write check gains one term, and bit 0 of the captured
read data gains another::

    refuse        = (awaddr[5:2] == 5) & (wdata[3:0] == 0)
    write_ok      = write_ok_of_2.1 & ~refuse
    rdata_next[0] = rdata_next_of_2.1[0] | (read_ok & (araddr[5:2] == 0))

``write_ok`` feeds only the write response and the write toggle, so a refused
write still loads the held index and data, which is harmless, because the core
reads them one core edge after a toggle and the toggle does not come.
``write_accept``, and with it ``awready`` and ``wready``, is not touched. An
SLVERR read still returns 0, because the new term is gated by ``read_ok``. The
register file ``pdc_regs`` keeps 0x50444302 as its ID value, and the slave sets
bit 0.

Both terms are computed in a module of their own, ``pdc_eco2_terms``, which
synthesis keeps whole. Its inputs are nets that 2.1 already has: the buffered
address and data bits, the accepted legal write (the one net that 2.1's write
toggle and write response both read), the read check, and the D input of
``s_axi_rdata[0]``.

How the patch is made
---------------------

The RTL, constraints, benches and cases of 2.1 are locked. The change is a set
of patches in eco/eco2/ (RTL, reference model, testbench and case generator,
and doc/interface.rst) that ``scripts/eco_apply.sh eco2`` applies to a copy
under build/eco2/src/. The model and the bench were written from the change's
description, not from the patched RTL. ``make eco`` then runs these steps.

1. The patched top is synthesized with the script and settings of 2.1. This
   netlist is the reference of the equivalence check.
2. ``pdc_eco2_terms`` alone is synthesized onto the four gate kinds that every
   spare group holds (``tools/synth_terms.tcl``): 16 gates, five inverters,
   three NAND2, six NOR2 and two AOI21.
3. ``scripts/eco2_connect.py`` finds the taps in the routed top of 2.1, maps
   each gate onto a spare and writes the connection list. The buffered address
   and data bits are found behind their ports' input buffers. The accepted
   legal write is the input of the write toggle's XNOR that is not the toggle
   itself, which must also feed the write response and nothing else; it is
   compared over 20,000 random inputs with the slave's rule. The read check is
   the net of the read address cone whose value equals ``read_ok`` for all
   4,096 read addresses. The script fails above 20 gates, on a gate of another
   kind, and on a tapped net or tie cell that would pass its fanout limit of 8
   or its load limit. make derives the list again and compares it with the
   committed eco/eco2/connections.txt.
4. ``scripts/eco2_layout.py cut`` applies the list to 2.1's DEF and removes
   the wiring that served only the cut pins (section below).
5. ``flow/eco2_route.tcl`` routes the new branches in a scratch region of the
   top in which every other shape is special wiring, so the router can neither
   move nor reroute it, on Metal1 to Metal3.
6. ``scripts/eco2_layout.py splice`` adds the branches to the DEF as wiring of
   the nets they belong to. It fails on any new shape above Metal3 or outside
   the region.
7. ``flow/eco2_final.tcl`` reads the DEF back, runs the router's own check and
   the antenna check, and writes the database and the netlist. The GDS is
   streamed by the script of 2.1.

The spares
----------

The two groups nearest the slave, ``spare_g07`` (in the slave's region) and
``spare_g00`` (170 um south of it), hold 22 gates of the four kinds. The
change takes nine from g07 and seven from g00. The other 512 spare cells,
every spare flop among them, are left, and the clock tree and the scan chains
are those of 2.1. The list gives each spare with its group and its reach to the
farthest pin that it joins. A new constant input would go to a tie freed by a
used spare, but the mapped terms have none.

==================  ==================================  =======  ===========
Gate of the terms   Spare                               Group    Reach (um)
==================  ==================================  =======  ===========
``_15_`` INV        ``spare_g00_inv_1_2``               g00      254.0
``_16_`` NOR2       ``spare_g07_nor2_1_0``              g07      75.8
``_17_`` INV        ``spare_g07_inv_1_1``               g07      177.8
``_18_`` NOR2       ``spare_g07_nor2_1_2``              g07      77.6
``_19_`` INV        ``spare_g07_inv_1_0``               g07      101.2
``_20_`` NAND2      ``spare_g07_nand2_1_0``             g07      50.4
``_21_`` NOR2       ``spare_g00_nor2_1_0``              g00      209.9
``_22_`` NAND2      ``spare_g00_nand2_1_0``             g00      209.3
``_23_`` NOR2       ``spare_g00_nor2_1_2``              g00      207.2
``_24_`` INV        ``spare_g07_inv_1_2``               g07      94.9
``_25_`` NOR2       ``spare_g07_nor2_1_1``              g07      72.9
``_26_`` AOI21      ``spare_g07_a21oi_1_0``             g07      183.1
``_27_`` NAND2      ``spare_g07_nand2_1_1``             g07      178.3
``_28_`` NOR2       ``spare_g00_nor2_1_1``              g00      210.3
``_29_`` AOI21      ``spare_g00_a21oi_1_0``             g00      177.8
``_30_`` INV        ``spare_g00_inv_1_1``               g00      233.6
==================  ==================================  =======  ===========

g07 holds only three NOR2, so the offset decode of the refusal runs through
g00 and back. That adds wire, not logic, and the write side has over 4 ns of
slack.

Read data bit 0
---------------

The gate in front of ``s_axi_rdata[0]`` also sits on the paths from the core's
registers through the read multiplexer, which are clk to axi_clk paths of one
core period. In the signed-off top of 2.1 the D input of ``s_axi_rdata[0]``
had +4.57 ns of setup slack from the core's registers and +3.53 ns from the
read address, far above the 0.5 ns under which the term would have gone where
those paths do not pass. The term is therefore inserted at that D input.

The wiring
----------

Every net keeps its shapes of 2.1. Of a net that loses pins, the wiring that
served only those pins goes: an element whose removal leaves the kept pins
joined and that reaches no kept pin is removed, and whatever lands on a cut
pin goes as well. A tapped net gains a branch from a tap point on its kept
Metal2 or Metal3 wiring, chosen nearest the new pin, away from the wire's ends
and vias, and where the layer across Via2 is free. In the scratch region the
tapped wire is cut open around the tap, so the router reaches the tap's pin;
on splicing, branch shapes that lie inside the tapped wire are left out.

Two kinds of net depart from that rule.

* The tie nets of the used gates run on Metal2 along their group's row, over
  the inputs of the gates between the tie and its last load. Kept, they would
  cover the inputs that the change takes over. The ten tie nets of g00 and g07
  that lose loads are therefore wired again whole inside their groups, on
  Metal1 to Metal3. Every tie cell keeps its place and its remaining loads.
* The accepted legal write and the old D of ``s_axi_rdata[0]`` keep only
  their drivers, and all their loads move to a new net. Their wiring, which
  reaches Metal4 and Metal5, is handed to that new net in place, less the via
  on the driver's pin and the dead end beyond the tap, and the drivers are
  wired again to their new loads. So no shape on Via3 or above goes.

The records of the run give the new wire length by net and layer, the branch
taps, and the router's check.

Verification
------------

The patched bench stays at twelve runs, the specification's limit, and adds
its cases to three of them. The ``axi`` run writes the 16 values of bits 3:0
alone and with every upper bit set and reads each back, zero with each single
upper bit, zero beside legal writes on consecutive edges, and checks that zero
writes to other registers are still accepted and that SLVERR reads return 0.
The ``reset_transfer`` run places a zero write in every slot from three edges
before to four after a core reset and an AXI reset, axi_clk edge 1 after
``rst_n`` falls and the first accepting edge after the release included. The
``settings`` case ends with the 16 values on the edge before a first, each
giving its own mean in every bin, refused zeros in mid-shot with the core
streaming and zeros around both resets, all against the patched model. The
workload case is the same as 2.1's. Coverage is 100 % of lines and branches
and every mutant is caught, two of them in ``pdc_eco2_terms``.
tests/proofs/run_eco2_equal.sh proves that the patched slave equals 2.1's
wherever no legal CHAN_EN write of zero and no legal ID read is accepted, and
that those transfers give SLVERR with no toggle, or bit 0 set with the other
bits equal; every other source of the top is checked to be the same.

What the change keeps
---------------------

Sign-off's ``frozen`` check compares the ECO top with 2.1's routed top: the
ports, the pins and their order, the outline, the base layers (every cell, its
place, orientation and status, fill and decap included) and the clock tree are
kept, and the layers from Via3 up are held. ``scripts/compare_gds_layers.py``
compares the merged GDS of both releases layer by layer and fails when a layer
outside Metal1, Via1, Metal2, Via2 and Metal3 changed.

Run 021 (runs/021-pdc_top-eco2.rst) gives the sign-off of the ECO top, the
new wire by layer, the changed layers with their shape counts and the slack
of every endpoint that the changed nets reach, before and after.
