Run 015: trial of the 1.1 RTL at 7.143 ns
=========================================

The first run of the 140 MHz grade took the RTL of release 1.1 unchanged
through the flow at commit 35bd94a: ``clk`` at 7.143 ns and ``axi_clk`` at
14.286 ns, scan flops and the RTL's clock gates in, 5 % OCV and 0.23 ns of
setup uncertainty, and the memory clock lead of 1.0 (aim 0.8 ns, first tree
net that gives at least 0.75 ns). Both levels were placed, given their trees,
globally routed and then, since nothing failed after the tree, also routed, so
that sign-off could give the gap to the flow. Sign-off ran ``--only
slack,electrical`` on both routed levels (2026-12-26, 09:48 to 09:52 UTC).

Before the tree, with ideal clocks, both levels fail only where the memories'
clock lead is still missing, plus a few paths into the conjugate product:

========================================  =========  =====  ==========
Failing endpoints at placement            Check      Count  Worst (ns)
========================================  =========  =====  ==========
``pdc_chan``: ``gen_lane[*].u_lane``      setup      96     -0.363
  (registers behind the phasor memories)
``pdc_chan``: ``u_product``               setup      26     -0.253
``pdc_chan``: ``u_amp_track``             setup      1      -0.064
``pdc_chan``: ``u_cordic`` stage          setup      1      -0.050
``pdc_chan``: memories' inputs            hold       97     -0.209
``pdc_top``: ``u_core.g_lane[*]``         setup      128    -0.360
  (registers behind the phase and drift
  memories)
``pdc_top``: memories' inputs             hold       133    -0.257
========================================  =========  =====  ==========

All are in clock ``clk``. Once the tree is built, no endpoint fails at
either level, at either corner, from the tree to the routed layout.

========================  ===================  ===================
Worst slack (ns)          ``pdc_chan``         ``pdc_top``
========================  ===================  ===================
Placed, setup (TNS)       -0.36 (-28.7)        -0.36 (-42.0)
After the tree            +0.20 / +0.07        +0.28 / +0.05
Global route              +0.22 / +0.07        +0.23 / +0.08
Routed, flow extraction   +0.05 / +0.10        +0.09 / +0.08
Routed, sign-off          +0.145 / +0.097      +0.168 / +0.082
========================  ===================  ===================

Pairs are setup at the slow corner and hold at the fast one. Sign-off reads
the routed partition 0.09 ns and the routed top 0.08 ns better than the flow's
own extraction, and the flow's global route reads them 0.17 and 0.14 ns better
than its routed layout. Routing therefore needs about +0.1 ns at global route.

Slack by group
--------------

Sign-off's worst slack of each group, in ns. ``scripts/timing_groups.tcl``
gave the flow's figures.

==============================  ==========  ===========  ===========  ==========
Group                           Placed      Global       Routed       Sign-off
                                (flow)      route        (flow)       setup / hold
==============================  ==========  ===========  ===========  ==========
``pdc_top`` phasor inputs       +0.447      +0.769       +0.538       +0.578 / +0.101
``pdc_top`` phase outputs       +0.885      +0.807       +0.221       +0.344 / +0.167
``pdc_top`` AXI handshakes      +0.454      +0.262       +0.497       +0.699 / +0.222
  (input to output)
``pdc_top`` memory reads        -0.360      +0.231       +0.291       +0.281 / +1.755
``pdc_top`` memory inputs       +4.610      +3.490       +2.803       +2.812 / +0.105
``pdc_chan`` in_* inputs        +0.965      n/a          +0.905       +0.910 / +0.141
``pdc_chan`` memory reads       -0.363      n/a          +0.311       +0.302 / +1.858
``pdc_chan`` memory inputs      +4.219      n/a          +3.068       +3.075 / +0.097
==============================  ==========  ===========  ===========  ==========

