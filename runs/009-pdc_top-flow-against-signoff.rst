Run 009: the top's timing in the flow against sign-off
======================================================

The flow read the top better than sign-off did, so its routed repair aimed at
0.5 ns of setup. We took the routed top of the new outline (before the memory
gap, commit 29d2afa), ran sign-off's slack check alone on it (setup +0.224 ns
at slow, hold +0.077 ns at fast) and read the same paths in a flow session on
copies of the same database and views.

The timers agree. With sign-off's slow SPEF read into the flow's session, the
flow gives +0.2267 ns against sign-off's +0.2242 ns, and the median difference
over 8,071 endpoints is 0.1 ps. Derates (5 %), propagated clocks, uncertainty,
CRPR, the driving cell and loads, and the memory and partition Liberty views
are the same on both sides. Only the parasitics differed:

- Capacitance corner. Both extract with the kit's nominal rules, but sign-off
  writes the slow SPEF with its capacitance times 1.12 and the fast one times
  0.88. The flow read one nominal SPEF for both corners.
- Via resistance. The rules hold none, so extraction takes it from the
  database, where the platform's RC settings had left 2 ohm a cut. Sign-off
  takes the technology LEF's 20 ohm (TopVia1 4, TopVia2 2.2). The 960 um net
  phase_read[4] read 508 ohm against 1,237 ohm.
- The extractor. With both corrected, the flow's extraction still puts up to
  11 % more capacitance on nets under 5 fF, so it now reads arithmetic paths of
  short nets 0.08 to 0.16 ns pessimistic.

Sign-off's worst path, ``u_core.g_lane[1].phase_read[4]`` to
``u_integrator.phase_next[27]`` (an inv_1 driving 198 fF on the long net),
split as follows (slack in ns at slow):

==========================================  ==============  ================
Reading                                     phase_next[27]  Setup WNS (slow)
==========================================  ==============  ================
Flow as it was                              +0.646          +0.501
LEF via resistance only                     +0.590          +0.484
Capacitance 1.12 / 0.88 only                +0.247          +0.227
Both (the flow from commit f3d5030)         +0.183          +0.183
Sign-off's SPEF in the flow's timer         +0.227          +0.227
Sign-off                                    +0.224          +0.224
==========================================  ==============  ================

On that path the launch and capture clocks moved together (+0.163 and
+0.165 ns) and the data path carried the whole +0.427 ns, mostly in the
launch flop into 248 fF (+0.090 ns) and the inv_1 on the long net
(+0.234 ns). The flow had read the path at +0.646 ns, so its repair never
touched it.

The flow now sets the LEF's cut resistances before each extraction, writes one
SPEF per loaded corner with the capacitance scaled as sign-off scales it, and
reads the constraints again on the extracted tree, because the port budgets
count from the mean clock arrival. Per endpoint the flow then reads at most
6 ps optimistic among the 134 endpoints within 0.5 ns of the worst, and at
most 56 ps anywhere (AXI read-data registers with 4.3 ns of slack). Hold at
fast reads at most 18 ps optimistic. The routed repair therefore aims at
0.05 ns: that covers the optimistic side and the nets that the repair routes
again.

Not compared: global routing, which still repairs on the platform's
estimates, and the shift mode. The partition's views are written by the same
extraction, so they also changed, and both levels were laid out again on it
(run 008).
