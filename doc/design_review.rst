Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked cases by hand and reported only faults
that they could show with a failing case. A second reading of the plan added
cases R2-1 to R2-5, and the first full pass, the final outline, ECO 1 and
the plan of the 140 MHz grade were read again. Every row names the test or run that covers it. Bench runs
are those of tb/pdc_top_tb.sv and tb/pdc_chan_tb.sv as listed in designs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-1
     - serious
     - Four channels at +1,000 LSB with equal weights gave a mean of 0, because the reference was never added back.
     - The mean is the reference increment plus the weighted mean of the referred increments.
     - top bench run combine: +1,000 LSB on all channels, and +32,700 against -32,700 LSB. Passes.
   * - DR-2
     - serious
     - Without fraction bits in the drift state a +700 LSB step never decayed at shift 10, and a long ramp overflowed.
     - The drift memory holds e = p - d with 12 fraction bits, and the largest shift is 12 (plan, High-pass).
     - top bench run highpass: +700 and -700 LSB steps, a 0.1 LSB per shot ramp, ramps at shift 12, shift 0. Passes.
   * - DR-3
     - serious
     - Normalized magnitudes weighted channels 42 dB apart 1:1, and the weak one never faded.
     - The weight leaves the partition as mantissa and exponent, and the combiner aligns the exponents.
     - partition bench run weights; top bench runs combiner (42 dB apart, one channel fading) and amplitude. Pass.
   * - DR-4
     - serious
     - Two writes on consecutive axi_clk edges merged into one level, and the second was lost with OKAY.
     - Each accepted write flips a toggle that the core detects as a change.
     - top bench run axi: back-to-back writes to one and to two registers, each read back. Passes.
   * - DR-5
     - serious
     - After priming the amplitude state started at zero and bins stayed faded for tens to hundreds of shots.
     - The priming shot uses the new phasor as the previous one, so the state starts at the bin's own amplitude with fade clear.
     - partition bench run fade; top bench run framing (no faded bin in the second shot after a forced framing error). Pass.
   * - DR-6
     - serious
     - Settings and priming switched at one point of the pipeline, so bins near a shot boundary mixed two shots.
     - first and a priming bit travel with every pair, and each stage loads its copy of a setting when first reaches it.
     - partition bench run settings; top bench run settings (each setting and BINS changed around a shot start with 128-bin shots). Pass.
   * - DR-7
     - serious
     - An asynchronous reset in one domain corrupted the other: a latched 0 for BINS, a master waiting for ever.
     - Crossing flops are reset on their own clock or not at all, and the core-reset status reaches the slave through two axi_clk flops.
     - top bench runs reset_traffic, reset_transfer (each reset in each core cycle around a write and a read) and random_start. Pass.
   * - DR-8
     - serious
     - The registered reset copy was a scan flop, so shifting zeros reset all 16 partition chains.
     - test_mode bypasses the reset copies and synchronizers, and those flops stay off the chains.
     - scripts/scan_shift_sim.py through every chain of both levels with 0011, ones and zeros; top bench run test_mode. Pass.
   * - DR-9
     - serious
     - The top's memory row did not fit, and 17 to 32 pins of each north partition faced a macro.
     - Narrow channel between the north partitions, 30 um side strips, centre gap from about x 1,430 to 1,730 um.
     - scripts/check_floorplan.tcl in CI (no partition pin faces a macro or halo; margin 0.7 um). Passes.
   * - DR-10
     - serious
     - Three CORDIC rotations per cycle and a radix-2 divider do not fit the period and the latency.
     - Two rotations per cycle, a 5-cycle divider (radix-2 SRT with a carry-save remainder, three digits a cycle), 28 stages in all.
     - routed and signed-off slack at the slow corner of both levels; top bench run workload measures latency_cycles 28.
   * - DR-11
     - serious
     - The memories' 6.6 ns clock-to-output left about 0.2 ns for a read.
     - Reads two cycles ahead, outputs straight into a register beside the macro, memory clocks 0.8 ns early.
     - sign-off slack at both corners, which times every memory pin; the clock tree gives the memories 0.77 to 0.97 ns of lead (runs/).
   * - DR-12
     - minor
     - The first high-pass form chained four operations in one cycle.
     - The form of DR-2.
     - sign-off slack at the slow corner.
   * - DR-13
     - minor
     - Utilization by the first definition was 61.6% and 56.4%.
     - Utilization counts the placeable area.
     - scripts/check_floorplan.tcl, seen to fail on a broken copy (tests/check_floorplan).
   * - DR-14
     - minor
     - The latency table counted the west register.
     - Latency is counted after the west register, and is exactly 28 with the memory access stage counted.
     - top bench figure latency_cycles, checked exactly.
   * - DR-15
     - minor
     - Both amplitude macros in the south-west would fill lane 0 to 78%.
     - The lane logic is placed freely between the memory rows, and the placer balances the two sides, so no region is drawn.
     - scripts/lane_utilization.tcl on the placed partition of run 007: 55.3% west and 57.2% east of the 900 um boundary.
   * - DR-16
     - minor
     - No buffer in front of the west registers conflicts with sign-off's port rule.
     - One buffer at every port, kept through repair.
     - sign-off electrical check (port_buffers) at both levels; runs/005.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R2-1
     - serious
     - A 2% change of one weight moved the reference and turned a mean of +0.973 pi into -1.027 pi, a false step of 65,536 LSB.
     - The mean is wrapped to 16 bits before the integrator and the high-pass.
     - top bench run combiner, weight tie at plus and minus 2%. Passes.
   * - R2-2
     - serious
     - A write just after phasor_first reached the high-pass of the running shot but not its masking stage.
     - All settings are copied into one snapshot when first leaves the west register, stages load from it, and settings other than BINS are copied only for non-priming shots.
     - top bench run settings: writes before, on and after the start edge, and a shot cut to three pairs. Passes.
   * - R2-3
     - serious
     - A linear amplitude state with a 2^17 LSB stalled at 0 and a recovered bin stayed faded.
     - The state is a log amplitude with 9 fraction bits, and each step rounds away from zero.
     - model test of state 0, L = 50, shift 6; partition bench run probe; top bench run amplitude. Pass.
   * - R2-4
     - serious
     - A core reset alone, after an odd number of writes, replayed the last write.
     - After a reset of either domain the core loads its toggle copy without a write, and the slave waits for that.
     - top bench run reset_traffic: odd writes, then each reset alone. Passes.
   * - R2-5
     - serious
     - Writes accepted at the start of a core reset were lost with OKAY.
     - The slave accepts nothing from the second axi_clk edge after rst_n falls, and the configuration registers are reset 8 core cycles after the data path.
     - top bench run reset_transfer; it found the RTL accepting on the second edge, which was then fixed. Passes.