The phasor inputs stand at +0.578 ns in sign-off, well above the 0.15 ns the
review asked of the flow. In 1.1 the group's worst path ran from
``phasor_valid`` to ``u_west.west_valid`` (+0.562 ns at 7.692 ns). It was not
the clock gates of the west bank: their enable paths, from the same pin
through the input buffer only, kept +1.30 ns, although the gates' clock pins
see the edge 0.67 ns before the registers' mean arrival. The time went to a
single ``sg13g2_buf_2`` that the repair left on 0.225 pF of wire to the valid
register (1.07 ns from the pin to the D pin, with a 0.77 ns slew there), to
that register's 0.52 ns setup at such a slew, and to its clock arriving
0.30 ns before the mean. At 7.143 ns the repair drives that wire through two
inverters (0.69 ns from the pin, 0.26 ns slew, 0.38 ns setup, clock 0.23 ns
early). Hold cells sit on 22 of the 256 ``phasor_data`` nets, one for each
bit beside the port, none shared, and the group's hold is +0.101 ns.

The AXI handshakes that pass through the slave (``s_axi_awvalid``,
``s_axi_wvalid`` and ``s_axi_bready`` to ``s_axi_awready`` and
``s_axi_wready``, ``s_axi_rready`` to ``s_axi_arready``) keep +0.699 ns of the
1.656 ns that the two 6.2 ns delays leave.

Memories
--------

Sign-off's worst read (from the memory's clock to its read registers) and
input hold of each memory, in ns:

===================================  ====  ==========  ==========  ==========  ==========
Memory                               Lead  Read slow   Read fast   Hold slow   Hold fast
===================================  ====  ==========  ==========  ==========  ==========
chan ``gen_lane[0]`` amplitude       0.724  +0.493     +4.580      +0.356      +0.114
chan ``gen_lane[0]`` phasor          0.658  +0.302     +4.519      +0.331      +0.103
chan ``gen_lane[1]`` amplitude       0.784  +0.495     +4.597      +0.309      +0.097
chan ``gen_lane[1]`` phasor          0.817  +0.406     +4.615      +0.265      +0.139
top ``g_lane[0]`` drift              1.057  +0.699     +4.702      +0.431      +0.142
top ``g_lane[0]`` phase              1.007  +0.545     +4.615      +0.331      +0.105
top ``g_lane[1]`` drift              0.993  +0.622     +4.644      +0.412      +0.144
top ``g_lane[1]`` phase              0.758  +0.281     +4.533      +0.288      +0.111
===================================  ====  ==========  ==========  ==========  ==========

The lead is the tree stage's estimate after placement. The partition's lane 0
phasor memory got only 0.658 ns, under the 0.7 ns bound, because the
search stopped one net below the root and its ``sg13g2_buf_4`` sat at the end
of a 1 mm wire. Commit 7573907 widens the search and stops the stage on any
lead under 0.7 ns.

Worst paths
-----------

The ten worst setup paths of each level at sign-off's slow corner were all
register to register or memory reads:

.. code-block:: text

   pdc_chan  +0.145  gen_lane[1].u_lane.phasor_product[7]  -> u_product.stage_im[28]   (flow +0.051)
             +0.302  gen_lane[0] phasor memory B_DOUT      -> previous_product[*]
   pdc_top   +0.168  g_lane[0].u_reference_select.weight[2] -> u_weighted_sum.product[0][29] (flow +0.093)
             +0.281  g_lane[1] phase memory B_DOUT          -> phase_read[*]
             +0.344  g_lane[*] east stage                   -> phase_data[*]

The flow's ten worst of the routed levels were, at the partition, the
conjugate product's partial sums from ``phasor_product`` and ``stage_prime``
(+0.051 to +0.093 ns) and ``amplitude_word`` into the amplitude tracker
(+0.068 ns); at the top, the weighted sum's products from
``u_reference_select.weight`` (+0.093 to +0.195 ns), the high-pass drift state
from ``hp_shift`` and ``drift_read`` (+0.102 to +0.196 ns).

Outcome
-------

The RTL of 1.1 meets 7.143 ns at both levels at its fixed latency, so no RTL
path was changed. The margins are thin (+0.145 and +0.168 ns), so each later
run is judged at global route against the +0.1 ns the gap needs. Not run
here: the rest of sign-off, flat timing and the own checks (run 016 onwards).
