Chiemsee-PDC implementation plan
================================

Chiemsee-PDC is the phase demodulator and fading-diversity combiner of a
four-frequency DAS interrogator. It takes one complex phasor per range bin
and shot from each of four optical probe frequencies, turns the change of
phase since the previous shot into a phase increment with a weight, combines
the four increments of a bin, integrates the result into an unwrapped phase
and removes slow drift. It runs at 140 MHz (7.143 ns) in IHP SG13G2 and takes
two bins per cycle without stalls. Releases 1.0 and 1.1 ran at 130 MHz
(7.692 ns); release 2.0 is the same block at 140 MHz, with the same function,
interface, outline and latency in cycles.

The block is a top level ``pdc_top`` that holds four copies of one hardened
partition ``pdc_chan`` (``u_chan0`` to ``u_chan3``, one per frequency), the
west input stage, the combiner, the integrator, the high-pass, the east output
stage and the AXI4-Lite configuration slave. Ports and registers are listed in
the interface description (doc/interface.rst).

Lanes and addressing
--------------------

Bins are split by parity across two lanes. Bin ``b`` of a shot goes to lane
``b mod 2`` at memory address ``b/2``, so a bin pair ``k`` carries bin ``2k``
in lane 0 and bin ``2k+1`` in lane 1, and both lanes use address ``k``. A
shot has 128 to 1,024 bins (even), which is 64 to 512 pairs. The sizing
parameter ``LANES`` of the RTL is 2; the architecture accepts 1 or 2.
With one lane, bin ``b`` uses address ``b``, and each memory is two banked
512-word macros selected by one address bit.

Every memory is read once and written once per pair and shot, at the same
address, with the write a fixed number of cycles after the read. The write
distance is below 64 cycles everywhere, so with at least 64 pairs per shot a
write always lands before the next shot reads that address. Reads are
disabled during a priming shot (see below), so an early ``phasor_first``
can never put a read and a write of one address into one cycle.

Number formats
--------------

Phase is counted in units of pi/2^15 rad throughout, so 65,536 LSB make one
turn.

=====================  ========================  =====================================
Quantity               Format                    Notes
=====================  ========================  =====================================
Phasor I, Q            16-bit two's complement
Conjugate product      33-bit signed re and im   range -2^31 to 2^31
Normalization index k  5 bits, 0 to 31           MSB position of abs(re) OR abs(im)
CORDIC x, y            22-bit signed             after normalization to 18 bits
CORDIC angle z         18-bit, modulo 2^18       pi/2^17 rad per LSB
Increment              16-bit signed             pi/2^15 rad per LSB
Weight mantissa        16-bit unsigned           bit 15 set, or 0 for a zero product
Weight exponent        6-bit unsigned, 0 to 33   weight = mantissa x 2^exponent
Log amplitude L        15-bit unsigned           exponent x 2^9 + mantissa bits 14:6
Amplitude state        15-bit, same unit as L    plus a fade bit in the 16-bit word
Fade thresholds        15-bit, same unit as L    enter and exit level
Scaled weight          16-bit unsigned
Referred increment     16-bit signed             modulo 2^16
Mean increment         16-bit signed             modulo 2^16, sign-extended to 32
Integrated phase p     32-bit, modulo 2^32       pi/2^15 rad per LSB
High-pass state e      32-bit signed             12 fraction bits
Output phase           32-bit signed             p, or e rounded (range -2^19 to 2^19-1)
=====================  ========================  =====================================

Partition data path
-------------------

Each lane of a partition works on one bin per cycle. Let ``(I1, Q1)`` be the
new phasor and ``(I0, Q0)`` the one stored for the same bin in the previous
shot. In a priming shot ``(I0, Q0)`` is replaced by ``(I1, Q1)``.

Conjugate product::

    re = I1*I0 + Q1*Q0
    im = Q1*I0 - I1*Q0

Normalization. Let ``u = abs(re) | abs(im)`` (32 bits). If ``u`` is zero the
increment, mantissa, exponent and log amplitude are all zero. Otherwise ``k``
is the position of the most significant one of ``u`` and ``s = k - 17``. Both
parts are shifted so that the larger one has 18 significant bits, with an
arithmetic right shift (rounding towards minus infinity) for ``s >= 0`` and a
left shift otherwise::

    x0 = (s >= 0) ? re >>> s : re << -s
    y0 = (s >= 0) ? im >>> s : im << -s

CORDIC, vectoring mode. The angle ``z`` is kept modulo 2^18 in units of
pi/2^17. A vector in the left half plane is first turned by a quarter turn::

    if x0 < 0 and y0 >= 0:  (x, y, z) = ( y0, -x0,  65536)
    if x0 < 0 and y0 <  0:  (x, y, z) = (-y0,  x0, -65536)
    otherwise:              (x, y, z) = ( x0,  y0,  0)

Then 16 rotations ``i = 0 .. 15`` follow, two per cycle, with
``T[i] = round(atan(2^-i) * 2^17 / pi)``::

    if y >= 0:  (x, y, z) = (x + (y >>> i), y - (x >>> i), z + T[i])
    else:       (x, y, z) = (x - (y >>> i), y + (x >>> i), z - T[i])

The table holds 32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81,
41, 20, 10, 5, 3 and 1. The increment is bits 17 to 2 of ``(z + 2) mod 2^18``,
read as a signed number, which is ``z`` rounded to pi/2^15 and wrapped to
16 bits.

