# Chiemsee-PDC

Chiemsee-PDC is the phase demodulator and fading-diversity combiner of a
four-frequency DAS interrogator ASIC, in IHP SG13G2 at 140 MHz. Each of four
copies of the hardened partition `pdc_chan` turns one probe frequency's
phasors into a phase increment per range bin and shot, with a weight and a
fade flag. The top level `pdc_top` combines the four increments of a bin by
their weights, integrates the mean into an unwrapped 32-bit phase, removes
slow drift with a per-bin high-pass and streams two bins per cycle out. It is
configured over AXI4-Lite on a clock at half the core clock.

<img src="doc/img/pdc_top.png" alt="pdc_top of release 2.1, routed; release 2.2 differs in Metal1 to Metal3 around the AXI slave" width="640">

**Release 2.2: SIGNOFF PASS for `pdc_chan_g140`, `pdc_top_g140` and
`pdc_top_g140-eco2`** with one constraint set, at 7.143 ns (140 MHz) for
`clk` and 14.286 ns for `axi_clk`. Release 2.2 is release 2.1 with one
functional change of the top, made in metal on 2.1's routed top (ECO 2,
doc/eco2.rst): a write to CHAN_EN whose bits 3:0 are all zero is refused with
SLVERR, changes nothing and sends no toggle to the core, and ID reads
0x50444303. The change uses 16 spare gates of 2.1 and changes only Metal1,
Via1, Metal2, Via2 and Metal3; every cell of 2.1 stays in its place, fill and
decap included, and the partition is 2.1's. Ports, pins, outline, clocks,
latency and the locked RTL, benches and constraints are those of 2.1, and the
change's sources are patches in eco/eco2/. Flat timing closes in all four
placements. `tb/pending` is empty. Open for chip integration: metal fill and
the kit's density rules, which the block does not check
(doc/integration.rst).

<img src="doc/img/pdc_top_g140_eco2.png" alt="ECO 2 of release 2.2 over the AXI slave's region: new wiring by layer (Metal1 yellow, Metal2 cyan, Metal3 magenta), used spares red, the slave's registers blue" width="420">

## Targets and results

The figures of the top come from the whole sign-off of the ECO top in run 021
(runs/021-pdc_top-eco2.rst, layout of commit 72b5bf3 with the patches of
be4274a), those of the partition from run 019 (runs/019-both-2.1-signoff.rst),
since 2.2 keeps 2.1's partition. The release run from a clean clone at the
release commit 6440fe2 (runs/022-release-2.2.rst) gave SIGNOFF PASS for all
three configurations with the lock and the record compared, and the same
DEFs and GDS files byte for byte.

