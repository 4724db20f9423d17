Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked cases by hand and reported only faults
that they could show with a failing case. A second reading of the plan later
added cases R2-1 to R2-5. Every row below names the test or run that covers
it, and says "open" until that test exists and passes.

First review
------------

======  ========  ===========================================  ===========================================  =====================================
ID      Severity  Failing case                                 Fix                                          Covered by
======  ========  ===========================================  ===========================================  =====================================
DR-1    serious   Four channels at +1,000 LSB with equal       The mean is the reference increment plus     top bench, run combine
                  weights gave a mean of 0, because the        the weighted mean of the referred
                  reference was never added back.              increments.
DR-2    serious   Without fraction bits in the drift state a   The drift memory holds e = p - d with 12     top bench, run highpass
                  +700 LSB step never decayed at shift 10,     fraction bits, and the largest shift is 12
                  and a long ramp overflowed.                  (plan, High-pass).
DR-3    serious   Normalized magnitudes weighted channels      The weight leaves the partition as           partition bench, run amplitude;
                  42 dB apart 1:1.                             mantissa and exponent.                       top bench, run combine
DR-4    serious   Two writes on consecutive axi_clk edges      Each accepted write flips a toggle that the  top bench, run axi
                  merged into one level and the second was     core detects as a change.
                  lost.
DR-5    serious   After priming the amplitude state started    The priming shot uses the new phasor as the  partition bench, run amplitude;
                  at zero and bins stayed faded for tens to    previous one, so the state starts at the     top bench, run framing
                  hundreds of shots.                           bin's own amplitude with fade clear.
DR-6    serious   Settings and priming switched at one point   first and a priming bit travel with every    top bench, run settings
                  of the pipeline, so bins near a shot         pair, and each stage loads its copy of a
                  boundary mixed two shots.                    setting when first reaches it.
DR-7    serious   An asynchronous reset in one domain          Crossing flops are reset on their own clock  top bench, runs reset_core and
                  corrupted the other: a latched 0 for BINS,   or not at all, and the core-reset status     reset_axi
                  a master waiting for ever.                   reaches the slave through two axi_clk flops.
DR-8    serious   The registered reset copy was a scan flop,   test_mode bypasses the reset copies, and     scan shift simulation (open)
                  so shifting zeros reset the partitions.      those flops stay off the chains.
DR-9    serious   The top's memory row did not fit, and        40 um channel between the north             floorplan check in CI
                  north partition pins faced a macro.          partitions, 30 um side offsets, centre gap
                                                               from about x 1,430 to 1,730 um.
DR-10   serious   Three CORDIC rotations per cycle and a       Two rotations per cycle, a 5-cycle divider,  placed timing at the slow corner;
                  radix-2 divider do not fit the period and    28 stages in all.                            top bench, run workload (latency)
                  the latency.
DR-11   serious   The memories' 6.6 ns clock-to-output left    Reads two cycles ahead, outputs straight     slow-corner setup and fast-corner
                  about 0.2 ns for a read.                     into a register beside the macro, useful     hold at every memory pin (open)
                                                               skew on the memory clocks.
DR-12   minor     The first high-pass form chained four        The form of DR-2.                            placed timing at the slow corner
                  operations in one cycle.
DR-13   minor     Utilization by the first definition was      Utilization counts the placeable area.       utilization in the floorplan check
                  61.6% and 56.4%.
DR-14   minor     The latency table counted the west           Latency is counted after the west register;  top bench, run workload
                  register.                                    it is exactly 28.
DR-15   minor     Both amplitude macros in the south-west      The lane boundary sits where the areas       partition run record
                  filled lane 0 to 78%.                        balance, about 900 um from the west edge.
DR-16   minor     No buffer in front of the west registers     One buffer per input.                        sign-off electrical check (open)
                  conflicts with sign-off's port rule.
======  ========  ===========================================  ===========================================  =====================================

Second review
-------------

======  ========  ===========================================  ===========================================  =====================================
ID      Severity  Failing case                                 Fix                                          Covered by
======  ========  ===========================================  ===========================================  =====================================
R2-1    serious   A 2% change of one weight moved the          The mean is wrapped to 16 bits before the    top bench, run combine
                  reference and turned a mean of +0.973 pi     integrator and the high-pass.
                  into -1.027 pi, a false step of 65,536 LSB.
R2-2    serious   A write just after phasor_first reached      All settings are copied into one snapshot    top bench, run settings
                  the high-pass of the running shot but not    when first leaves the west register, and
                  its masking stage.                           stages load from the snapshot.
R2-3    serious   A linear amplitude state with a 2^17 LSB     The state is a log amplitude with 9          model test; partition bench, run
                  stalled at 0 and a recovered bin stayed      fraction bits, and each step rounds away     amplitude
                  faded.                                       from zero.
R2-4    serious   A core reset alone, after an odd number of   After a reset of either domain the core      top bench, runs reset_core and
                  writes, replayed the last write.             loads its toggle copy without a write, and   reset_axi
                                                               the slave waits for that.
R2-5    serious   Writes accepted at the start of a core       The slave stops within two axi_clk edges,    top bench, run reset_core
                  reset were lost with OKAY.                   and the configuration registers are reset
                                                               8 core cycles after the data path.
======  ========  ===========================================  ===========================================  =====================================