Weight. Let ``j`` be the position of the most significant one of the final
``x`` (17 to 19). The mantissa is ``x >> (j - 15)`` and the exponent is
``k + j - 17``. The CORDIC gain (about 1.647) is in every channel's weight,
so it cancels in the combiner's mean. A weak channel keeps its true small
weight because the exponent carries the normalization shift.

Log amplitude. ``L = exponent * 512 + mantissa[14:6]``, which is log2 of the
product magnitude with a piecewise-linear fraction of 9 bits (512 LSB per
factor of two in magnitude).

Amplitude smoothing and fade. The amplitude memory holds ``{fade, s}`` per
bin. With the smoothing shift ``sh`` (0 to 15)::

    d  = L - s                                  (16-bit signed)
    step = (d >= 0) ? ceil(d / 2^sh) : floor(d / 2^sh)
    s' = s + step
    fade' = fade ? (s' < exit) : (s' < enter)

The step is rounded away from zero, so any nonzero difference moves the state
by at least one LSB and the state settles exactly on a constant input. With
``sh = 0`` the state follows ``L`` at once. In a priming shot the memory is
not read, ``s' = L`` and ``fade' = 0``. The partition sends the increment,
mantissa, exponent and ``fade'`` of every lane to the top.

Top data path
-------------

The combiner works per lane on the four channels ``f`` with their enables
``en[f]``. A channel is usable when it is enabled, not faded and its mantissa
is nonzero. When no channel is usable, the mean is 0 and the bin is flagged
(``phase_nochan``).

1. The reference ``r`` is the usable channel with the largest weight,
   compared as the 22-bit number ``{exponent, mantissa}``. A tie goes to the
   lower channel number.
2. Each usable channel's scaled weight is ``w[f] = mant[f] >> (exp[r] -
   exp[f])``, or 0 for a shift of 16 or more. Unusable channels get
   ``w[f] = 0``. The reference has ``w[r] = mant[r] >= 2^15``.
3. Each increment is referred to the reference, ``q[f] = (incr[f] -
   incr[r]) mod 2^16`` as a signed number, so that increments near plus or
   minus pi on different channels do not cancel.
4. ``N = sum(q[f] * w[f])`` and ``D = sum(w[f])``. The quotient is
   ``Q = sign(N) * floor(abs(N) / D)``, rounded towards zero, with
   ``abs(Q) <= 2^15``.
5. The mean is ``(incr[r] + Q) mod 2^16`` as a signed 16-bit number. It is
   wrapped to 16 bits before it is sign-extended for the integrator, so that
   the same angle never reaches the integrator as two values 2 pi apart.

Integrator. The phase memory holds ``p`` per bin, and ``p' = (p + mean) mod
2^32``.

