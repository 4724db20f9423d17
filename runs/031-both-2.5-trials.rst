Run 031: trial layouts for the crosstalk bound and the glitches
================================================================

Run 030 found release 2.4 short of the crosstalk bound at both levels and
two of the top's nets over the glitch threshold. The losses sit in weak
drivers on long, coupled wires, so eight trial layouts of both levels were
made from 2.4's inputs in worktrees beside the main build, on 2026-12-27
between 15:55 and 18:50 UTC, each judged with ``make fill-timing``,
``make xtalk`` and ``make glitch``. All ran the layout stages on four threads.

========  ==========================================  ===========================  ===========================
Trial     Change from 2.4                             Partition, after routing     Top, after routing
========  ==========================================  ===========================  ===========================
A         slews under 0.5 ns in every repair; setup   bound -0.97 ns (repair's     bound -0.34 ns (repair's
          and hold repaired under the bound after     own reading); grounded       own reading)
          routing                                     setup with fill +0.064 ns
B         A without the slew target                   bound -1.04 ns (repair's)    not judged (a fault of the
                                                                               first script, since mended)
C         A, hold on the grounded extraction, the     bound -0.90 ns (repair's)    not judged (partition
          router's price of speed raised                                           short)
D         C, signal wire capacitance 1.5 times in     bound -0.17 ns (repair's)    stopped after routing
          the repairs before routing
E         D with the factor at 2.0                    bound +0.320 / +0.094 ns,    bound +0.145 / +0.091 ns,
                                                      grounded +0.323 / +0.122     grounded +0.151 / +0.116;
                                                      with fill; glitch 27.31 %    glitch 46.88 % (scan_en),
                                                                                   36.74 % (reset)
F         E with every driver of a reset, clock gate  glitch 23.56 % (pass);       not judged (stopped)
          enable, scan enable and test_mode net       bound -0.180 / +0.096;
          sized to 16 in the routing stage, before    grounded +0.328 / +0.131
          the hold repair                             with fill
G         F with the sizing in the global-routing     glitch 24.77 % (pass);       glitch 54.86 % (scan_en,
          stage, after its last downsizing            bound +0.035 / +0.075;       541 fF); grounded setup
                                                      grounded +0.325 / +0.104     +0.060 (memory read)
                                                      with fill
H         G with the top's memory clock lead at       as G                         grounded +0.281 / +0.098;
          1.0 ns                                                                   glitch 47.63 % (scan_en)
========  ==========================================  ===========================  ===========================

Pairs are setup at the slow corner / hold at the fast one. "Repair's own
reading" is the worst slack that the routed repair reports under the bound on
the flow's extraction, with its margins; the other figures come from the
project's checks on the extraction with fill.

A: hold repaired under the bound (early arrivals with no coupling) took 693
buffers in the partition and cost its grounded setup 0.1 ns, under the floor.
A, B and C: the routed repair stopped after a few dozen sizings (RSZ-9933,
"further steps gained less than they cost"), at the default price and at a
price of 20; on extracted wires it inserted no buffers. The drivers must be
sized before routing, so D and E raise the wire capacitance that the repairs
see, which about equals counting each coupling twice (coupling is 30 % of
the partition's and 41 % of the top's wire capacitance in 2.4). D's factor of 1.5 left the partition short;
E's 2.0 met the bound at both levels and flat (setup +0.145 ns, hold +0.091
ns), with the partition's cells 4.8 % larger in area.

E failed the glitch check worse than 2.4: the new slew target had the repairs
split the top's reset and ``scan_en`` nets with ``sg13g2_buf_1`` cells, which
hold those nets through 6.6 kOhm. F sizes every buffer and inverter on the
nets that no timing check sees to the drive of 16 in the routing stage, before
the hold repair (858 cells in the partition, 1,549 at the top), and routes
their nets again. That cleared the partition's glitches but moved wires after
the repair under the bound, and a path of the normalizer through three
``sg13g2_buf_1`` repair buffers on 26 to 58 fF came out 0.180 ns short of the
bound. G sizes the same drivers in the global-routing stage instead, after
its last downsizing, so that detailed routing and the routed repair under the
bound see them. G's partition passes both checks. Its top fails two: a
``scan_en`` leaf of 541 fF, 317 fF of it coupling, peaks at 54.86 % even
behind an ``sg13g2_buf_16`` (the charge that its neighbours share onto it
outruns the driver), and the drift memory's read path has +0.060 ns of setup
without fill, under the floor, because the memory's clock led its read
registers by 0.81 ns at the tree and by 0.53 ns once extracted. (G's top was
judged on its extraction without fill, for lack of time, and with the glitch
check's partition pass from G's own partition.)

Trial H is G with the top's memory clock lead aimed at 1.0 ns (the
partition's stays 0.8 ns, and its layout is G's byte for byte). The leads
came out at 0.98 to 1.39 ns at the tree, and the top's setup without fill is
+0.281 ns, the memory reads included, with hold +0.098 ns at the fast corner.
Its glitches are unchanged in kind: a ``scan_en`` leaf peaks at 47.63 % and a
reset net at 25.00 % after simulation (on the extraction without fill).

The worst of H's leaves, ``net1552``, has five loads (``SCE`` pins in both
lanes) on 1,044 um of wire, so splitting leaves by their number of loads
does nothing: a trial of that split on H's global routes found no leaf over
eight loads. The next layout must bound the wire length of the top's
``scan_en`` and reset nets with repeaters along their routes, with H's
memory lead. Until it
does, the main line keeps 2.4's flow and layouts (commit 3629cb0), and the
trial flow stays at commit 65935fd. Three release runs were started on the
way and stopped, at commits 7422749 (E), 7462044 (F) and 65935fd (G).

The layouts are deterministic at a fixed thread count: the partition and top
DEFs of trial E and of the first release run at commit 7422749, which was
stopped once E's glitch result was known, were equal (a3c8735d7f05ee04 and
ddbfac0cfc7b8662). That first release run signed E's partition off (SIGNOFF
PASS pdc_chan_g140, 28 passed) before it was stopped.
