Run 033: the top's quiet nets, and the layouts of release 2.5
=============================================================

Run 031 left the top either short of the crosstalk bound or over the glitch
threshold, with ``scan_en`` leaves of five loads on 1,044 um of wire peaking
at 47.6 % of the supply behind drivers of 16. Seven more trials of the top
were made on 2026-12-28 between 00:00 and 01:15 UTC, in worktrees beside the
main build, with the partition of trial G, which every trial rebuilt byte for
byte. Each top was judged with ``scripts/fill_timing.py``, ``scripts/xtalk.py``
and ``scripts/glitch.py`` on the extraction with fill. J and K ran on the RTL
of run 031; the others on the RTL with the one-lane mend and the registered
AXI readies (commits 02136ba and 577ed3e).

=====  ==================================================  ===============  ===============  ===================
Trial  Top, change from trial H                            Bound, setup /   Grounded with    Worst glitch after
                                                           hold (ns)        fill (ns)        simulation
=====  ==================================================  ===============  ===============  ===================
J      quiet nets' wires bounded to 250 um at placement    not judged       -0.267 / +0.097  not judged
       (86 repeaters)
K      J, quiet nets routed at twice the spacing           -0.523 / +0.067  +0.315 / +0.099  24.89 % (clock)
v2     K, new RTL, routed repair at the top priced at      -0.364 / +0.096  +0.208 / +0.104  24.58 % (enable)
       100 with high effort
w1     v2, the top's quiet drivers sized to 8, not 16      +0.181 / +0.115  +0.203 / +0.117  25.27 % (reset)
w2     v2, no sizing of the top's quiet drivers, the       +0.191 / +0.118  +0.212 / +0.121  24.58 % (clock)
       clock gate enables spaced too
w3     v2, wire capacitance 2.5 times at the top           +0.046 / +0.097  +0.227 / +0.119  32.36 % (scan_en)
=====  ==================================================  ===============  ===============  ===================

Pairs are setup at the slow corner and hold at the fast one, mode ``func``.
The partition in every trial: bound +0.035 / +0.075 ns, grounded with fill
+0.325 / +0.104 ns, worst glitch 24.77 % (a memory control net driven by a
tie cell).

The bounded wires did what run 031 asked. In K the worst ``scan_en`` net
fell from 47.63 % to 10.88 %, and spacing the quiet nets brought the top's
glitches under the threshold, but J's and K's tops missed the bound. J's
worst path was the combinational AXI handshake (-0.088 ns grounded without
fill), which the registered readies remove. K missed by 0.523 ns on the
reference selection's weight logic (``u_core.input_mant`` to
``u_reference_select.weight``, 30 cells deep), where the routed repair under
the bound took back every change it tried:

::

  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-9933] Room was not short (105605 um^2 free, 15.6 % of the cells):
  further steps gained less than they cost (rows marked x).

A higher price of speed (60 in trial v1, 100 with high effort in v2) still
left the reference selection short (v2 -0.364 ns). The free room pointed at
the cause: with some 1,600 drivers of the top's quiet nets at a drive of 16,
the repair had 15 % of the cells' area free; with drivers of 8 it had 21 % (w1)
and without the sizing 25 % (w2), and both met the bound. Without the sizing
the clock gate enables needed the spacing as well (w2: 7.32 %). w1 took a
reset net to 25.27 % and w3 a ``scan_en`` leaf to 32.36 %, so w2's flow
became release 2.5's (commits 79c406e and aa326b6).

Not judged in the trials: flat timing, the shift mode's glitches and sign-off
itself. Those come from the release run of the committed flow (run 034).