High-pass. The drift memory holds ``e = p - d`` per bin with 12 fraction
bits, where ``d`` is the drift estimate. With the high-pass shift ``hs``
(1 to 12)::

    u  = (e + mean * 2^12) mod 2^32             (32-bit signed)
    e' = (u - (u >>> hs)) mod 2^32
    out = ((e' + 2^11) mod 2^32) >>> 12          (range -2^19 to 2^19 - 1)

Because ``e`` keeps 12 fraction bits, an offset smaller than ``2^hs`` LSB
still decays. The largest shift is 12 because the word has 32 bits and needs
as many fraction bits as the shift. The integer part then has 20 bits, so the
output range is -2^19 to 2^19 - 1 LSB (plus or minus 8 turns). A steady ramp
of ``a`` LSB per shot settles at ``e = a * (2^hs - 1)``, so ramps up to 127
LSB per shot stay in range at ``hs = 12``. In release 1.0 larger values wrap
modulo 2^32 and are not saturated. Release 1.1 saturates ``u`` at the 32-bit
signed limits instead, as the ECO description (doc/eco1.rst) derives.

Note that a positive residue of ``u`` below ``2^hs`` is kept, because the
arithmetic shift rounds towards minus infinity, while a negative one decays
to 0. The output then keeps at most one LSB of offset.

With ``hs = 0`` the high-pass is off: the output is the integrated phase
``p'`` (full 32 bits) and ``e' = 0`` is written.

Priming
-------

Memories are not reset. The first shot after a core reset, the first shot
after a framing error and the first shot whose bins-per-shot setting differs
from the previous shot's are priming shots. A priming bit travels with every
pair of such a shot through both levels. In a priming shot:

* no memory is read, and every read value is taken as zero;
* the partition uses the new phasor in place of the previous one, so each
  bin's amplitude state starts at its own log amplitude with the fade bit
  clear, and the next shot is valid at once;
* the mean is 0, ``p' = 0`` and ``e' = 0`` are written, and the outputs are
  0 with ``phase_nochan`` set in every lane.

A channel that is enabled in mid-stream needs no priming, because its
partition keeps running while it is disabled.

Framing
-------

The west stage counts accepted pairs against the bins-per-shot setting of
the current shot (``B`` bins, ``B/2`` pairs).

* A pair with ``phasor_first`` starts a shot. If the previous shot is still
  open with fewer than ``B/2`` pairs, this is a framing error (early first),
  and the new shot is a priming shot.
* A pair without ``phasor_first`` is accepted while the shot has fewer than
  ``B/2`` pairs. A pair after the last one of the shot is a framing error
  (late first): it is dropped, and so is every pair up to the next
  ``phasor_first``, whose shot is a priming shot. One error is counted per
  event.
* After a core reset every pair is dropped until the first ``phasor_first``.
  This is not an error.

Gaps in ``phasor_valid`` are allowed anywhere, and the outputs have the same
gaps.

Settings at shot boundaries
---------------------------

The live settings are the core-domain registers written over AXI. When a
pair with ``phasor_first`` leaves the west register, the settings are copied
into one snapshot (bins per shot, channel enables, fade thresholds, smoothing
shift and high-pass shift). Each stage that uses a setting keeps its own copy
and loads it from the snapshot when ``first`` reaches that stage, and the
pair with ``first`` already uses the new copy.

Bins per shot is copied at every ``phasor_first``. The other settings are
copied only when the new shot is not a priming shot. A priming shot uses none
of them, and a non-priming shot always follows a complete shot of at least
64 pairs, while the pipeline is 28 deep. So the snapshot is never overwritten
before the last stage has loaded it, even when an early ``phasor_first`` cuts
a shot to a few pairs, and a shot never runs with a mix of two shots'
settings.

A write accepted on ``axi_clk`` edge ``T`` updates the live register on the
next ``clk`` edge, ``T + 1`` in core cycles. It applies
to every shot whose ``phasor_first`` is captured by the west register on edge
``T + 1`` or later, and to no shot captured on edge ``T`` or earlier.

Latency
-------

Latency counts the register stages after the west input register up to and
including the east output register. It is exactly 28: a pair captured by the
west register on edge ``t`` appears on ``phase_*`` after edge ``t + 28``.
The specification allows 31.

========================================================  ==========  ======
Stage                                                     Level       Cycles
========================================================  ==========  ======
Partition input register, memory address                  pdc_chan    1
Memory access (address registered in the macro)           pdc_chan    1
Previous phasor registered beside the memory              pdc_chan    1
Conjugate product                                         pdc_chan    2
Normalization                                             pdc_chan    1
CORDIC, 16 rotations at two per cycle                     pdc_chan    8
Weight, log amplitude, smoothing, fade, output register   pdc_chan    1
Combiner input register                                   pdc_top     1
Reference, masking and weight scaling                     pdc_top     1
Weighted products and sums                                pdc_top     2
Divider                                                   pdc_top     5
Reference added back, integrator                          pdc_top     1
Transport to the drift memories                           pdc_top     1
High-pass                                                 pdc_top     1
East output register                                      pdc_top     1
Total                                                                 28
========================================================  ==========  ======

The partition adds 15 stages from its ``in_*`` pins to its ``out_*`` pins,
and the top 13 from the partitions' outputs to ``phase_*``. The memory access
stage was not counted in the first estimate of 27. Three stations remain for
retiming the top-level buses.

Clocks
------

``clk`` runs at 7.143 ns (7.692 ns up to release 1.1). ``axi_clk`` is divided from the source of ``clk``
outside the block and rises with it at the block's pins, within the skew
given in the integration notes, with twice the period. Every transfer
between the two domains is therefore a timed synchronous path of one core
period, and no crossing needs a synchronizer except the reset status paths
below. In the ``shift`` mode both clocks run at 40 ns.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
active low, assert asynchronously and deassert through a two-stage
synchronizer in their own domain. Both clocks must run during a reset.

Minimum lengths: ``rst_n`` must stay low for at least 16 ``clk`` cycles and
``axi_rst_n`` for at least 8 ``axi_clk`` cycles. The core reset needs that
long because the AXI slave must stop accepting (two ``axi_clk`` cycles)
before the configuration registers are reset, and the configuration reset
is delayed by 8 core cycles for that reason.

A core reset alone:

* clears the data path at once. Each partition gets a registered copy of the
  synchronized reset, so all four leave reset on the same edge;
* stops the AXI slave within two ``axi_clk`` edges, through two ``axi_clk``
  flops. A transfer accepted before that completes normally;
* resets the configuration registers and counters 8 core cycles after the
  assertion, so that no accepted write can reach a register in reset;
* after it ends, loads the core's copy of the write toggle from the AXI
  domain without performing a write, and only then lets the AXI slave accept
  transfers again.

An AXI reset alone clears the slave's handshake state and its write toggle.
The core sees the AXI domain in reset, stops taking writes and follows the
toggle until the reset ends, so no write is replayed or invented. Streaming
and settings are untouched.

In functional mode the release is exact to the edge. The edges hold when the
pin meets the first synchronizer flop's recovery and removal times before
edge 1. Otherwise each edge of the table can come one edge of its clock
later. For a reset pin that rises between two edges of the clock named below,
the first edge of that clock after the rise is edge 1. A pair that reaches the west
register before its first taking edge is dropped, and a transfer that the
master holds from the cycle after the rise is accepted on the edge in the
table and no earlier. After ``rst_n`` falls, the slave still accepts a
transfer on the first ``axi_clk`` edge, because its ready flops were loaded on
the edge before. The core reset clears the first stage of the slave's core-up
flops at once, so no ready is raised on that edge or later.

=====================  ===========  =========================================================
Event                  Counted on   Edge
=====================  ===========  =========================================================
``rst_n`` rises        ``clk``      West register takes its first pair on edge 4. A pair on
                                    edge 3 is dropped.
``rst_n`` rises        ``clk``      AXI slave accepts first on the first ``axi_clk`` edge
                                    that is also ``clk`` edge 18 or later (18 or 19).
``axi_rst_n`` rises    ``axi_clk``  AXI slave accepts first on edge 6.
``rst_n`` falls        ``axi_clk``  AXI slave accepts last on edge 1, and nothing from edge 2
                                    until the release above.
=====================  ===========  =========================================================

The core count comes from the two synchronizer stages (edge 2) and the west
stage's registered copy (edge 3). The configuration reset delay reports the
configuration settled on edge 10, the receiver arms on edge 11, the
slave's core-up synchronizer lets it raise its readies on the third
``axi_clk`` edge after that, and it accepts on the fourth.
After an AXI reset the two ``axi_clk`` flops of the AXI-up status rise on edge 2,
the receiver arms on the next clk edge, and the slave again raises its readies
on the third ``axi_clk`` edge after that and accepts on the fourth. When both
resets end close together, the slave therefore accepts first on the later of
its two edges.

Write transfer
--------------

Each accepted write stores its address and data in the AXI domain and flips
a toggle bit. The core compares the toggle with its own copy on every cycle
and performs the write when they differ. A level from the AXI side would last
two core cycles and back-to-back writes would merge into one level, so a
toggle is used instead of a level or pulse. Events for the AXI side are held
in counters that the slave reads directly, which is a timed path.

Test
----

Scan is full, with mux-D scan flops (``sg13g2_sdfrbp_1``) swapped in after the
floorplan and stitched by location after global placement. The partition has
four chains and the top stitches its own chains, one for the ``axi_clk``
domain and seven for ``clk``, beside the 16 partition chains. Clock gates are
``sg13g2_slgcp_1`` behind the wrapper ``pdc_clock_gate``, with the test enable
on ``scan_en``. ``test_mode`` bypasses the reset synchronizers, the
configuration reset delay and the partitions' registered reset copy, so in
test each partition's ``rst_n`` is the ``rst_n`` pin. Those flops stay off
the chains.

Floorplan
---------

The outline is derived from the starting utilization of the block
implementation specification (Physical requirements): 64 % in the partition
and 62 % at the top, with the whole outline at 3:2. Utilization is the figure
of the floorplan check, the standard-cell area at placement over the core less
the footprints and 10 um halos of memories and partitions and less the plain
channels and strips. The frozen netlists place 0.354 mm2 of cells in a
partition and 0.500 mm2 at the top.

Partition. The two 512x32 phasor memories (685.49 x 219.77 um) stand side by
side on the north edge, pins south, and the two 512x16 amplitude memories
(402.61 x 219.77 um) at the west end of the south edge, mirrored so that their
pins face north. The memories' wordlines and rails run out to their side edges
on Metal3, so two memories must never abut: the amplitude memories stand
2.4 um apart, beyond the 1.8 um NWell spacing. The halos clip at the core
edge, so the memories take 0.507 mm2 of any core that is at least 1,391 um
wide and 460 um high. For 64 %
the placeable area must be 0.354 / 0.64 = 0.553 mm2, so the core must be
about 1.060 mm2.

Top. Two partitions stand across the die with a 38.88 um channel between them,
a 30.24 um strip beside each and the 40.32 um ring offset, so the die is
2 W + 180 um wide for a partition W um wide. The height at 3:2 is rounded to
the 0.42 um tracks and the core to whole rows with at least 40 um below and
above it. The spine between the partition rows holds the memory row of four
512x32 macros in two pairs 2.4 um apart, flush with the core's side edges,
and its logic band. Its placeable area is the core width times the spine less
the two partition halos, less the memory pairs with their inner halos
(0.608 mm2). For 62 % it must be 0.500 / 0.62 = 0.806 mm2.

Each width fixes the top's height, so the partition height that gives the top
62 % follows, and with it the partition's own figure. The widths are whole
multiples of 0.48 um, because every copy, mirrored or not, must keep its pins
on the top's tracks.

.. list-table::
   :header-rows: 1

   * - Partition (um)
     - Top die (um)
     - Spine (um)
     - Top (%)
     - Partition (%)
     - Memory-row gap (um)
   * - 1,443.36 x 737.10
     - 3,066.72 x 2,044.56
     - 487.62
     - 63.4
     - 65.7
     - 239.32
   * - 1,453.44 x 740.88
     - 3,086.88 x 2,058.00
     - 491.40
     - 61.7
     - 64.2
     - 259.48
   * - 1,473.60 x 740.88
     - 3,127.20 x 2,084.88
     - 517.86
     - 55.0
     - 62.5
     - 299.80

We use 1,453.44 by 740.88 um (196 rows high, 194 of them in the core,
1.077 mm2) for the partition and 3,086.88 by 2,058 um (4,900 tracks,
6.353 mm2, 1.49994:1) for the top, which puts both levels within 0.3 points
of their start. The figures of that row were measured by the floorplan check
on the placed layouts (run 008); the others are the same arithmetic with the
memory areas above. At the narrower width no partition height holds both
levels near their start: 195 rows give the top 63.4 % and the partition
65.7 %, and 194 rows give 61.7 % and 66.4 %. The wider one leaves the top
seven points under its start.

The memory row leaves a centre gap of 259.48 um (239.48 um between the
halos). The partition's 203 pins lie on its south edge within 100 um of the
south-east corner, so in all four placements they face that gap, clear of the
nearest memory halo, and reach the spine straight down. They take one
vertical track each on Metal2 and Metal4: the 95 um window has 198 tracks on
each layer, and after 3 um on either side of each TopMetal1 strap (every
25 um) about 300 remain, so the pins use about two thirds of them. At every
other track they would not fit. The straps' via stacks down to the rails close
the tracks under them.

========================  ======================  ===================  ==============
Object                    Lower-left corner (um)  Size (um)            Orientation
========================  ======================  ===================  ==============
pdc_chan die              (0, 0)                  1,453.44 x 740.88
pdc_chan core             (4.80, 3.78)            1,443.84 x 733.32
Phasor memory, lane 0     (4.80, 517.33)          685.49 x 219.77      R0, pins south
Phasor memory, lane 1     (763.15, 517.33)        685.49 x 219.77      R0, pins south
Amplitude memory, lane 0  (4.80, 3.78)            402.61 x 219.77      MX, pins north
Amplitude memory, lane 1  (409.81, 3.78)          402.61 x 219.77      MX, pins north
pdc_top die               (0, 0)                  3,086.88 x 2,058.00
pdc_top core              (40.32, 41.58)          3,006.24 x 1,973.16
u_chan0                   (70.56, 1,273.86)       1,453.44 x 740.88    R0
u_chan1                   (1,562.88, 1,273.86)    1,453.44 x 740.88    MY
u_chan2                   (70.56, 41.58)          1,453.44 x 740.88    MX
u_chan3                   (1,562.88, 41.58)       1,453.44 x 740.88    R180
Phase memory, lane 0      (40.32, 1,054.09)       685.49 x 219.77      R0, pins south
Phase memory, lane 1      (728.21, 1,054.09)      685.49 x 219.77      R0, pins south
Drift memory, lane 0      (1,673.18, 1,054.09)    685.49 x 219.77      R0, pins south
Drift memory, lane 1      (2,361.07, 1,054.09)    685.49 x 219.77      R0, pins south
========================  ======================  ===================  ==============

The spine between the partition rows is 491.4 um high: the memory row of
219.77 um, its halo and a logic band of 251.6 um, where the phasor bus enters
from the west edge and the phase bus leaves on the east edge. The channels
between the partitions hold no rows, so no rail vias take the vertical tracks
that the AXI4-Lite port (north, 106 pins) and the clock and test ports (south,
52 pins) need there. The outline before this one (1,490 by 774.90 um and
3,160 by 2,106.72 um) took the die width from a 300 um centre gap and left the
partition at 56.1 %, which the floorplan check now fails.

This outline is within about 1 % of the smallest that the floorplan gives.
The die's width is set by the top's memory row, not by the partition: the
four 512x32 memories take 4 x 685.49 + 2 x 2.4 = 2,746.76 um flush with the
core's side edges, the halo of the lane-1 phase memory ends at 1,383.38 um
from the west core edge, and ``u_chan0``'s pins start at about 1,383.68 um.
With the two 95 um pin windows, the 38.88 um channel and the ring border the
die cannot be narrower than about 3,078 um, and ours is 9 um more. The
height follows at 3:2, and at a fixed width and height the partition's
height only trades one level's utilization against the other's (706 um rows
give 72 % and 49 %). The ring cannot leave the block either, because the chip
would then need a ring of its own beside it, and the static drop cannot tell
the two apart since sign-off feeds the supplies at every TopMetal2 strap. A
smaller block needs another arrangement of the top's memories, for a few per
cent at most.

RTL freeze
----------

The RTL of 1.0 was frozen at commit 9f81eed, the last change to rtl/ before
that release, which put the partition's input register at its pins after flat
timing. Release 2.0 folds ECO 1 of release 1.1 into rtl/ (commit 35bd94a) and
changes nothing else: its trial at 7.143 ns (runs/015-both-g140-trial.rst)
found no path that the flow could not close at the fixed latency. Both levels of
1.0 were rebuilt on the frozen RTL and closed again with the final budgets
(doc/budgets.rst), and so were those of 2.0 at 7.143 ns. A later RTL change needs a reason from a report, a review or a failing test,
named in its commit. The outline is fixed from here on: the partition is
1,453.44 by 740.88 um and the top 3,086.88 by 2,058 um (6.35 mm2), as derived
in the floorplan section above.

Spare cells and decoupling capacitance
--------------------------------------

Release 2.1 adds both to each level without moving anything that
integration sees. Spare cells let a later change be made in metal alone, and
decap holds the rails up at the clock edge.

Spare groups. The gates are those the synthesized netlists use most, each at
its commonest drive (counts of each level's synthesized netlist in run 019):

==================  ===================  ===================
Function            ``pdc_chan``         ``pdc_top``
==================  ===================  ===================
Inverter            inv_1 (1,496)        inv_1 (2,583)
NAND2               nand2_1 (2,430)      nand2_1 (2,682)
NOR2                nor2_1 (1,994)       nor2_1 (2,704)
AOI21               a21oi_1 (1,701)      a21oi_1 (2,416)
XOR2                xor2_1 (1,260)       xor2_1 (733)
MUX2                mux2_2 (62)          mux2_1 (12)
Buffer              buf_2 (130)          buf_2 (184)
==================  ===================  ===================

A group has 24 cells: two ``sg13g2_sdfrbp_1``, three inverters, three NAND2,
three NOR2, two AOI21, two XOR2, two MUX2, one buffer, and three low and three
high tie cells, each holding the eight inputs that follow it in the row. The
flops, inverters, NOR2, XOR2 and the buffer are tied low (a flop is held in
reset with its clock low), and NAND2, AOI21 and MUX2 high, so both levels are
at hand in every group. Outputs stay open. A spare flop put to use joins a
chain in metal: its scan input between two chain flops, its scan enable on
``scan_en``. The cells stand one site apart in a single row of about 100 um,
which reaches twice as far along the row as a compact block; where the area
is narrower, such as the 52 um between the partition's north memories, the
group folds into two or four rows.

flow/spares.tcl creates the groups after scan stitching (so the stitcher,
the floorplan check and the scan shift simulation skip ``spare_*`` by name),
places them and fixes them with dont_touch, so that no later stage moves,
sizes or removes them. Their centres are chosen by scripts/spare_centres.py
over the placeable area sampled every 5 um (rows outside the hard blockages,
that is outside the memories' keep-outs, the channels and the strips beside
the partitions), among the points where a group fits: for each radius from
170 um down, a greedy cover is improved by annealing, and the smallest
radius covered stands; a group is added while the farthest point lies over
150 um. Each group then stands on the box that the search measured to.

The plan's tiles of about 200 um leave corners 200 um from their group, and
the partition's west band is only 260 um high, so 14 groups cannot reach
every point within 150 um: with 15 groups the search found nothing under
158.1 um, and at the top 20 groups reached 158.4 um (runs 018 and 019). The
search samples every 5 um and measures to the box of each group as placed;
16 groups in the partition and 22 at the top reach 147.4 um and 149.5 um,
and the floorplan check, which measures to the nearest spare cell, reads
148.1 um and 149.5 um. That is 384 and 528 cells, 1.7 % and 1.9 % of the
levels' 23,149 and 27,715 logic cells, and it moves utilization from 64.7 %
to 65.7 % in the partition and from 62.0 % to 62.9 % at the top, inside both
bands. 150 um of Metal3 adds only a few picoseconds, but a spare gate itself
costs about 0.2 ns at the slow corner, so a change on a path with less slack
than that needs the path restructured, not just a spare.

Decap. flow/decap.tcl runs after the routed repair and its detailed
placement, as the last placement change of the level. Every gap in the rows
within 10 um of a clock tree buffer or inverter, a clock gate or a register of
a conjugate product or CORDIC is filled with ``sg13g2_decap_8`` and
``sg13g2_decap_4``; elsewhere every other slot of four sites takes a
``sg13g2_decap_4``. The cells are LOCKED. A decap cell's supply shapes fill
much of its own Metal1, so the signal nets with Metal1 or Via1 over a new
decap lose their wiring and are routed again, with no further placement, and
plain fill takes the sites left after routing. The flow logs the decap count
after placement, after routing and after fill. The ECO stage removes only
``sg13g2_fill_*`` and keeps the LOCKED decap and the fixed spares.

The capacitance of one cell is measured by scripts/decap_capacitance.py in
ngspice with the kit's typical models at 1.2 V and 25 C (AC analysis at
1 MHz between VDD and VSS): 17.92 fF for ``sg13g2_decap_4`` and 35.47 fF for
``sg13g2_decap_8`` (17.07 and 33.77 fF at the slow corner, 1.08 V, 125 C).
The charge per cycle is the level's own power times the period over the
supply, P x 7.143 ns / 1.2 V, with the powers of run 019:

=====================================  ===================  ===================
Figure                                 ``pdc_chan``         ``pdc_top``
=====================================  ===================  ===================
decap_8 / decap_4 cells                6,618 / 6,635        5,701 / 13,449
Decap capacitance                      353.7 pF             443.3 pF
Own power on the workload (typical)    59.4 mW              101.4 mW (339.0 mW
                                                            less 4 x 59.4 mW)
Charge switched per cycle              0.354 nC             0.604 nC
Decap charge at 1.2 V (C x V)          0.424 nC (1.20 x)    0.532 nC (0.88 x)
=====================================  ===================  ===================

Holding the rail within 10 % while the decap alone delivered a whole cycle's
charge would take about ten times that charge in decap (2.9 and 5.0 nF); the
block holds about one cycle's worth. What it covers is the first part of the
clock edge's current beside the trees and the busiest logic, where the grid
answers slowest. The rest comes from the grid, the cells' own and the wells'
capacitance and, outside the block, the package. Sign-off measures the
static drop only (the average current over the grid: 0.085 % in the
partition and 0.068 % at the top in run 019); no dynamic drop or supply
noise is analysed, so these figures are a sizing, not a result.

Power recovery (release 2.3)
----------------------------

Release 2.3 lays both levels out again with the function, ports, pins,
outline, floorplan, memories and latency of 2.2, and takes logic power down.
The figure that counts is sign-off's ``power_mw`` less its ``macro_power_mw``
at the typical corner, on the workload run of each level: the memories draw a
fixed energy per access, so their share follows from the workload and not
from the layout, and the top's own figure holds neither partition. The
partition is measured on its run ``workload``, which plays frequency 0 of the
top's workload (1,024-bin shots, 2.5 % faded bins); its ``shots`` run
(512-bin shots, 35 % faded) gives less power and is kept for comparison.

Release 2.2 gives 41.390 mW of logic in the partition and 66.427 mW in the
top's own logic (run 023). Each configuration bounds this figure at 0.95 of
2.2's: 39.321 mW and 63.106 mW. Flops take more than half of it at both
levels, the clock trees about a tenth, the flow's repair buffers 5 and 10 %.

We take the measures that the breakdown gives a reason for, in this order,
each as a commit of its own and measured with a layout of its own (run 024):

1. Every hold repair aims at 0.10 ns, not 0.05 ns. This costs power and is
   taken for the hold margin of 0.08 ns.
2. The estimates before routing use wire values fitted to the extraction of
   release 2.1's long nets, and the top's routed repair aims at 0.05 ns like
   the partition's (RR-10).
3. The placement repair's margins are 10 % on slew and load; the memories'
   inputs keep 30 % through an upsizing step of their drivers.
4. Cells with more than 0.3 ns of setup slack are taken down a drive strength
   at the tree and global routing stages.
5. The clock tree's slew aim is 0.20 ns at the slow corner.
6. The partition's cells are packed at a density of 0.95.
7. Every scan flop is ``sg13g2_sdfrbpq_1``, which lacks the inverted output
   and takes less than half the internal energy of ``sg13g2_sdfrbp_1`` for
   each change of Q; an inverter stands in where synthesis used Q_N.
8. The top's seven event counters each get a clock gate.

Holding the operands of units on faded bins is not taken: the partition
decides a fade in its last stage, the bench checks every output word, and the
workload has 2.5 % faded bins. The margins stay those of 2.2: setup at least
+0.10 ns at the slow corner at both levels and in flat timing, hold at least
+0.08 ns at the fast corner, the memory clock lead at least 0.7 ns.

Fill and density (release 2.4)
------------------------------

The kit's density rules are global over the die (Activ 35 to 55 %, GatPoly at
least 15 %, Metal1 to Metal5 35 to 60 %, TopMetal1 and TopMetal2 25 to 70 %)
and over every 800 x 800 um window at a 400 um step (Activ 25 to 65 %,
Metal1 to Metal5 25 to 75 %), drawing and fill together. A block that breaks
a maximum cannot be mended by the chip's fill, and fill that the chip adds
inside a signed-off block changes its wires after sign-off. So each level
fills itself as a stage of the flow, after the GDS, and the density rules
are signed off on the top, whose GDS holds the four filled partitions. The
partition's own figure for TopMetal2 is zero and means nothing, because the
top's straps cross it at offsets that differ between the plain and the
mirrored copies, so its configuration does not carry the rules.

Unfilled, release 2.3 meets Activ (35.0 %) and GatPoly (17.9 %) at the top
but no metal: Metal1 33.2 %, Metal2 21.0 %, Metal3 25.4 %, Metal4 22.8 %,
Metal5 16.6 %, TopMetal1 15.6 % and TopMetal2 20.8 %, with windows under
25 % on Metal2 to Metal5 (run 027). Metal2 is the hard layer: the rows are
full of its vertical wires, and the top's memory row and the partitions'
memories hold no fill below Metal5.

``flow/fill.py`` adds the fill in the level's own top cell on the kit's fill
datatype. Each layer's fill comes from that layer's shapes and fixed grids
from the cell's origin, so a layer that a later metal-only change leaves
alone comes out the same, and the stage run twice gives the same file.

=============  ===========  ================================================
Layer          Keep-out     Shapes, each pass in what the earlier left
=============  ===========  ================================================
Metal1         0.5 um       2 um squares at 2.6 um, 1 um at 1.5 um; outside
                            the rows
Metal2         0.42 um      2 um squares at 2.42 um on two grids, 1 x 2 um
                            bars at four offsets, 1 um squares on two grids
Metal3         0.45 um      2 um squares at 2.45 um, 1 um squares on four
                            grids
Metal4, 5      0.5 um       as Metal1, over the rows too
TopMetal1, 2   3.1 um       5 x 10 um at 8.1 x 13.1 um, 5 um squares
Activ          kit's        3.4 um squares at 5 um, outside rows and
                            memories
GatPoly        kit's        5 x 1.4 um bars at 10 x 2.5 um, 1.1 um from
                            Activ fill
=============  ===========  ================================================

The keep-outs and sizes are the kit's rules (1 um and 5 um smallest fill,
0.42 um and 3 um from the layer's shapes, 1.1 um and 0.42 um round the
device layers). Every fill shape also stays 1 um inside the level's outline
and, at the top, 1 um off each partition's outline, so that two levels' fill
never merges into one shape over the 5 um maximum, and a top wire at
Metal3's spacing beside the outline keeps its distance from partition fill.
The top's TopMetal2 fill covers the partitions too, since they have no
TopMetal2. Memories take no fill from Metal1 to Metal4, and Activ and GatPoly
fill go only outside the rows and the memories, never over a cell.