| Target (the block implementation specification, the 140 MHz grade and releases 2.1 and 2.2) | Measured | Where |
|---|---|---|
| Core clock 140 MHz (7.143 ns), AXI clock 70 MHz (14.286 ns), slow corner 1.08 V 125 C with 5% OCV | setup +0.160 ns (pdc_chan), +0.246 ns (ECO top); 2.1: +0.160, +0.246 | sign-off slack, runs 019 and 021 |
| Hold at the fast corner | +0.100 ns (pdc_chan), +0.089 ns (ECO top); 2.1: +0.100, +0.089 | sign-off slack, runs 019 and 021 |
| Flat timing in all four placements | setup +0.160 ns, hold +0.089 ns on the ECO top | make eco-checks, run 021 |
| Scan shift at 25 MHz (40 ns) | setup +12.54 ns (pdc_chan), +25.73 ns (ECO top) | sign-off slack, mode shift, runs 019 and 021 |
| Two bins per cycle without stalls | 2.0 bins per cycle | patched top bench, run 021 |
| Latency at most 31 cycles, unchanged | exactly 28 (15 through the partition) | benches, runs 019 and 021 |
| Whole outline within 7 mm2, 3:2 | 3,086.88 x 2,058 um, 6.353 mm2, 1.49994 | sign-off goals, run 021 (as in 1.0) |
| Starting utilization 64% partition, 62% top | 64.7%, 62.0% for the logic; 65.7%, 62.9% with the spares (2.1's cells) | floorplan check, run 019 |
| About 26,000 cells a partition, 30,000 in the top, 134,000 in all | 23,149, 27,715, 120,311 in the layouts of 2.1, which 2.2 keeps (the patched RTL synthesizes to 27,837 at the top) | sign-off size, runs 019 and 021 |
| 20 SRAMs | 4 in each partition, 4 in the top | flow |
| Static IR drop 3% per rail (1.0% partition, 2.0% top) | 0.085%, 0.068% | sign-off ir, runs 019 and 021 |
| TopMetal2 wide-line spacing 5 um | no violation | scripts/check_tm2_spacing.py, runs 019 and 021 |
| DRC and LVS without waiver | 0 markers (kit's extra rules included), LVS clean, on the partition and the ECO top | sign-off drc, lvs, runs 019 and 021 |
| Full scan, chains of at most about 1,000 flops | 4 chains of 473 (partition), 24 chains at the top, longest 473; spare flops off the chains by name | scan shift simulation, run 021 |
| Pins and outline unchanged for chip integration | all 486 top pins at the places of 1.0; frozen ports, pins, pin order and outline against 2.1 | sign-off frozen, run 021 |
| Spare groups of about 24 cells, every point within about 150 um | 16 and 22 groups of 24, farthest point 148.1 and 149.5 um; 16 spare gates used at the top, 512 spares left | floorplan check, runs 019 and 021 |
| Decap LOCKED, unchanged | 13,253 and 19,150 cells, 354 pF and 443 pF; base layers of the ECO top equal to 2.1's | route logs, run 019; sign-off frozen, run 021 |
| ECO 2: refused CHAN_EN write of zero, ID 0x50444303 | 12 bench runs pass with the change (coverage 100 %, mutants 30/30 and 20/20); the patched RTL equals 2.1's outside the change (proof); the routed ECO netlist equals the patched RTL | sign-off bench, mutants, equiv; tests/proofs/run_eco2_equal.sh; equivalence check, run 021 |
| Metal-only: no cell added, removed, resized or moved; at most 20 spare gates | 0, 0, 0, 0; 16 gates | sign-off goals, eco/eco2/connections.txt, run 021 |
| Five masks (Metal1, Via1, Metal2, Via2, Metal3), Via3 and above held | exactly those five changed; Via3 to TopMetal2, base layers and clock tree unchanged | scripts/compare_gds_layers.py and sign-off frozen, run 021 |

The margins of 2.2 equal 2.1's: no endpoint of the change is near the
worst. The changed endpoints in the slave keep at least +2.2 ns of setup
and +0.17 ns of hold (runs/021-pdc_top-eco2.rst). The top's worst path is
still the phasor valid input into the west stage behind the hold repair's
delay cell, which only new base layers can change (doc/design_review.rst,
RR-9). Power is 339.0 mW at the top (59.4 mW for each partition).

Two kinds of net depart from keeping every shape and cutting only stubs: the
ten tie nets of the used gates were wired again inside their groups, because
their Metal2 chains cover the inputs that the change takes, and the two nets
whose loads all moved handed their wiring, Metal4 and Metal5 included, to
the new nets in place (doc/eco2.rst, The wiring).

The plan's 14 and 20 groups cannot reach every point within 150 um, so the
partition has 16 groups and the top 22 (doc/plan.rst, Spare cells and
decoupling capacitance). The decap holds about one cycle's switched charge in
the partition (1.2 times) and less at the top; sign-off measures the static
drop only.

The cell counts are below the estimates with the sizing parameter at its
largest value (two lanes). The CORDIC runs on 22-bit values after
normalization and the divider is a radix-2 SRT divider with a carry-save
remainder, which are smaller than the estimate assumed. The design is not
padded, and the outline was derived from the cells that synthesis gave
(doc/plan.rst, Floorplan).

Closed: all three configurations sign off, flat timing closes on the ECO top,
the own checks pass and each is seen to fail on a bad input, the routed
netlists are proved equal to their RTL (the ECO top's to the patched RTL),
the stricter antenna deck finds no marker on the ECO top, and the hand-off
views read back in static timing with sign-off's slack. Open: the kit's
density rules are not checked, because no metal fill is drawn, and the SRAMs
are black boxes to sign-off's DRC and LVS. One mutant of the partition (the
normalizer's sign bit) survives the mutation check; a proof shows that no
input reaches it (doc/design_review.rst, Mutant survivors). No dynamic drop
is analysed. RR-9 and RR-10 stay open until the next base-layer release.

### Earlier releases

| Release | Clock | Setup / hold, partition | Setup / hold, top | Record |
|---|---|---|---|---|
| 2.1 (commit 6ace1b0) | 140 MHz | +0.160 / +0.100 ns | +0.246 / +0.089 ns | runs/019, runs/020 |
| 2.0 (commit c8ff5b0) | 140 MHz | +0.141 / +0.101 ns | +0.248 / +0.081 ns | runs/016, runs/017 |
| 1.1 (commit d9302b2) | 130 MHz | +0.381 / +0.099 ns (1.0's partition) | +0.207 / +0.084 ns (ECO top) | runs/013, runs/014 |
| 1.0 (commit ec66954) | 130 MHz | +0.381 / +0.099 ns | +0.269 / +0.084 ns | runs/008, runs/012 |

`make release-1.0`, `make release-1.1`, `make release-2.0` and
`make release-2.1` check the release commit out into a worktree under
build/releases and run its own `make signoff` there (52 minutes for 1.0 and
66 for 1.1 in run 017, 45 for 2.0 in run 020, each giving the release's own
DEFs; 2.1 in run 022). They are not part of CI.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the implementation plan: formats, data path, priming, framing, settings, latency, clocks, resets, test, floorplan, spare cells and decap |
| doc/interface.rst | ports, registers, handshakes and the outcome of requests that meet |
| doc/design_review.rst | review findings with the test or run that covers each |
| doc/budgets.rst | partition port budgets and flat timing in the four placements |
| doc/integration.rst | hand-off views, pins, supply, boundary timing, test, and what chip integration must still do |
| doc/eco1.rst | ECO 1 of release 1.1: the saturation, its limits, how the patch was made and what it kept |
| doc/eco2.rst | ECO 2 of release 2.2: the refused CHAN_EN write of zero, the spares it uses, how the metal-only patch is made and what it kept |
| doc/release.rst | the release notes of 1.0, 1.1, 2.0, 2.1 and 2.2 |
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
| scripts/ | own checks: floorplan, spare and scan targets, scan shift simulation, four-state reset check, TopMetal2 spacing, flat timing, strict antenna deck, the landing checks; slack by group for the run records; the spare groups' places, the decap capacitance and the marked pictures; the ECO patch of 1.1 (last run for 1.1); GDS layer comparison; hand-off export, resolved constraints, spare lists, manifest and read-back |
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
| `make ci` | the landing checks (the test command): proofs (the configuration path against 2.2 with its faults), the cases against their generators, benches, coverage and mutants, the flow through routing, early and routed sign-off subsets, floorplan check with its faults, and equivalence |

The scripts of the ECO stage of 1.1 (flow/eco.tcl, scripts/eco_patch.py)
were last run for release 1.1. ECO 2 of release 2.2 is folded into the RTL;
its stage, configuration and proofs stay at 2.2's release commit 6440fe2,
which `make release-2.2` signs off again (doc/eco2.rst).

Every stage leaves a database and a DEF under `build/LEVEL/`, and a stage is
redone only when the content of its inputs changes. Layout runs use a fixed
count of 8 threads, so they repeat exactly.
