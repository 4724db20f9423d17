# Chiemsee-PDC

Chiemsee-PDC is the phase demodulator and fading-diversity combiner of a
four-frequency DAS interrogator ASIC, in IHP SG13G2 at 140 MHz. Each of four
copies of the hardened partition `pdc_chan` turns one probe frequency's
phasors into a phase increment per range bin and shot, with a weight and a
fade flag. The top level `pdc_top` combines the four increments of a bin by
their weights, integrates the mean into an unwrapped 32-bit phase, removes
slow drift with a per-bin high-pass and streams two bins per cycle out. It is
configured over AXI4-Lite on a clock at half the core clock.

<img src="doc/img/pdc_top.png" alt="pdc_top of release 2.3, routed" width="640">

**Release 2.3: SIGNOFF PASS for `pdc_chan_g140` and `pdc_top_g140`** with
one constraint set, at 7.143 ns (140 MHz) for `clk` and 14.286 ns for
`axi_clk`. Release 2.3 is release 2.2 laid out again for less power: the same
function (ECO 2 of 2.2 now in the RTL), ports, pins, outline, floorplan,
memories, clocks and latency, with new base layers at both levels. The
logic power, sign-off's power less its memories on each level's workload at
the typical corner, is 16.8 % lower in the partition and 17.2 % lower in the
top's own logic than 2.2's, against a goal of 5 %. The flops without an
inverted output give most of it, and the top's event counters have clock
gates of their own. Every hold repair now aims at 0.10 ns, and the two
findings RR-9 and RR-10 of 2.1's review are closed. `tb/pending` is empty.
Open for chip integration: metal fill and the kit's density rules, which the
block does not check (doc/integration.rst).

## Targets and results

The figures come from the whole sign-off of both levels in run 025
(runs/025-both-2.3-signoff.rst, layouts of commit 28b24c1), the power of 2.2
from its own layouts in run 023 (runs/023-both-2.2-power.rst) and each
measure's share from run 024 (runs/024-both-2.3-measures.rst). The release
run from a clean clone at the release commit is run 026.