Fill on a wire's own layer and on the layers above and below it adds
capacitance whatever the keep-out on its own layer, and the partition's setup
is only 23 ps over its floor. Sign-off's extraction reads no fill from the
database, so ``scripts/fill_timing.py`` extracts each level with its fill as
grounded shapes and times every endpoint in both modes at the three corners,
at both levels and flat in the four placements. Around the nets of setup
paths within 0.1 ns of the floor at the slow corner (``flow/fill_nets.tcl``),
fill is kept 2 um clear on the same and the adjacent layers. Without that
keep-out a first fill took the partition's setup to +0.037 ns.

Electromigration and crosstalk (release 2.5)
--------------------------------------------

Sign-off judges neither. Its extraction keeps the coupling capacitances, but
the timer grounds each one at its own value, which is right only while the
neighbour is quiet, and its drop check judges voltage, not current. So three
of the project's own checks cover them, each in ``make signoff`` and each
with a fault case in ``make check-faults``.

Electromigration (``scripts/em.py``) solves each level's VDD and VSS grid for
the current in every segment and cut and divides it by the kit's DC limit.
The limits are the technology LEF's, which equal the kit's process
specification, for 11 years at 105 C: Metal1 1 mA and Metal2 to Metal5 2 mA
per um of width, narrow lines held to 0.36 mA (Metal1) and 0.6 mA (Metal2 to
Metal5), TopMetal1 15 and TopMetal2 16 mA per um, and per cut 0.4 mA (Via1 to
Via4), 1.4 mA (TopVia1) and 10 mA (TopVia2). The LEF writes the cut figures
in a field that its format reads per square micron, and they are taken per
cut, as the specification states them. The load is sign-off's workload with
all of its dynamic energy in the sustained part of the shots (3,583 of 3,793
cycles), each cell at the larger of its typical power scaled by
(1.32/1.2)^2 and its power at the fast corner, 1.32 V. The top is fed at both
ends of its TopMetal2 straps, as the integration notes ask of the chip, the
partitions draw through their TopMetal1 pins and the memories through their
supply pins. A segment over its limit is mended in the grid script, never by a
smaller load. Signal and clock wires carry a current that reverses every
cycle, and the kit gives no RMS or peak limit, so they are reported (2CVf at
140 MHz) and not judged.

