# Chiemsee-PDC

Chiemsee-PDC is the phase demodulator and fading-diversity combiner of a
four-frequency DAS interrogator ASIC, in IHP SG13G2 at 140 MHz. Each of four
copies of the hardened partition `pdc_chan` turns one probe frequency's
phasors into a phase increment per range bin and shot, with a weight and a
fade flag. The top level `pdc_top` combines the four increments of a bin by
their weights, integrates the mean into an unwrapped 32-bit phase, removes
slow drift with a per-bin high-pass and streams two bins per cycle out. It is
configured over AXI4-Lite on a clock at half the core clock.

<img src="doc/img/pdc_top.png" alt="pdc_top of release 2.1, routed" width="640">

**Release 2.1: SIGNOFF PASS for `pdc_chan_g140` and `pdc_top_g140`** with
one constraint set, at 7.143 ns (140 MHz) for `clk` and 14.286 ns for
`axi_clk`. Release 2.1 is release 2.0 with spare cells and decoupling
capacitance designed into both levels: 16 spare groups of 24 cells in the
partition and 22 at the top, fixed, with every input tied, for a later
metal-only change, and LOCKED decap cells in the whitespace that the routed
repair leaves, densest beside the clock trees, the clock gates, the
conjugate products and the CORDICs. The function, RTL, interface, pins,
outline, memories, placements and latency are those of 2.0. Flat timing
closes in all four placements. `tb/pending` is empty. Open for chip
integration: metal fill and the kit's density rules, which the block does
not check (doc/integration.rst).

<img src="doc/img/pdc_top_spares_decap.png" alt="pdc_top of release 2.1 with the spare groups (red) and decap (green) marked" width="640">

## Targets and results

Every figure comes from the whole sign-off runs of run 019
(runs/019-both-2.1-signoff.rst), on the layouts of commit 56a6c87 and
recorded at the release commit; the release run from a clean clone is
runs/020-release-2.1.rst. The RTL is that of 2.0.