| Target (the block implementation specification, the 140 MHz grade and release 2.3) | Measured | Where |
|---|---|---|
| Logic power at least 5 % under 2.2's on the same workload (typical corner) | partition 34.441 mW against 41.390 (goal at most 39.321); top's own 54.974 mW against 66.427 (goal at most 63.106) | sign-off goals, runs 023 and 025 |
| Core clock 140 MHz (7.143 ns), AXI clock 70 MHz (14.286 ns), slow corner 1.08 V 125 C with 5% OCV; setup at least +0.10 ns | setup +0.123 ns (pdc_chan), +0.246 ns (pdc_top); 2.2: +0.160, +0.246 | sign-off slack, run 025 |
| Hold at the fast corner at least +0.08 ns | +0.138 ns (pdc_chan), +0.131 ns (pdc_top); 2.2: +0.100, +0.089 | sign-off slack, run 025 |
| Flat timing in all four placements | setup +0.123 ns, hold +0.131 ns | make flat, run 025 |
| Scan shift at 25 MHz (40 ns) | setup +12.66 ns (pdc_chan), +26.40 ns (pdc_top) | sign-off slack, mode shift, run 025 |
| Two bins per cycle without stalls | 2.0 bins per cycle | top bench, run 025 |
| Latency at most 31 cycles, unchanged | exactly 28 (15 through the partition) | benches, run 025 |
| Whole outline within 7 mm2, 3:2 | 3,086.88 x 2,058 um, 6.353 mm2, 1.49994 | sign-off goals, run 025 (as in 1.0) |
| Starting utilization 64% partition, 62% top | 63.8% and 61.1% for the logic, 64.8% and 62.0% with the spares | floorplan check, run 025 |
| About 26,000 cells a partition, 30,000 in the top, 134,000 in all | 23,149, 27,966, 120,562 in the layouts | sign-off size, run 025 |
| 20 SRAMs | 4 in each partition, 4 in the top | flow |
| Static IR drop 3% per rail (1.0% partition, 2.0% top) | 0.056%, 0.073% | sign-off ir, run 025 |
| TopMetal2 wide-line spacing 5 um | no violation | scripts/check_tm2_spacing.py, run 025 |
| DRC and LVS without waiver | 0 markers (kit's extra rules included), LVS clean, on both levels | sign-off drc, lvs, run 025 |
| Full scan, chains of at most about 1,000 flops | 4 chains of 473 (partition), 24 chains at the top, longest 468; spare flops off the chains by name | scan shift simulation, run 025 |
| Pins, outline and the partition's abstract pins unchanged | all 488 DEF pins of the top (486 signal) and 205 of the partition, the die areas and the partition's LEF pins equal to 2.2's in direction, layer, shape and place | make pins-check against make release-2.2, run 026 |
| Spare groups of about 24 cells, every point within about 150 um | 16 and 22 groups of 24 at 2.2's places, farthest point 148.1 and 149.5 um, all unused | floorplan check, run 025 |
| Decap LOCKED after the routed repair | 12,979 and 20,191 cells, 301 pF and 468 pF, LOCKED, placed after the routed repair | route logs, run 025 |
| The routed netlists equal to the RTL; the RTL equal to 2.2's | equivalence of both levels; the configuration path proved equal to 2.2's patched RTL, sequential with the new clock gates | make equiv, make proof, run 025 |

Power on the workload at the typical corner, from sign-off's power check
(mW). The top's own figure holds neither partition; the whole block counts
each partition at its own workload run.

| Figure | 2.2 partition | 2.3 partition | 2.2 top own | 2.3 top own |
|---|---|---|---|---|
| Logic (power less memories) | 41.390 | 34.441 | 66.427 | 54.974 |
| Flops | 22.974 | 16.442 | 39.788 | 27.785 |
| Clock tree and gates | 4.148 | 3.636 | 7.048 | 7.244 |
| Combinational | 14.269 | 14.363 | 19.591 | 19.946 |
| Memories | 27.157 | 27.144 | 34.997 | 34.989 |
| Level | 68.547 | 61.584 | 101.424 | 89.963 |
| Whole block, four partitions | | | 375.6 | 336.3 |

The flops take most of the gain: every scan flop is now the kit's flop
without an inverted output, which takes less than half the internal energy
for each change of Q, with an inverter where synthesis used that output.
That step alone saved 6.0 mW in the partition and 8.2 mW at the top. The
other measures (hold aim, fitted wire values, repair margins, downsizing,
clock slew aim, the partition's density and the counter gates) moved the
logic power by up to 1.5 mW each, some of them up; run 024 gives each one's
figure and the slack it cost. The memories' share is set by the workload and did not
change. Setup in the partition fell from +0.160 to +0.123 ns, still above
the +0.10 ns margin; the top kept +0.246 ns. Hold rose at both levels with
the 0.10 ns aim; the partition has 222 hold buffers (2.2: 12) and the top 882
(2.2: 1,049).

The phasor valid input into the west stage, the top's worst path in 2.1 and
2.2 behind the hold repair's delay cell (RR-9), has no delay cell now. 2.1's
global routing repair had put the cell there on an estimate that read the
path 0.06 ns faster than 2.0's; the wire values are now fitted to extraction
over global routes (RR-10), and the top's routed repair aims at 0.05 ns like
the partition's. The path is still the top's worst, at +0.246 ns as in 2.2,
because an ``sg13g2_buf_2`` now drives its 199 fF of wire in 0.63 ns; the
phasor group keeps +0.168 ns of hold (2.0: +0.421 and +0.093 ns). A larger
driver there is left for the next layout.

The plan's 14 and 20 spare groups cannot reach every point within 150 um, so
the partition has 16 groups and the top 22 (doc/plan.rst, Spare cells and
decoupling capacitance). The decap holds about one cycle's switched charge;
sign-off measures the static drop only.

The cell counts are below the estimates with the sizing parameter at its
largest value (two lanes). The CORDIC runs on 22-bit values after
normalization and the divider is a radix-2 SRT divider with a carry-save
remainder, which are smaller than the estimate assumed. The design is not
padded, and the outline was derived from the cells that synthesis gave
(doc/plan.rst, Floorplan).

Closed: both configurations sign off with the logic power goals, flat timing
closes in all four placements, the own checks pass and each is seen to fail
on a bad input (runs 025 and 026), the routed netlists are proved equal to their RTL, the
folded RTL is proved equal to 2.2's at every output of the configuration
path, the stricter antenna deck finds no marker on the top, and the hand-off
views read back in static timing with sign-off's slack (run 026). Open: the kit's
density rules are not checked, because no metal fill is drawn, and the SRAMs
are black boxes to sign-off's DRC and LVS. One mutant of the partition (the
normalizer's sign bit) survives the mutation check; a proof shows that no
input reaches it (doc/design_review.rst, Mutant survivors). No dynamic drop
is analysed. The phasor bus's repeaters were not changed: with its wire
fixed, at most about 0.5 mW of the bus's 8.2 mW could be saved by their
spacing, sizes or layers (run 024).

### Earlier releases

| Release | Clock | Setup / hold, partition | Setup / hold, top | Record |
|---|---|---|---|---|
| 2.2 (commit 6440fe2) | 140 MHz | +0.160 / +0.100 ns (2.1's partition) | +0.246 / +0.089 ns (ECO top) | runs/021, runs/022 |
| 2.1 (commit 6ace1b0) | 140 MHz | +0.160 / +0.100 ns | +0.246 / +0.089 ns | runs/019, runs/020 |
| 2.0 (commit c8ff5b0) | 140 MHz | +0.141 / +0.101 ns | +0.248 / +0.081 ns | runs/016, runs/017 |
| 1.1 (commit d9302b2) | 130 MHz | +0.381 / +0.099 ns (1.0's partition) | +0.207 / +0.084 ns (ECO top) | runs/013, runs/014 |
| 1.0 (commit ec66954) | 130 MHz | +0.381 / +0.099 ns | +0.269 / +0.084 ns | runs/008, runs/012 |

`make release-1.0` to `make release-2.2` check the release commit out into a
worktree under build/releases and run its own `make signoff` there (52
minutes for 1.0 and 66 for 1.1 in run 017, 45 for 2.0 in run 020, 51 for 2.1
in run 022; 2.2 in run 026, where it gave 2.2's own DEFs). They are not part
of CI. Release 2.2 signs off as three configurations, the last of them its
ECO top (doc/eco2.rst).

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the implementation plan: formats, data path, priming, framing, settings, latency, clocks, resets, test, floorplan, spare cells and decap, power recovery |
| doc/interface.rst | ports, registers, handshakes and the outcome of requests that meet |
| doc/design_review.rst | review findings with the test or run that covers each |
| doc/budgets.rst | partition port budgets and flat timing in the four placements |
| doc/integration.rst | hand-off views, pins, supply, boundary timing, test, and what chip integration must still do |
| doc/eco1.rst | ECO 1 of release 1.1: the saturation, its limits, how the patch was made and what it kept |
| doc/eco2.rst | ECO 2 of release 2.2: the refused CHAN_EN write of zero, the spares it uses, how the metal-only patch is made and what it kept |
| doc/release.rst | the release notes of 1.0 to 2.3 |
| runs/ | the table of runs (runs.csv), a record of each run that decided something, sign-off excerpts |
| tools/README.rst | the programs of the flow, their versions and which step each one runs |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/chan, rtl/top, rtl/common | SystemVerilog RTL, one module per file; file lists `pdc_chan.f` and `pdc_top.f` |
| model/ | bit-exact reference model and its own tests |
| tb/ | self-checking testbenches of both levels, and the four-state reset benches |
| tests/ | case generators, generated cases (tests/cases), fault tests of the own checks, the normalizer and high-pass proofs and the proof of the configuration path against release 2.2 (tests/proofs) |
| constraints/ | one SDC per level and mode (`func`, `shift`) over a shared file per level |
| flow/ | one Tcl script per layout stage, the spare groups and the decap, the top's pin places (flow/pins), the ECO stage of 1.1 (eco.tcl), the GDS merge and the pictures |
| scripts/ | own checks: floorplan, spare and scan targets, scan shift simulation, four-state reset check, TopMetal2 spacing, flat timing, strict antenna deck, the landing checks; slack by group, power by class and module, the phasor bus and the wire values' fit for the run records; the spare groups' places, the decap capacitance and the marked pictures; the ECO patch of 1.1 (last run for 1.1); GDS layer comparison; hand-off export, resolved constraints, spare lists, manifest and read-back |
| signoff/ | sign-off configurations of the 140 MHz grade and the locked limits; the pending list is tb/pending |
| designs/ | design descriptions read by the sign-off command |

## Building

The flow needs the machine's EDA installation: the IHP SG13G2 kit under
`$PDK_ROOT`, OpenROAD, OpenSTA, KLayout with its Python module
(`$PYTHON_EXE`), Verilator, Python 3 with pytest, and the synthesis, layout,
simulation and equivalence programs named in tools/README.rst. The
`signoff` command is the project's sign-off and is needed for the checks.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan, power grid, placement, scan stitching and the spare groups of both levels |
| `make route gds views` | clock trees, routing with the decap placed after the routed repair, fill, GDS and the partition's LEF and Liberty views |
| `make equiv` | equivalence of each routed netlist with its RTL |
| `make function` | benches, coverage and mutants of both levels |
| `make floorplan-check scan-sim xcheck tm2 flat proof cases-check check-faults` | the project's own checks |
| `make antenna-strict` | the stricter antenna deck on the top's GDS (about 18 minutes) |
| `make signoff` | builds both levels, checks that a second make call changes nothing, then the whole sign-off of the partition and the top, with the own checks (`SIGNOFF_FLAGS=--record` records the figures) |
| `make handoff` | the hand-off views of both levels into build/handoff, with the spare lists and a manifest |
| `make handoff-readback` | static timing of the handed-over views at the slow, fast and typical corners |
| `make release-1.0`, `make release-1.1`, `make release-2.0`, `make release-2.1`, `make release-2.2` | sign-off of an earlier release from its commit, in a worktree under build/releases |
| `make stage-power LEVEL=... STAGE=...` | power of a saved stage with the activity of a sign-off run |
| `make layer-rc`, `make layer-rc-check LEVEL=...` | the wire values fitted to release 2.1's extraction, and the committed values against the current layout |
| `make ci` | the landing checks (the test command): the proofs (the configuration path against 2.2 with its faults) and the cases against their generators, benches, coverage and mutants, and the flow through routing, side by side; then early and routed sign-off subsets, the floorplan check with its faults, and equivalence, side by side |

The scripts of the ECO stage of 1.1 (flow/eco.tcl, scripts/eco_patch.py)
were last run for release 1.1. ECO 2 of release 2.2 is folded into the RTL;
its stage, configuration and proofs stay at 2.2's release commit 6440fe2,
which `make release-2.2` signs off again (doc/eco2.rst).

Every stage leaves a database and a DEF under `build/LEVEL/`, and a stage is
redone only when the content of its inputs changes. Layout runs use a fixed
count of 8 threads, so they repeat exactly.