The crosstalk delay bound (``scripts/xtalk.py``) times every check in one
on-chip-variation session that reads two copies of the extraction with fill:
late arrivals see each coupling grounded at twice its value, and three times
where the victim's slew is over twice its neighbour's, and early arrivals see
none of it. A capture clock then takes the side opposite to its data, and the
pessimism removal credits only the branch that launch and capture share. One
factor for a whole run would slow a setup check's capture clock with its
data and speed a hold check's, which hides the clocks' own coupling on every
path whose clocks share no branch (``clk`` to ``axi_clk``, the memories'
early branches, the port registers). Setup is bounded at the slow corner and hold at the fast one, in both
modes, at both levels and flat in the four placements. The flat run adds the
couplings across each partition's outline: the partition's wires within 2 um
of its outline are added to a copy of the top's DEF as nets of their own, in
each placement, and one extraction of that copy gives their couplings to the
top's wires. With every factor at one the script gives sign-off's slack.

The target is no negative slack under the bound. The floors of +0.10 ns
(setup, slow) and +0.08 ns (hold, fast) stay on the grounded figures that
sign-off and the timing with fill give, because the bound counts every
neighbour against every victim at once. Where the bound fails, it may be
narrowed by what can be shown: a neighbour that is constant in the mode
(``test_mode``, and ``scan_en`` in functional mode), or one whose switching
window, from the earliest and latest arrivals of a session under the plain
bound and widened by its slew, never meets the victim's in any cycle. Nets
that the AXI clock reaches have no window, because that clock is asynchronous
to ``clk``. On release 2.4 the two classes together gained 64 ps of the
partition's 1.18 ns loss and 148 ps of the top's 2.24 ns (run 030), so the
loss must be mended in the layout.