| Target (the block implementation specification, the 140 MHz grade and release 2.1) | Measured | Where |
|---|---|---|
| Core clock 140 MHz (7.143 ns), AXI clock 70 MHz (14.286 ns), slow corner 1.08 V 125 C with 5% OCV | setup +0.160 ns (pdc_chan), +0.246 ns (pdc_top); 2.0: +0.141, +0.248 | sign-off slack, run 019 |
| Hold at the fast corner | +0.100 ns (pdc_chan), +0.089 ns (pdc_top); 2.0: +0.101, +0.081 | sign-off slack, run 019 |
| Flat timing in all four placements | setup +0.160 ns, hold +0.089 ns | make flat, run 019 |
| Scan shift at 25 MHz (40 ns) | setup +12.54 ns (pdc_chan), +25.73 ns (pdc_top) | sign-off slack, mode shift, run 019 |
| Two bins per cycle without stalls | 2.0 bins per cycle | top bench, run 019 |
| Latency at most 31 cycles, unchanged | exactly 28 (15 through the partition) | benches, run 019 |
| Whole outline within 7 mm2, 3:2 | 3,086.88 x 2,058 um, 6.353 mm2, 1.49994 | sign-off goals, run 019 (as in 1.0) |
| Starting utilization 64% partition, 62% top | 64.7%, 62.0% for the logic; 65.7%, 62.9% with the spares | floorplan check, run 019 |
| About 26,000 cells a partition, 30,000 in the top, 134,000 in all | 23,149, 27,715, 120,311 (buffers and ties aside, spares not counted) | sign-off size, run 019 |
| 20 SRAMs | 4 in each partition, 4 in the top | flow |
| Static IR drop 3% per rail (1.0% partition, 2.0% top) | 0.085%, 0.068% | sign-off ir, run 019 |
| TopMetal2 wide-line spacing 5 um | no violation | scripts/check_tm2_spacing.py, run 019 |
| DRC and LVS without waiver | 0 markers (kit's extra rules included, decap in), LVS clean at both levels | sign-off drc, lvs, run 019 |
| Full scan, chains of at most about 1,000 flops | 4 chains of 473 (partition), 24 chains at the top, longest 473; spare flops off the chains by name | scan shift simulation, run 019 |
| Pins and outline unchanged for chip integration | all 486 top pins at the places of 1.0 | floorplan (flow/pins), run 019 |
| Spare groups of about 24 cells, about 1.5% of the cells, every point within about 150 um | 16 and 22 groups of 24 (1.7% and 1.9%), farthest point 148.1 and 149.5 um | floorplan check, run 019 |
| Decap LOCKED, unchanged through the final stages | 13,253 and 19,150 cells, 354 pF and 443 pF, equal after routing and fill | route logs, run 019 |

The margins are within 2 ps of 2.0's or better. The first layout of 2.1
(run 018) read the top at +0.123 ns: a long net along the logic band carried
twice the capacitance that the global routes had given it, so the routed
repair was the first to see it and stopped at its 0.05 ns aim. The top's
routed repair now aims at 0.15 ns (doc/design_review.rst, R21-2). The
partition's worst path is in its conjugate product, the top's is the phasor
valid input into the west stage. Power is 339.0 mW at the top (59.4 mW
for each partition).

The plan's 14 and 20 groups cannot reach every point within 150 um: the
partition's west band is 260 um high and the top's logic band 3,000 um long,
so the partition has 16 groups and the top 22, each a row of about 100 um
(doc/plan.rst, Spare cells and decoupling capacitance). The decap holds
about one cycle's switched charge in the partition (1.2 times) and less at
the top; sign-off measures the static drop only.

The cell counts are below the estimates with the sizing parameter at its
largest value (two lanes). The CORDIC runs on 22-bit values after
normalization and the divider is a radix-2 SRT divider with a carry-save
remainder, which are smaller than the estimate assumed. The design is not
padded, and the outline was derived from the cells that synthesis gave
(doc/plan.rst, Floorplan).

Closed: both configurations sign off, flat timing closes, the own checks pass
and each is seen to fail on a bad input, both routed netlists with the spares
in are proved equal to their RTL, the stricter antenna deck finds no marker
on the top, and the hand-off views read back in static timing with
sign-off's slack at the slow, fast and typical corners (run 019). Open: the
kit's density rules are not checked, because no metal fill is drawn, and the
SRAMs are black boxes to sign-off's DRC and LVS. One mutant of the partition
(the normalizer's sign bit) survives the mutation check; a proof shows that
no input reaches it (doc/design_review.rst, Mutant survivors). No dynamic
drop is analysed.

### Earlier releases

| Release | Clock | Setup / hold, partition | Setup / hold, top | Record |
|---|---|---|---|---|
| 2.0 (commit c8ff5b0) | 140 MHz | +0.141 / +0.101 ns | +0.248 / +0.081 ns | runs/016, runs/017 |
| 1.1 (commit d9302b2) | 130 MHz | +0.381 / +0.099 ns (1.0's partition) | +0.207 / +0.084 ns (ECO top) | runs/013, runs/014 |
| 1.0 (commit ec66954) | 130 MHz | +0.381 / +0.099 ns | +0.269 / +0.084 ns | runs/008, runs/012 |

`make release-1.0`, `make release-1.1` and `make release-2.0` check the
release commit out into a worktree under build/releases and run its own
`make signoff` there (52 minutes for 1.0 and 66 for 1.1 in run 017, 45 for
2.0 in run 020, each giving the release's own DEFs). They are not part of
CI.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the implementation plan: formats, data path, priming, framing, settings, latency, clocks, resets, test, floorplan, spare cells and decap |
| doc/interface.rst | ports, registers, handshakes and the outcome of requests that meet |
| doc/design_review.rst | review findings with the test or run that covers each |
| doc/budgets.rst | partition port budgets and flat timing in the four placements |
| doc/integration.rst | hand-off views, pins, supply, boundary timing, test, and what chip integration must still do |
| doc/eco1.rst | ECO 1 of release 1.1: the saturation, its limits, how the patch was made and what it kept |
| doc/release.rst | the release notes of 1.0, 1.1, 2.0 and 2.1 |
| runs/ | the table of runs (runs.csv), a record of each run that decided something, sign-off excerpts |
| tools/README.rst | the programs of the flow, their versions and which step each one runs |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/chan, rtl/top, rtl/common | SystemVerilog RTL, one module per file; file lists `pdc_chan.f` and `pdc_top.f` |
| model/ | bit-exact reference model and its own tests |
| tb/ | self-checking testbenches of both levels, and the four-state reset benches |
| tests/ | case generators, generated cases (tests/cases), fault tests of the own checks, the normalizer and high-pass proofs (tests/proofs) |
| constraints/ | one SDC per level and mode (`func`, `shift`) over a shared file per level |
| flow/ | one Tcl script per layout stage, the spare groups and the decap, the top's pin places (flow/pins), the ECO stage, the GDS merge and the pictures |
| scripts/ | own checks: floorplan, spare and scan targets, scan shift simulation, four-state reset check, TopMetal2 spacing, flat timing, strict antenna deck, the landing checks; slack by group for the run records; the spare groups' places, the decap capacitance and the marked pictures; the ECO's sources and patch (last run for 1.1); hand-off export, resolved constraints, spare lists, manifest and read-back |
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
| `make floorplan-check scan-sim xcheck tm2 flat proof check-faults` | the project's own checks |
| `make antenna-strict` | the stricter antenna deck on the top's GDS (about 18 minutes) |
| `make signoff` | builds both levels, checks that a second make call changes nothing, then the whole sign-off of the partition and of the top, then the own checks |
| `make handoff` | the hand-off views of both levels into build/handoff, with the spare lists and a manifest |
| `make handoff-readback` | static timing of the handed-over views at the slow, fast and typical corners |
| `make release-1.0`, `make release-1.1`, `make release-2.0` | sign-off of an earlier release from its commit, in a worktree under build/releases |
| `make ci` | the landing checks (the test command): proofs, benches, coverage and mutants, the flow through routing, early and routed sign-off subsets, floorplan check with its faults, and equivalence, 22.5 minutes on a clean clone here (run 020) |

The scripts of the ECO stage (flow/eco.tcl, scripts/eco_patch.py,
scripts/eco_apply.sh) were last run for release 1.1; ECO 1's patches,
configuration and make targets are at 1.1's release commit. Since 2.1 the
stage removes only plain fill, so the LOCKED decap and the fixed spares stay
(tests/faults/eco_keeps_decap.sh). The metal-only change planned on 2.1 is to
be a stage of its own that neither removes nor places fill or decap.

Every stage leaves a database and a DEF under `build/LEVEL/`, and a stage is
redone only when the content of its inputs changes. Layout runs use a fixed
count of 8 threads, so they repeat exactly.
