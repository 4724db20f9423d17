ECO 1: high-pass saturation and ID revision
===========================================

Release 1.1 changes two things in the released top ``pdc_top`` of 1.0. The
high-pass sum ``u`` saturates at the 32-bit signed limits instead of wrapping,
and the ID register reads ``0x50444302``. The partition ``pdc_chan`` is not
touched. The change is made as an ECO on the routed top of 1.0, so that the
floorplan, the pins, the clock tree and every placed cell of 1.0 stay where
they are.

Since release 2.0 the change is part of rtl/, model/ and the locked bench, and
the patches, the configuration and the make targets named below are found at
1.1's release commit d9302b2 (``make release-1.1`` signs that release off
again). The ECO stage's scripts stay at the head for the next ECO.

Why the high-pass saturates
---------------------------

In 1.0 the high-pass computes (plan, High-pass)::

    u  = (e + mean * 2^12) mod 2^32
    e' = u - (u >>> hs)
    out = (e' + 2^11) >>> 12

A ramp of ``a`` LSB per shot settles at ``u = a * 2^(12+hs)``, so at
``hs = 12`` any ramp of 128 LSB per shot or more wraps ``u``. The output then
jumps from its top to its bottom, by ``2^20 - 2^(20-hs)`` LSB (1,048,320 LSB
at ``hs = 12``, just under 16 turns), which downstream processing cannot tell
from a real event. In 1.1 the sum is clamped::

    u  = clamp(e + mean * 2^12, -2^31, 2^31 - 1)

Every other formula, the priming (``e' = 0``, output 0) and the bypass at
``hs = 0`` (output ``p'``, ``e' = 0``) are unchanged. The scaled mean lies
within -2^27 and 2^27 - 2^12, so the sum overflows only when ``e`` and the
mean have the same sign and the 32-bit sum has the other sign.

A clamped sum gives a state that depends on the shift alone (next section),
so the RTL does not clamp ``u`` itself. It computes the state of 1.0 as before
and replaces it by the limit when the sum overflowed and the filter is on::

    e' = overflow ? +-(2^31 - 2^(31-hs)) : u - (u >>> hs)

The sign is that of ``e``. This keeps the adder, the shifter and the
subtractor of 1.0 as they are and adds one multiplexer level at the state
register. The limit is computed in a module of its own
(``pdc_highpass_limit``), which synthesis keeps whole, so that it stays a set
of nets that depend only on the sign and shift registers.

Output at the limit
-------------------

For ``u >= 0`` we have ``e' = u - floor(u / 2^hs)``, which never decreases as
``u`` grows, and for ``u < 0`` the same holds towards minus infinity. The state
is therefore largest when ``u`` is held at a limit::

    u = 2^31 - 1:   e'max = 2^31 - 2^(31-hs)
    u = -2^31:      e'min = -2^31 + 2^(31-hs)

Both fit in 32 bits, so ``e'`` never wraps either. Rounding adds 2^11 before
the shift. Since ``31 - hs >= 19`` for every shift up to 12,
``e'max + 2^11 < 2^31`` and the rounding cannot wrap. The low 12 bits of
``e'max`` are zero, so the output at the limits is exactly::

    out = +(2^19 - 2^(19-hs))   and   out = -(2^19 - 2^(19-hs))

====  =====================  ==================  ==========================
hs    Largest ramp that      Output at the       Output at the
      does not saturate      upper limit         lower limit
      (LSB per shot)
====  =====================  ==================  ==========================
1     (none reaches it)      262,144             -262,144
2     (none reaches it)      393,216             -393,216
3     (none reaches it)      458,752             -458,752
4     (none reaches it)      491,520             -491,520
5     16,383                 507,904             -507,904
6     8,191                  516,096             -516,096
7     4,095                  520,192             -520,192
8     2,047                  522,240             -522,240
9     1,023                  523,264             -523,264
10    511                    523,776             -523,776
11    255                    524,032             -524,032
12    127                    524,160             -524,160
====  =====================  ==================  ==========================

A steady ramp reaches ``u = a * 2^(12+hs)``, so a rising ramp saturates from
``a = 2^(19-hs)`` LSB per shot and a falling one from ``a = -2^(19-hs) - 1``,
since ``-2^31`` itself is in range. The mean is a 16-bit number, so at a shift of
4 or less no ramp reaches the limit (at ``hs = 4`` a mean of -32,768 gives
exactly -2^31, which is not an overflow). At those shifts the sum can still
saturate when the state was built at a larger shift and the shift is then
lowered in mid-stream. Once the ramp stops, ``u = e`` and the state decays by
``e >>> hs`` in every shot, as in 1.0.

The ID register
---------------

``ID`` at offset ``0x000`` reads ``0x50444302`` in 1.1 (``0x50444301`` in 1.0),
so that software can tell the two apart. Nothing else in the register map
changes.

How the ECO is made
-------------------

The frozen RTL, constraints and layout scripts of 1.0 stay as they are, and
``make`` still rebuilds the 1.0 databases from them. The change is a set of
patches in eco/eco1/ (RTL, reference model, testbench) that
``scripts/eco_apply.sh`` applies to a copy under build/eco1/src/. The model
and the bench take the new behaviour from this document, not from the patched
RTL. ``make eco`` then runs four steps.

1. The patched RTL is synthesized with the script and settings of 1.0, so
   every register keeps its name.
2. ``scripts/eco_patch.py`` finds what changed. It simulates the synthesized
   netlists of 1.0 and 1.1 and the routed netlist of 1.0 with the same random
   values on every register, macro pin and port, in four groups of 4,096
   samples whose inputs are one with probability 1/2, 1/8, 7/8 and 1/64. An
   endpoint (register input, macro input or output port) whose values differ
   between the two synthesized netlists has changed.
3. For each changed endpoint the script looks, in the new netlist, for a net
   ``S`` outside of which the new value equals the routed one, and a net (or
   a constant) ``A`` that gives the new value where ``S`` is one. The endpoint
   then takes ``S ? A : old``, so the routed logic of 1.0 stays in place and
   only ``S``, ``A`` and one gate are added. Each choice must also hold on a
   second, independent set of samples. An endpoint without such a pair gets
   its whole fan-in cone from the new netlist. Cones are copied down to
   register outputs and ports, and down to routed nets of the same values
   where that saves a cone of 16 cells or more (shallower logic is copied,
   because its routed twin can lie behind long buffer trees).
4. The stage ``flow/eco.tcl`` works on the routed database of 1.0. It removes
   the fill, adds the new cells and nets, moves each changed endpoint and
   removes every gate of the old cones that nothing reads any more. A register
   or a routed net that keeps other loads feeds the new cells through a buffer
   of its own. Each new cell starts at the mean place of its drivers and
   loads, and the legalizer moves only new cells, with every start cell
   locked. Start cells and untouched start nets are held by dont_touch, so
   repair only sizes new cells and buffers new or touched nets, first on
   placement estimates (with the start nets' extracted parasitics of 1.0),
   then on extracted wires after an incremental global and detailed route.
   Fill is placed again last.

The simulation only proposes the patch. The equivalence check of the ECO
netlist against the patched RTL (``make eco-equiv``, and sign-off's equiv and
rtl checks against the resynthesized netlist) decides. It caught one choice of
step 3 that held on the first set of samples and not in general, which is why
each choice is now tested on a second set.

Estimate and result
-------------------

In the first form of the patch, each changed endpoint took its whole cone from
the resynthesized netlist: about 1,260 cells (the high-pass of both lanes,
about 590 cells a lane, and bits 0 and 1 of the AXI read data multiplexer).
Those cones missed timing by 0.4 to 2 ns after routing, because the new logic
had to be placed in the little free space beside the old and because synthesis
had built the adder tail and the saturation together. With the endpoints kept
behind one gate, the patch is:

========================================  ===================================
Item                                      Cells
========================================  ===================================
Gates at the changed endpoints            65 (32 multiplexers, 33 gates with
                                          a constant alternative)
Copied cones (overflow, limit, ID bit 0)  240
Buffers that feed them from start nets    66
Repair buffers (8 for fanout, 17 setup)   25
Added in all                              396, as sign-off counts them
Removed (old gates of ID bit 0)           12
========================================  ===================================

The configuration of the ECO bounds the added cells at 600, the removed cells
at 100 and the moved start cells at 0. The run record of the ECO
(runs/013-pdc_top-eco1.rst) gives the figures of its sign-off.

The high-pass path of 1.0 has +0.52 ns of setup slack at the slow corner on
the flow's extraction. The ECO adds one multiplexer between the old state
logic and the state register, about 0.2 ns at the slow corner, and the
overflow select arrives earlier than the old state. The read data path has
almost 4 ns of slack in the AXI clock domain.

What is kept
------------

The sign-off configuration of the ECO (signoff/pdc_top_eco1.toml) compares the
final layout with the routed top of 1.0 and keeps:

=============  ==============================================================
Kept           Meaning
=============  ==============================================================
ports          the same ports, directions and widths
pins           the same pin shapes
pin_order      the same edge and order of every pin
outline        the same die and core
placement      no start cell moved or removed, except the old cones' gates
               that the configuration lists by name
clock_tree     the same clock cells, places and sinks (no register is added)
=============  ==============================================================

``logic`` and ``netlist`` are not kept, because the function changes. Fill is
not counted by the check. The partitions' placement, views and GDS are those
of 1.0.