Review of the first full pass and of the final outline
-------------------------------------------------------

Rows LR-1 to LR-3 come from a reading of the first full pass. The outline
that LR-1 asked for was then reviewed by a reader who had only the
requirements and the new floorplan section (rows FR-1 to FR-6).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - LR-1
     - serious
     - The die width came from the top's memory row with a 300 um centre gap (3,160 um), and 3:2 then fixed the height, so the partition that gave the top 62 % was left at 56.1 % against its 64 % start.
     - The outline is derived from both starts at 3:2 (plan, Floorplan): partition 1,453.44 x 740.88 um, top 3,086.88 x 2,058 um.
     - Floorplan check, now holding both starts within 2 points, fails the old outline (56.1 %) and passes the new one (64.2 % and 61.7 %); die_area_um2 goals of the locked limits; whole sign-off and flat timing again. runs/008.
   * - LR-2
     - minor
     - A top path read +0.646 ns in the flow and +0.224 ns in sign-off, so the routed repair aimed at 0.5 ns.
     - The flow extracts with the technology LEF's via resistance and scales the capacitance per corner as sign-off does (1.12 slow, 0.88 fast); the repair aims at 0.05 ns.
     - runs/009: the path compared stage by stage in both; the flow then reads +0.183 ns against sign-off's +0.224 ns.
   * - LR-3
     - minor
     - The handed-over SDC sources a file of the sign-off installation for the mean clock arrival, so chip integration cannot read it alone.
     - Per-mode constraints with those figures resolved, written by a committed generator, are handed over beside the source SDC.
     - The hand-off views read once in static timing without the sign-off installation (runs/011).
   * - FR-1
     - serious
     - Memories placed edge to edge (the top's phase and drift pairs, the partition's amplitude pair) merge 393 Metal3 wordline and rail shapes across the join, which shorts the two memories. Sign-off reads the memories as black boxes in DRC and LVS, so it passed the earlier outline with this fault.
     - Each pair stands 2.4 um apart, beyond the 1.8 um NWell spacing; the floorplan reads every size from the LEF.
     - Floorplan check keepouts fails memories within 2 um; its fault copy memories_abut (amplitude memories moved together) fails it. With 2 um or more no shape crosses the gap.
   * - FR-2
     - minor
     - The plan's table gave the top 61.2 % and 60.8 % for the two rejected widths, where its own arithmetic gives 63.4 % and 55.0 %.
     - Figures corrected, and the reasons for rejecting both widths restated.
     - plan, Floorplan; the chosen row is measured by the floorplan check (runs/008).
   * - FR-3
     - minor
     - The 203 partition pins fit the 95 um window only at one pin per track (158 at every other track).
     - The pin spacing is stated: one track on Metal2 and Metal4.
     - Floorplan check pin_sides; the partition routes with no router violation (runs/008).
   * - FR-4
     - minor
     - About 512 wires pass the centre gap (two partitions' pins and the AXI4-Lite port), half its vertical tracks, while the gap is also placeable area.
     - None beyond the outline; the wires run straight down on Metal2 and Metal4.
     - Global-route congestion of the top after placement (runs/008).
   * - FR-5
     - minor
     - The 106 AXI4-Lite pins fit the 38.88 um north channel only at one pin per track.
     - None; the channel holds no rows, so all 80 vertical tracks a layer are free.
     - Floorplan check pins_north; the top routes with no router violation (runs/008).
   * - FR-6
     - minor
     - The north copies' pins are about 230 um further from the spine's logic than the south copies'.
     - None in the constraint set, which must hold in every placement.
     - Flat timing in all four placements (runs/008).

Review of ECO 1
---------------

The ECO of release 1.1 (doc/eco1.rst) was reviewed before layout by a reviewer
who had only the specification and the ECO description. The reviewer checked
every cell of the saturation table, the priming and shift-0 cases, and that
the output's rounding cannot wrap for any reachable state, and found these
faults.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - ECO-1
     - serious
     - The keep list said placement allowed the removal of the old cones' gates, but the check fails on every removed start cell unless the configuration names it.
     - The configuration lists the 12 removed gates of the read data multiplexer under except, with the reason. The high-pass keeps its old gates, which now feed the new multiplexers.
     - ECO sign-off, frozen: 7 of 7 items, cells_removed 12 (run 013).
   * - ECO-2
     - moderate
     - The ECO removes and places the fill again, and about 21,000 fill cells would have counted against the cell bounds if fill were counted.
     - None needed: the frozen check does not count fill (a name pattern for the fill matched no change in a trial run), and the goals bound cells_added, cells_removed and cells_moved.
     - ECO sign-off, frozen and goals (run 013).
   * - ECO-3
     - moderate
     - A clamp of u ahead of the shifter adds at least three levels to a path with +0.52 ns, which leaves about +0.04 ns, or less once the select needs buffers.
     - The RTL keeps the adder, shifter and subtractor of 1.0 and selects the limit after the subtraction, since a clamped sum gives a state that depends on the shift alone. The ECO adds one gate at the state register.
     - ECO sign-off, slack (run 013); bench run highpass.
   * - ECO-4
     - moderate
     - A new cell that connects only to other new cells has no start place in the plan's rule.
     - Each new cell starts at the mean place of its drivers and loads, found by repeated averaging from the start cells, and the legalizer moves only new cells.
     - Run 013: largest move by the legalizer, and slack on extracted wires.
   * - ECO-5
     - minor
     - A ramp just above the limit at hs = 12 folds the 1.0 output from +524,160 to -524,160, by 1,048,320 LSB and not 2^20.
     - The ECO description gives the fold as 2^20 - 2^(20-hs).
     - Document only.
   * - ECO-6
     - minor
     - The equivalence check proves the ECO netlist equal to the patched RTL, not that the patch changes only the saturation and the ID.
     - A proof (tests/proofs/highpass_limit.sv since 2.0, k-induction) shows that the high-pass of 1.1 gives exactly the clamped formula of the specification and equals the high-pass of 1.0 whenever the sum fits 32 bits; it fails when the high-pass of 1.0 stands in. The patch script lists every endpoint whose function differs between the synthesized netlists of 1.0 and 1.1 (64 drift state bits and read data bits 0 and 1), and every bench run but high-pass keeps its expected values of 1.0 except the ID reads.
     - make proof and CI (proof and its fault, at the head on rtl/ since 2.0); run 013: changed endpoints.
   * - ECO-7
     - minor
     - The plan still said that large ramps wrap, and the interface still gave 0x50444301 for ID.
     - Both documents name the behaviour of 1.1 and of 1.0.
     - Document only; bench runs highpass and axi check the new behaviour.
   * - ECO-8
     - minor
     - The ID change shows only on an accepted read of offset 0, which few random samples reach.
     - The biased sample groups reach it (read data bits 0 and 1 are found), and the equivalence check would fail on a missed endpoint.
     - Run 013: changed endpoints and equivalence check verdict.

The patched bench was written from the specification of the change without
the RTL. It fails on the RTL of 1.0 in all twelve
runs (the high-pass run on the wrapped outputs, every run on the ID) and
passes on the patched RTL. Two weaknesses of it are known. Its range check
(no output beyond the limit of the shift in use) cannot tell saturation from
wrapping, because the wrapped output of 1.0 also stays within the limit, so
only its sign rule (no output beyond 2^15 changes sign between shots of its
bin) and the expected values catch a wrap. At shifts 1 to 3 a steady ramp
cannot reach the limit with a 16-bit mean, so the run reaches it there only
in the shot after the shift is lowered from a saturated state.

Review of the 140 MHz grade
---------------------------

The plan of release 2.0 (the same block at 7.143 ns, doc/plan.rst) was
reviewed before the first run by a reviewer with the requirements, the plan,
the limits and the records of 1.0 and 1.1, who worked cases by reading.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - G140-1
     - serious
     - The hand-off read-back of 1.0 gave the phasor inputs +0.56 ns at 7.692 ns. With the 5.0 ns input delay kept, the same layout leaves about +0.01 ns at 7.143 ns in sign-off and less in the flow. The plan had counted the path as a port buffer and a wire, and suspected the west bank's clock gates and a shared hold cell.
     - Taken apart on the 1.1 sign-off layout before the trial (run 015). The gates were not the cause: their enable paths from ``phasor_valid`` kept +1.30 ns. The worst path ran into ``u_west.west_valid`` through one ``sg13g2_buf_2`` on 0.225 pF (1.07 ns from the pin, 0.77 ns slew at the D pin, hence a 0.52 ns setup), with that register clocked 0.30 ns ahead of the mean. At 7.143 ns the flow's repair drives that wire through two inverters (0.69 ns from the pin, 0.38 ns setup), and each of the 22 hold cells on ``phasor_data`` nets serves one bit beside the port. The clock gating is unchanged.
     - Run 015: the group at +0.45 ns placed in the flow and +0.578 ns in sign-off. Run 016: +0.52 ns placed, +0.55 ns at global route, +0.36 ns routed in the flow, +0.421 ns in sign-off.
   * - G140-2
     - serious
     - The memory clock lead was derived with a 0.11 ns register setup. At these slews the read register's setup is 0.30 to 0.36 ns, so a lead of 0.25 ns fails the read by about 0.11 ns and the macros' input hold by about 0.3 ns at the slow corner.
     - The tree keeps its 0.8 ns aim, searches up to the clock port's net with larger buffers where the wire is long, and stops the stage on any lead under 0.7 ns (flow/cts.tcl). The trial's partition lane 0 phasor memory had 0.658 ns; it now has 0.712 ns.
     - Runs 015 and 016: each memory's lead, read setup and input hold at slow and fast. In run 016 the leads are 0.712 to 0.852 ns, reads +0.248 ns or more and input hold +0.096 ns or more.
   * - G140-3
     - minor
     - The partition's minimum ``in_*`` input delay was written as 0.10 ns, which is 1.4 % of 7.143 ns against the 1.3 % share of the configuration.
     - The constraints write it as 0.013 of the period (0.093 ns), and the flat timing script reads it as a share.
     - Sign-off sdc check of ``pdc_chan_g140`` (20 of 20 items, run 016).
   * - G140-4
     - minor
     - The plan gave the AXI port 7.86 ns, which holds only for registered paths. The handshakes that pass through the slave combinationally keep about 1.66 ns between the two 6.2 ns delays.
     - The plan names these paths, and both runs report them.
     - Run 015: +0.699 ns in sign-off. Run 016: +0.739 ns setup and +0.221 ns hold. Release 2.5 registers the readies, so these paths are gone (E25-7).

Release review of 1.1
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 30

   * - ID
     - Severity
     - Finding
     - Fix
     - Test or run
   * - R11-1
     - minor
     - A tool's own name stood outside tools/, in this table and in runs.csv.
     - Both now speak of the equivalence check. A search of the repository outside tools/ for the four program names finds none.
     - Search at the release commit of 2.0.
   * - R11-2
     - minor
     - Sign-off counted 396 cells added by the ECO, the run record 405.
     - A count of the ECO DEF's components gives 396 new logic cells (371 from the patch, 25 repair buffers) and 369 fill cells placed again. The record's table had counted 34 repair buffers where the stage inserted 25. Run 013's record and doc/eco1.rst are corrected.
     - Run 013's record.
   * - R11-3
     - minor
     - After a fresh build, make took the partition's synthesis as out of date once.
     - A bare ``.SECONDARY:`` made make 4.4 take the content stamps as intermediate files and look through them to their ``FORCE`` prerequisite, so a call that reached a finished synthesis through a target not yet built remade it. The Makefile now declares ``.NOTINTERMEDIATE:`` instead.
     - A copy of a finished build folder: make route gds views found nothing to do, and a removed top was rebuilt without touching the partition. The release run's second make call (run 017).

Release 2.1: spare cells and decoupling capacitance
---------------------------------------------------

Rows RR-7 and RR-8 come from the release review of 2.0, rows SP-1 to SP-5
from a review of the plan of release 2.1 by reading, before its first run.
Rows R21-1 and R21-2 were found while building 2.1.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - RR-7
     - minor
     - ``flow/detail_route.tcl`` filled the rows without decap because decap cells "break Metal1 spacing in this kit", a claim with no run behind it, so the block carried no decoupling capacitance.
     - The comment is gone. Decap is placed after the routed repair as the last placement change (flow/decap.tcl), and the nets with Metal1 or Via1 over a new decap are routed again.
     - DRC with the kit's extra rules on both 2.1 layouts, M1.b included: 0 markers in runs 018 and 019 (runs/019-both-2.1-signoff.rst).
   * - RR-8
     - gap
     - Neither level held spare cells, so every later change needed new base layers (1.1's ECO added 396 cells).
     - Spare groups of 24 cells in both levels (doc/plan.rst, Spare cells and decoupling capacitance), fixed and held.
     - The floorplan check's spare items and SIGNOFF PASS of both levels with the spares in (run 019).
   * - SP-1
     - serious
     - Decap placed before detailed routing would fill the whitespace that the routed repair needs, and detailed placement would push CORE SPACER decap under finished wires, which breaks M1.b.
     - Decap goes in after the routed repair and its detailed placement, LOCKED, in the whitespace left; the signal nets over it are routed again with no further placement, and plain fill follows routing.
     - run 019: the routing log shows the repair's detailed placement and check_placement after fill without a failure, the router ends with 0 violations, and DRC with the extra rules is clean at both levels.
   * - SP-2
     - serious
     - The ECO stage began with ``remove_fillers``, which takes every unlocked decap, so a metal-only change on 2.1 would fail its base-layer comparison at each decap and ship without decap.
     - Decap is LOCKED. The ECO stage removes only ``sg13g2_fill_*`` (``remove_plain_fill`` in flow/decap.tcl) and stops if its decap count changes; it restores the start cells' placement status and dont_touch. The metal-only stage of the next release is to neither remove nor place fill (tools/README.rst).
     - tests/faults/eco_keeps_decap.sh (in make check-faults): the fill removal keeps every decap of both routed levels, and the check fails when the decap is left unlocked under ``remove_fillers``. The decap count after placement, after routing and after fill is equal at both levels (run 019). The whole ECO stage was not run for 2.1.
   * - SP-3
     - serious
     - Spare flops made at global placement stop scan stitching on flops of clock ''; made after stitching, they fail the scan shift simulation and the floorplan check's chain and scan-enable items; plain ``dfrbp`` spares lose full scan once used.
     - Spares are ``sg13g2_sdfrbp_1``, created after stitching and named ``spare_*``, which stitching, the floorplan check's scan items and the scan shift simulation skip by name and report on a line of their own.
     - Fault tests: a spare flop renamed off the ``spare_`` name fails the floorplan check's scan_chains and scan_enable items (spare_flop_renamed) and the scan shift simulation (spare_renamed in tests/faults/scan_faults.py); both pass with the name kept.
   * - SP-4
     - serious as written
     - "Every row within 150 um of a group" cannot pass at the top, whose 30.24 um strips beside the partitions keep rows under hard blockages.
     - The spread is measured over the floorplan check's placeable area (outside halos, hard blockages and plain strips), every 5 um, to the nearest spare cell.
     - spare_spread: 148.1 um (partition) and 149.5 um (top) in run 019; it fails on half the groups removed (fault half_the_groups_removed).
   * - SP-5
     - minor
     - The plan's figures: the spare gate costs about 0.2 ns at slow, not 40 ps; the partition's 0.553 mm2 holds about 14 tiles of 200 um; the channels are hard blockages with their rows removed; the top's own switched charge is about 0.61 nC per cycle (its own 102 mW).
     - doc/plan.rst (Spare cells and decoupling capacitance) gives 0.2 ns, the hard blockages, and 0.606 nC and 0.352 nC per cycle from the run 016 powers.
     - None beyond the record of 2.1.
   * - R21-1
     - minor
     - Tiles of about 200 um (the plan's 14 and 20 groups) leave points 200 um from their group, and the partition's west band is 260 um high. With 15 and 20 groups of 100 um the check read 156.4 and 161.8 um (run 018).
     - 16 groups in the partition and 22 at the top, the fewest that reach 150 um in the flow's search, placed where the search chose them; the check holds those counts.
     - spare_count and spare_spread in run 019; utilization with the spares 65.7 % and 62.9 %, inside the bands.
   * - R21-2
     - serious
     - Run 018 read the top's setup slack at +0.123 ns, 0.125 ns under 2.0: ``prime_q[8]`` reaches the lane 0 integrator through an ``sg13g2_buf_1`` on 805 um along the logic band. The global routes gave that net 0.099 pF and the extraction 0.231 pF (1.45 ns slew), so the routed repair was the first to see it and stopped at its 0.05 ns aim.
     - The top's routed repair aims at 0.15 ns (flow/detail_route.tcl), so the long nets of the band get the top's margin; the partition keeps 0.05 ns.
     - Run 019: the top's setup slack in sign-off, beside 2.0's and run 018's (runs/019-both-2.1-signoff.rst).

Release 2.2: a metal-only ECO on the top
----------------------------------------

Rows RR-9 and RR-10 come from the release review of 2.1, rows E2-1 to E2-5
from a review of the plan of release 2.2 by reading, before its first run.
RR-9 and RR-10 need new base layers, so they stay open in 2.2, whose base
layers are those of 2.1.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - RR-9
     - minor, open
     - The top's routed hold repair put an ``sg13g2_dlygate4sd3_1`` (0.68 ns at slow) before ``u_west.west_valid``. The phasor group's fast hold rose from +0.093 to +0.185 ns, well past the 0.05 ns aim, and its setup fell from +0.421 to +0.246 ns, the top's worst path.
     - In the next base-layer release: the smallest delay that meets the hold aim, or the hold fixed on the side with setup to spare.
     - Open. Release 2.2 keeps 2.1's cells, so the path and its slack are 2.1's (run 021).
   * - RR-10
     - minor, open
     - The top's routed repair aims at 0.15 ns (R21-2) because the global routes' estimate of long nets was half the extracted capacitance; the margin stands in for the cause.
     - In the next base-layer release: the estimate of long nets matched to extraction, or a wire length limit in the design repair, and the aim taken back.
     - Open, for the same reason as RR-9.
   * - E2-1
     - serious
     - Copying resynthesized cones, as the patch script of ECO 1 did, brings in the offset decode, the BINS and HPF range checks and the strobe and address checks, tens of cells of kinds the spare groups lack.
     - The two new terms are computed in ``pdc_eco2_terms``, which synthesis keeps whole, inserted at 2.1's accepted legal write and at the D of ``s_axi_rdata[0]``, and mapped onto the spare kinds alone (doc/eco2.rst). ``scripts/eco2_connect.py`` fails above 20 gates.
     - The connection list: 16 gates (eco/eco2/connections.txt). ``equiv`` of the ECO top in sign-off and the equivalence check of its routed netlist with the patched RTL (run 021). tests/faults/eco2_faults.sh: 21 gates fail the list.
   * - E2-2
     - serious
     - A changed net routed again whole loses its Via3 and Metal4 wiring, and the gap between the northern partitions has no free Metal2 track for it.
     - Every net keeps its shapes: only stubs go, the new branches are routed on Metal1 to Metal3 in a scratch region in which all other shapes are held as special wiring, from taps on Metal2 or Metal3, and spliced into the DEF. Two nets whose loads all moved hand their wiring to the new net in place; the tie nets that lose loads are wired again whole inside their groups (doc/eco2.rst, The wiring).
     - ``frozen`` with Via3 and up held, and the GDS layer comparison: Metal1, Via1, Metal2, Via2 and Metal3 changed and nothing else (run 021). The splice fails on a branch taken to Metal4 (tests/faults/eco2_faults.sh).
   * - E2-3
     - minor
     - The gate before ``s_axi_rdata[0]`` sits on clk to axi_clk paths of one core period, whose slack run 019 did not give.
     - 2.1's slack there was read before the insertion: +4.57 ns from the core's registers and +3.53 ns from the read address, so the term goes at the D input.
     - The slack of every endpoint that the changed nets reach, before and after, setup at slow and hold at fast (run 021, ``make eco-slack``).
   * - E2-4
     - minor
     - Each spare tie holds 8 loads, the kit's fanout limit, and a metal-only change cannot add a buffer, so a new constant load or a ninth load on a tapped net fails the electrical check.
     - The mapping script checks fanout and load on every tapped net and tie. The mapped terms have no constant input, every tie loses loads, and the most loaded tap (``net280``) reaches 7 of 8. A net at its limit is not re-tapped behind its buffer: the script fails instead.
     - Sign-off's electrical check on the ECO top (run 021). tests/faults/eco2_faults.sh: four more loads on ``net280`` fail the list.
   * - E2-5
     - minor
     - doc/interface.rst says that a transfer accepted before the slave stops completes with OKAY, which a refused CHAN_EN write of zero contradicts, and the bench had no refused write around a reset.
     - The responses and the reset row of doc/interface.rst are reworded in eco/eco2/doc.patch; the patched bench writes zero on the first axi_clk edge after ``rst_n`` falls and in the first accepting cycle after the release.
     - The patched bench in sign-off (run 021).

Release 2.3: power recovery
---------------------------

RR-9 and RR-10 come from the release review of 2.1 and are closed with 2.3's
new base layers. R22-1 comes from the release review of 2.2. Rows P23-1 to
P23-6 come from a review of the plan of release 2.3 by reading, before its
first run.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - RR-9
     - minor, closed
     - The top's routed hold repair of 2.1 put an ``sg13g2_dlygate4sd3_1`` (0.68 ns at slow) before ``u_west.west_valid``, and the phasor group's setup fell from +0.421 to +0.246 ns.
     - The cause is in the flow's global routing stage of 2.1: its estimate read the path 0.066 ns of hold against 0.125 ns in 2.0 (the clock 0.019 ns later, the data 0.026 ns faster through two ``sg13g2_inv_4`` repeaters, the library hold 0.014 ns larger), and the repair inserted the cell there, far past the aim. With the estimate fitted to extraction (RR-10) no hold cell is needed: the path needs neither a delay nor an earlier clock, which is the cheapest of the fixes.
     - Run 024: the cause from 2.1's reports and the path in 2.3. Run 025: no delay cell before ``u_west.west_valid``; the phasor group at +0.246 ns setup and +0.168 ns hold (2.0 +0.421/+0.093, 2.2 +0.246/+0.185 ns). The setup did not come back, because an ``sg13g2_buf_2`` now drives the path's 199 fF of wire in 0.63 ns; that weakness is listed in run 024.
   * - RR-10
     - minor, closed
     - The top's routed repair aimed at 0.15 ns because the estimate before routing gave long nets about half their extracted capacitance on Metal5.
     - Wire values per layer fitted to the extraction of 2.1's long nets (``make layer-rc``, flow/layer_rc_LEVEL.tcl) in every estimate; the top's routed repair aims at 0.05 ns like the partition's.
     - Run 024: the fit gives 0.999 of the extracted capacitance in sum over 2.1's nets of 300 um and more, and 0.989 on 2.3's top (``make layer-rc-check``, its longest nets listed). Run 025: top setup +0.246 ns at the 0.05 ns aim; run 024 shows the aim changing nothing on a layout whose worst path had +0.32 ns before the routed repair.
   * - R22-1
     - minor, closed
     - This table said that the patched benches were written by someone other than the RTL's author, which states who did the work rather than what was done.
     - The text under the ECO 1 rows now says that the bench was written from the specification of the change without the RTL.
     - Document only.
   * - P23-1
     - serious
     - A target on the memories' upper bound and on the top's whole figure could be met by the partitions alone with the top's own logic unchanged.
     - A formula goal ``logic_power_mw = power_mw - macro_power_mw`` in both configurations, bounded at 0.95 of 2.2's value on the same workload (39.321 and 63.106 mW); no goal on the top's whole figure.
     - The goals in sign-off (run 025): 34.441 and 54.974 mW.
   * - P23-2
     - serious
     - The partition's power came from its ``shots`` run, not from the top's workload.
     - Partition run ``workload`` (frequency 0 of the top's workload, generated by tests/gen_chan_workload.py from the locked top case), first among the partition's runs, which sign-off takes for power.
     - Run 023: 2.2's partition on ``workload`` 68.547 mW against 59.403 mW on ``shots``; both releases compared on ``workload``.
   * - P23-3
     - serious
     - Most candidate measures had little to act on.
     - A breakdown of 2.2 by class and module and an estimate for each measure before it was taken; RR-9 and RR-10 as margin fixes without a power claim.
     - Run 023 (breakdown and estimates) and run 024 (each measure from a layout of its own).
   * - P23-4
     - serious
     - Folding ECO 2 as its patches stood broke the bench and CI.
     - The locked benches read tests/cases, the folded generator writes 2.2's cases byte for byte (``make cases-check``), the ECO 2 stage left the mainline and ``make release-2.2`` rebuilds 2.2.
     - ``signoff run --only lock,design,bench`` in CI at the fold; ``make release-2.2`` (run 026).
   * - P23-5
     - serious
     - With every hold repair aimed at 0.05 ns, the top's hold lay at +0.077 to +0.089 ns, around the 0.08 ns floor.
     - Every hold repair of the flow aims at 0.10 ns.
     - Run 024 measures its cells and power; the 2.2 flow on the folded RTL gave the top +0.079 ns. Run 025: hold +0.138 ns (partition) and +0.131 ns (top) at the fast corner.
   * - P23-6
     - minor
     - Moving the valid register's clock works against hold or setup.
     - The cause of 2.1's miss was found first (RR-9); no clock was moved and no delay cell is needed.
     - Run 025: no delay cell and no moved clock on the path; phasor group slack as in RR-9.

Release 2.4: fill and density
-----------------------------

Rows R23-1 to R23-3 come from the release review of 2.3. Rows F24-1 to F24-5
come from a review of the plan of release 2.4 by reading, before its first
run. Rows A30-1 to A30-5 come from the review of a smaller outline, planned as
release 3.0 and withdrawn after that review, so they have no run.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R23-1
     - minor
     - Run 026's own checks were still running when the record of 2.3 was written.
     - The release run completes ``make signoff`` whole before its record is written, and the record gives each own check's result from that run.
     - Run 029: ``make signoff`` from a clean clone of commit fb07e59 with an empty build folder; its record gives each own check's result from that run.
   * - R23-2
     - minor
     - The top's worst path, ``phasor_valid`` into ``u_west.west_valid``, is driven by an ``sg13g2_buf_2`` over 199 fF.
     - A larger driver at the next base-layer layout. Release 2.4 keeps 2.3's layouts, because neither the density nor the timing with fill forces a new one.
     - Closed with release 2.5's layout. Run 028: the phasor group kept +0.246 ns of setup without fill and +0.228 ns with it. Run 034: ``phasor_valid`` runs from an ``sg13g2_buf_8`` through inverters of 16, 8, 8 and 16 into ``u_west.west_valid``, with no ``sg13g2_buf_2``.
   * - R23-3
     - minor
     - One landing check failed on files of an earlier, stopped check in the same folder.
     - The landing check empties build/ci first, and every step writes only there.
     - Run 028: a landing check in a fresh clone, stopped after 4 minutes in the middle of its first steps and started again in the same clone, passed 14 of 14 steps in 24.7 minutes beside the release run.
   * - F24-1
     - serious
     - The partition's GDS has no TopMetal2, so its own density run fails TM2.c, and no TopMetal2 fill is legal in all four placements.
     - The density rules are signed off on the top, whose GDS holds the filled partitions; the partition fills every layer it owns and its configuration carries no density rules.
     - Run 027: the partition alone fails TM2.c at 0 % and the top's trial fails every metal minimum. Run 028: the top signed off with the density rules; the filled partition alone has Metal2 at 33.91 %, which the top's 35.42 % covers.
   * - F24-2
     - serious
     - Activ and GatPoly can be raised only outside the rows.
     - The unfilled density measured first; Activ and GatPoly fill outside the rows and memories; decap in place of plain fill cells only if a minimum stays unmet.
     - Run 027: Activ 35.02 % and GatPoly 17.89 % at the top without fill, so plain fill cells stay and no new layout is made. Run 028: 38.55 % and 18.06 % with the fill.
   * - F24-3
     - serious
     - The fill's timing effect had 23 ps of room and was bounded by the wrong keep-out.
     - Every endpoint timed on an extraction that sees the fill, at both levels and flat; fill kept 2 um off the nets of setup paths within 0.1 ns of the floor on the same and the adjacent layers; density confirmed with that keep-out.
     - Run 028: ``make fill-timing`` gives setup +0.120 / +0.228 ns and hold +0.140 / +0.131 ns, flat +0.120 / +0.131 ns, with the keep-out round 864 and 69 nets; the density check passes with it. A fill without the keep-out took the partition's setup to +0.037 ns. The fault test lays a fill slab over the worst path and fails at -0.069 ns.
   * - F24-4
     - serious
     - A later metal-only change would lose the fill, and an ECO configuration would not check density.
     - Fill is a flow stage after the GDS in every build, from each layer's own shapes on fixed grids; the layer comparison covers the fill datatypes; an ECO configuration of the top includes ``signoff/pdc_top_g140.toml`` and with it the density rules.
     - Run 028: ``make fill-repeat`` gives the same file with another job count; the layer comparison's fault cases move a Metal2 fill square (passes) and a Metal4 one (fails); 2.3's top against 2.4's changes only the nine fill datatypes.
   * - F24-5
     - minor
     - Fill at a level's outline could merge with the other level's fill over the 5 um maximum, or sit closer than 0.42 um to a top wire.
     - Fill stays 1 um inside each level's outline and 1 um off each partition at the top (doc/integration.rst).
     - Run 028: sign-off's DRC of the filled top, main and extra rules with the fill rules among them, 0 markers.
   * - A30-1
     - serious
     - The die's width is set by the top's memory row (2,746.76 um), not by the partition.
     - None needed, the plan was withdrawn. The bound is stated in doc/plan.rst, Floorplan.
     - None (withdrawn).
   * - A30-2
     - serious
     - A 6 % smaller outline cannot be reached with the pin windows, the channel and the ring kept.
     - None within this floorplan.
     - None (withdrawn).
   * - A30-3
     - serious
     - The planned utilization gave up the starting utilization of the specification and its bands.
     - The starting utilization and its bands stay.
     - None (withdrawn).
   * - A30-4
     - serious
     - The static drop cannot decide the ring, and removing it moves the ring into the chip.
     - None needed once the plan was withdrawn.
     - None (withdrawn).
   * - A30-5
     - minor
     - Three figures of the plan were wrong (the phasor group's limit, the decap at 75 %, the TopMetal2 straps' offset on a 516-row core).
     - None needed; R23-2 stands on its own.
     - None (withdrawn).

Release 2.5: electromigration and crosstalk
-------------------------------------------

Rows E25-1 to E25-5 come from a review of the plan of release 2.5 by reading,
before its first run.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - E25-1
     - serious
     - One coupling factor for a whole run slows a setup check's capture clock with its data and speeds a hold check's capture clock with its data, so paths without a shared clock branch (``clk`` to ``axi_clk``, the memories' early branches, the port registers) read too good; a slow victim among fast neighbours sees more than twice its coupling.
     - Each check is timed in one on-chip-variation session that reads the extraction with couplings grounded at twice their value for late arrivals (three times where the victim's slew is over twice the neighbour's) and at none for early ones; windows for narrowing come from a session under the plain bound.
     - ``make xtalk`` (scripts/xtalk.py), with the fault case tests/faults/xtalk_fault.py. Run 030: with every factor at one it gives sign-off's slack at both levels, modes and corners; on 2.4 the bound fails setup by 1.060 ns (partition) and 1.994 ns (top). Run 031: trial layouts sized for the bound met it at both levels, but not yet with the floors and the glitch threshold. Run 034: release 2.5 meets it, setup +0.035, +0.193 and +0.035 ns and hold +0.075, +0.118 and +0.075 ns (partition, top, flat).
   * - E25-2
     - serious
     - ``scan_en`` and ``test_mode`` are constant in functional mode, so no timing check sees a glitch on them, yet ``scan_en`` selects every scan input and clock gate test enable, and ``test_mode`` the reset muxes.
     - Both trees, in functional mode, are on the glitch list with the same bound and threshold.
     - ``make glitch`` (scripts/glitch.py), with tests/faults/glitch_fault.py. Run 030: on 2.4 a ``scan_en`` leaf of the top (``net1695``) peaks at 27.93 % of the supply in ngspice. Run 031: drivers of these nets sized to 16 cleared the partition (24.77 %), not the top (54.9 % on a 541 fF leaf). Run 034: release 2.5 peaks at 24.77 % (partition) and 24.59 % (top) (E25-9).
   * - E25-3
     - serious
     - With no negative slack under the bound as the only target, a loss of up to the partition's whole +0.123 ns passes unrecorded.
     - The floors stay on sign-off's grounded figures, the bound is judged at zero, and every level's and the flat run's slack under the bound is tabled beside sign-off's.
     - Runs 030 and 034: the table of slack under the bound beside sign-off's at both levels and flat (README, Targets and results; doc/release.rst, Release 2.5).
   * - E25-4
     - minor
     - The kit states its current limits per cut and, for narrow lines, as a current, for 11 years at 105 C; the LEF format reads the cut figures per square micron.
     - The cut figures are taken per cut and the narrow-line currents applied, and the hand-off names the basis beside the 125 C timing corner.
     - ``make em`` (scripts/em.py), with tests/faults/em_fault.py. Run 030: on 2.4 the worst grid shape is at 0.439 of its limit; run 034: 0.520 on 2.5, with the check failing its gate on the activity at the top (2.2 % against 2 %, open in tb/pending).
   * - E25-5
     - minor
     - Couplings across a partition's outline belong to neither level's extraction, though both sides are the block's own wires.
     - The flat run adds them: the partition's wires within 2 um of its outline are extracted with the top's in each placement.
     - Run 030: 202 partition nets, 24 fF in all as bounded, on 2.4. Run 031, trial E: 202 nets, 26.8 fF; flat setup under the bound +0.145 ns. Run 034: 773 nets, 26.6 fF at the slow corner.

Release 2.5: the slave's readies, one lane, the supply's feed
--------------------------------------------------------------

Rows E25-6 to E25-9 are faults found in release 2.4's RTL, sign-off
configuration and layouts after its release, each shown with its failing
case, and the changes of release 2.5 that mend them.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - E25-6
     - serious
     - With ``LANES = 1`` the west stage counted a shot's beats against half its bins: a shot of 128 beats gave 64 outputs, each with ``phase_nochan`` set, every shot was a priming shot and FRAME_ERR counted each. One lane had a single 512-word macro per memory, so no storage for bins 512 to 1,023.
     - The beat count, the partition's ``in_addr`` and the memory addresses take 10 bits with one lane. Each memory is then two 512-word macros, bank selected by bit 0 of the bin address and read data by the registered bank bit. With two lanes the RTL is proved equal to 2.4's and the partition's netlist is unchanged.
     - ``make bench-lanes1`` (in the landing check): one lane, three shots of 128 beats and three of 1,024 with the high-pass off, then three of 1,024 with it on, every output against the model 28 cycles after its beat, and every register read at its end. Each bin keeps its own amplitudes, some under the fade level, so every memory's state reaches an output (One-lane memory faults, below). It failed on 2.4's west stage (2,909 mismatches) and passes.
   * - E25-7
     - serious
     - ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` were combinational functions of the valids, ``s_axi_bready`` and ``s_axi_rready``, against the rule that a slave's outputs change only after a rising clock edge, with no path from an input to an output (AMBA AXI and ACE Protocol Specification, A3.1.1).
     - Each ready is a flop, raised for one cycle by the edge that sees its request with a free response slot, so the transfer is taken on the next edge. The first acceptance after the resets moves to ``clk`` edge 18 or 19 and ``axi_clk`` edge 6. G140-4's combinational paths are gone.
     - The top bench checks in every run that no ready changes between ``axi_clk`` edges, apart from the AXI reset's assertion, and its ``axi`` run drives the valids, ``s_axi_bready`` and ``s_axi_rready`` between edges. Every sign-off bench run failed on 2.4's slave (0 of 12); all pass (run 034).
   * - E25-8
     - serious
     - The top's static drop fed VDD and VSS at every TopMetal2 strap along its whole 3,070 um, which the chip cannot do, and took the partitions as drawing nothing.
     - Sign-off feeds each net at the west and east ends of its horizontal TopMetal2 wires (42 VDD and 44 VSS points), and each partition draws its own sign-off run's power.
     - Sign-off ir, run 034: 0.534 % (6.40 mV) of the supply against the top's 2.0 % (2.4: 0.073 % with ideal straps).
   * - E25-9
     - serious
     - The top's ``scan_en`` and reset leaves ran up to 1,044 um beside the spine's buses and peaked at 47 to 55 % of the supply even behind drivers of 16 (run 031).
     - The top's quiet nets are bounded to 250 um of wire at placement and routed at twice the spacing; only the partition sizes their drivers to 16.
     - ``make glitch``, run 033 (trials) and run 034: worst 24.77 % of the supply in the partition and 24.59 % at the top (run 034).

Mutant survivors
----------------

The mutation check of the last whole sign-off left five survivors over both
levels. Four are now caught by new bench runs. The fifth changes no output for
any input, which a proof shows, and it stays a survivor of the check. Release
2.5's sign-off (run 034) left that one and, at the top, one address mutant of
the partition that only the partition's bench can reach.

.. list-table::
   :header-rows: 1
   :widths: 12 30 50

   * - Survivor
     - Mutant
     - Outcome
   * - pdc_chan, all, 8
     - rtl/chan/pdc_normalize.sv:41, bit 21 of ``-y0`` stuck at 0 in the quarter turn of lane 1
     - No input reaches it. The shift is set by the leading one of ``abs(re) | abs(im)``, so ``y0`` stays within -2^18 to 2^18 and ``-y0`` never has bit 21 set. tests/proofs/run_normalize_sign.sh proves the normalizer equal to this mutant behind the conjugate product (abc pdr, 5 s), and fails on a copy whose leading-one search ignores ``im``. Still a survivor.
   * - pdc_top, control, 101
     - rtl/chan/pdc_chan_address.sv:20, bit 7 of the ``'0`` that ``first`` loads inverted, in ``u_chan3.u_amplitude_address``, so a shot's amplitude addresses start at 128
     - Not reachable from the top's ports. The mutant moves every shot's amplitude words by 128 alike, which changes nothing while every pair after a reset follows a first, and the top's west stage passes no pair to a partition before a first. The partition's own bench catches it: its restart run sends pairs without first after a reset and fails on the mutant (run 034, applied by hand to a copy). Still a survivor of the top's check.
   * - pdc_chan, control, 93
     - rtl/chan/pdc_chan_address.sv:13, ``u_amplitude_address.address`` never reset
     - Caught by partition run restart. After a reset with the pipeline drained, pairs without first must store their amplitude state from word 0 on, where the next shot reads it.
   * - pdc_chan, control, 109
     - rtl/chan/pdc_chan_address.sv:18, ``first`` loads 8 instead of 0
     - Caught by partition run restart. The pairs without first after the reset start at word 0, and the next shot reads 8 words away from them.
   * - pdc_top, all, 23
     - ``u_chan1.u_amplitude_address.address[1]`` inverted
     - Caught by top run counters. The check inverts the register output for every reader, including the hold path of its enable, so the bit toggles in every cycle without a pair at stage 11. The word that a pair uses then depends on the gaps before it in its shot, and the case part of counters has gaps in 65-pair shots whose amplitude states decide the fade bits.
   * - pdc_top, control, 103
     - rtl/top/pdc_regs.sv:221, ``g_counter[4].full[1]`` inverted in the carry into the top byte of FADED3
     - Caught by top run counters. Its long part streams 66 shots of 1,024 bins with both fade levels at 0x7FFF, and FADED3 must read 0x0001_0400, where the mutant gives 0x0101_0400 once the count passes 2^16.

Had the inverted bit of survivor 23 reached only the users of the count (the
read address, the write address three cycles later and the increment), it
would have changed no output at the top. Pair k of a shot, counted from its
first, would then use word k xor 2 for even k and word k for odd k, the same
one-to-one map in every shot. At the top every shot that a partition sees
starts with first, because the west stage passes a pair without first only
while its room flag is set, which the core reset clears and only a first sets,
and the partitions leave reset on the same edge as the west stage. A partition
reads its memories only in a non-priming shot, which follows a complete shot of
the same bins per shot with no reset or late first between. Pair k of that shot
reads the word that pair k of the previous shot wrote, in that map as in the
design, and no other pair of either shot writes that word in between, so every
read returns the design's value. A copy with that change in all four
partitions passes all twelve top runs and fails partition run restart, where
pairs without first follow a reset.

The figures below are from
``signoff run signoff/NAME.toml --only design,bench,mutants -j 4``.

==========  =======  ====================  ==========  ==============
Level       Group    Last whole sign-off   New runs    Run folder
==========  =======  ====================  ==========  ==============
pdc_chan    all      29 of 30              29 of 30    build/mut/chan1
pdc_chan    control  18 of 20              20 of 20    build/mut/chan1
pdc_top     all      29 of 30              30 of 30    build/mut/top2
pdc_top     control  19 of 20              20 of 20    build/mut/top2
==========  =======  ====================  ==========  ==============

The whole sign-off of release 2.0 (run 016), on the RTL with ECO 1 folded in,
gave 29 of 30 and 20 of 20 at the partition and 30 of 30 and 20 of 20 at the
top. Its one survivor is the normalizer's sign bit above, in RTL that 2.0 did
not change, so no mutant of the new RTL escapes the locked bench.

One-lane memory faults
----------------------

Sign-off builds two lanes, so its mutants never reach the one-lane banks of
the memories (``g_phase_odd``, ``g_drift_odd``, ``g_phasor_odd``,
``g_amplitude_odd``). ``make bench-lanes1`` reads the state of each of them
back through an output: the phasor and phase memories through the integrated
phase with the high-pass off, the drift memories through the drift state that
the last three shots give out with the high-pass on (shift 4), and the
amplitude memories through the fade bits, since each bin and frequency keeps
an amplitude well under or well over the fade level and a bin that reads
another's state gets other fade bits and another mean. With the high-pass off
the drift state is cleared and reaches no output, so the drift memories need
the high-pass shots; with every amplitude alike the amplitude state decides no
fade bit.

tests/faults/lanes1_faults.sh (in ``make check-faults``) changes one line of
each bank in a copy of the RTL and requires the lanes1 run to fail with
mismatches: the even bank's write enable of the drift memories from bit 1 of
the address instead of bit 0 (``rtl/top/pdc_core_path.sv``, ``g_drift_odd``),
the even read enable, the odd write and read enables, the registered bank bit
and the write row of the drift memories, the even write and read enables of
the phase memories, the even write enable and bank bit of the partition's
phasor memories, and the even write and read enables, the odd write enable
and the bank bit of its amplitude memories. In run 035 all fourteen fail the
bench (288 to 2,690 mismatches). The script's own failing case is the case
files of commit 55a2337, with the high-pass off and every amplitude alike:
there the six drift cases and the four amplitude cases pass the bench, and the
script fails (run 035).
