Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked cases by hand and reported only faults
that they could show with a failing case. A second reading of the plan added
cases R2-1 to R2-5. Every row names the test or run that covers it. Bench runs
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