On release 2.4 the losses sit in weak drivers on long, coupled wires, so
the layout is sized for the bound at its cause, the drivers. Under the
bound a coupling counts twice or three times, and coupling is 30 % of the
partition's wire capacitance and 41 % of the top's (release 2.4, without
fill). Every repair before routing therefore sees signal wire capacitance
doubled, every repairing stage keeps slews under 0.5 ns, which keeps the
slow victims few, and setup is repaired after detailed routing on the
extraction under the bound itself, with hold on the grounded one. A factor
of 1.5 left the partition 0.17 ns short, the routed repair alone 0.9 ns, and
hold repaired under the bound took 700 buffers in the partition and cost its
grounded setup 0.1 ns (run 031).

The stronger drivers and the slew target split long nets with small
buffers, and on the nets that no timing check sees such a buffer holds its
net weakly. In the partition every buffer and inverter on those nets is
sized to the drive of 16 on the global routes. At the top that was not
enough, because its ``scan_en`` and reset leaves ran up to a millimetre
along the spine, and their far ends took glitches of half the supply
through their own wire. So the top's quiet nets are bounded to 250 um of
wire by the design repair at placement, with every other net held, and
routed at twice the spacing, the clock gate enables included. The top keeps
its drivers as the repairs leave them: some 1,600 drivers at a drive of 16
crowded the reference selection's logic, which then missed the bound by
0.36 ns (run 033). The top's memories lead their read registers by 1.0 ns
instead of 0.8 ns, since its later repairs took a lead of 0.8 ns down to
0.53 ns (run 031).

Glitches (``scripts/glitch.py``) are bounded on the nets that no timing check
sees but whose glitch can change state: every net of the clock trees (the
memories' early branches included), the reset and synchronizer nets, the
clock gates' enables, the memories' clock and control pins, and the
``scan_en`` and ``test_mode`` trees in functional mode. For each aggressor the
bound takes the smaller of the victim's holding resistance times the coupling
over the aggressor's transition time and the coupling's share of the victim's
capacitance, summed over every aggressor switching at once. The holding
resistance comes from the driver's slow-corner delay table and the aggressor's
transition from the fast corner. The threshold is 25 % of the supply, an
assumption, because the kit's Liberty carries no noise tables. A net over it
is simulated in ngspice with its extracted network, its driver and its
neighbours at both corners, and only a simulated peak over 25 % is a finding.
