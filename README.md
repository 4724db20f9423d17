# Chiemsee-PDC

Chiemsee-PDC is the phase demodulator and fading-diversity combiner of a
four-frequency DAS interrogator ASIC, in IHP SG13G2 at 130 MHz. Each of four
copies of the hardened partition `pdc_chan` turns one probe frequency's
phasors into a phase increment per range bin and shot, with a weight and a
fade flag. The top level `pdc_top` combines the four increments of a bin by
their weights, integrates the mean into an unwrapped 32-bit phase, removes
slow drift with a per-bin high-pass and streams two bins per cycle out. It is
configured over AXI4-Lite on a clock at half the core clock.

<img src="doc/img/pdc_top_eco1.png" alt="pdc_top of release 1.1, routed" width="640">

**Release 1.1: SIGNOFF PASS for `pdc_chan`, `pdc_top` and the ECO top
`pdc_top-eco1`** with one constraint set. Release 1.1 is release 1.0 with one
functional ECO on the routed top: the high-pass sum saturates at the 32-bit
signed limits instead of wrapping, and ID reads `0x50444302`
(doc/eco1.rst). Chip integration receives the ECO top of 1.1 beside the
unchanged partition `pdc_chan` of 1.0; `make handoff` builds exactly that.
Flat timing closes in all four placements. Nothing is listed in
`signoff/pending`. Open for chip integration: metal fill and the kit's
density rules, which the block does not check (doc/integration.rst).

## Targets and results

The top's figures come from the whole sign-off run of the ECO top
(runs/013-pdc_top-eco1.rst, layout of commit 1a59151 with the patches of
42a5417, recorded at e403205). The partition is that of 1.0
(runs/008-both-final-outline.rst), whose RTL is frozen at 9f81eed and locked.
The release run from a clean clone is recorded in runs/014-release-1.1.rst.

| Target (the block implementation specification) | Measured | Where |
|---|---|---|
| Core clock 130 MHz (7.692 ns), slow corner 1.08 V 125 C with 5% OCV | setup +0.381 ns (pdc_chan), +0.207 ns (pdc_top, 1.1) | sign-off slack, runs 008 and 013 |
| Hold at the fast corner | +0.099 ns (pdc_chan), +0.084 ns (pdc_top, 1.1) | sign-off slack, runs 008 and 013 |
| Flat timing in all four placements | setup +0.207 ns, hold +0.084 ns | flat timing of the ECO top, run 013 |
| Scan shift at 25 MHz (40 ns) | setup +12.80 ns (pdc_chan), +25.79 ns (pdc_top, 1.1) | sign-off slack, mode shift, runs 008 and 013 |
| Two bins per cycle without stalls | 2.0 bins per cycle | top bench, run 013 |
| Latency at most 31 cycles | exactly 28 | top bench, run 013 |
| Whole outline within 7 mm2, 3:2 | 3,086.88 x 2,058 um, 6.353 mm2, 1.49994 | sign-off goals, run 013 (unchanged from 1.0) |
| Starting utilization 64% partition, 62% top | 64.2%, 61.7% | floorplan check, run 008 (the ECO keeps the floorplan) |
| About 26,000 cells a partition, 30,000 in the top, 134,000 in all | 22,903, 27,499, 119,111 (buffers and ties aside) | sign-off size, runs 012 and 013 |
| 20 SRAMs | 4 in each partition, 4 in the top | flow |
| Static IR drop 3% per rail (1.0% partition, 2.0% top) | 0.058%, 0.055% | sign-off ir, runs 008 and 013 |
| TopMetal2 wide-line spacing 5 um | no violation | scripts/check_tm2_spacing.py, run 013 |
| DRC and LVS without waiver | 0 markers (kit's extra rules included), LVS clean at both levels | sign-off drc, lvs, runs 008 and 013 |
| Full scan, chains of at most about 1,000 flops | 4 chains of 473 (partition), 24 chains at the top, longest 473 | scan shift simulation, run 013 |
| ECO: cells added within the plan's 600, none moved, partitions untouched | 396 added, 12 removed, 0 moved | sign-off frozen and goals, run 013 |

The ECO top loses 0.061 ns of setup against 1.0 (+0.269 ns), on the path that
was already the worst in 1.0: its logic is unchanged, but two of its nets lie
beside new wires of the ECO (runs/013-pdc_top-eco1.rst). Hold, drop and
power (315.8 mW against 315.6 mW) are those of 1.0.

The cell counts are below the estimates with the sizing parameter at its
largest value (two lanes). The CORDIC runs on 22-bit values after
normalization and the divider is a radix-2 SRT divider with a carry-save
remainder, which are smaller than the estimate assumed. The design is not
padded, and the outline was derived from the cells that synthesis gave
(doc/plan.rst, Floorplan).

Closed: all three configurations sign off, flat timing closes, the own checks
pass and each is seen to fail on a bad input, the routed ECO netlist is
proved equal to the patched RTL, the stricter antenna deck finds no marker
on the ECO top, and the hand-off views read back in static timing with
sign-off's slack at the slow, fast and typical corners (runs 013 and 014).
Open: the kit's density rules are not checked, because no metal fill is
drawn, and the SRAMs are black boxes to sign-off's DRC and LVS. One mutant of
the partition (the normalizer's sign bit) survives the mutation check; a
proof shows that no input reaches it (doc/design_review.rst, Mutant
survivors).

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the implementation plan: formats, data path, priming, framing, settings, latency, clocks, resets, test, floorplan |
| doc/interface.rst | ports, registers, handshakes and the outcome of requests that meet |
| doc/design_review.rst | review findings with the test or run that covers each |
| doc/budgets.rst | partition port budgets and flat timing in the four placements |
| doc/integration.rst | hand-off views, pins, supply, boundary timing, test, and what chip integration must still do |
| doc/eco1.rst | ECO 1 of release 1.1: the saturation, its limits, how the patch is made and what it keeps |
| doc/release.rst | the release notes of 1.0 and 1.1 |
| runs/ | the table of runs (runs.csv), a record of each run that decided something, sign-off excerpts |
| tools/README.rst | the programs of the flow, their versions and which step each one runs |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/chan, rtl/top, rtl/common | SystemVerilog RTL, one module per file; file lists `pdc_chan.f` and `pdc_top.f` |
| model/ | bit-exact reference model and its own tests |
| eco/ | the patches of each ECO (RTL, model, bench), applied to a copy under build/ |
| tb/ | self-checking testbenches of both levels, and the four-state reset benches |
| tests/ | case generators, generated cases (tests/cases), fault tests of the own checks, the normalizer proof (tests/proofs) |
| constraints/ | one SDC per level and mode (`func`, `shift`) over a shared file per level |
| flow/ | one Tcl script per layout stage, the ECO stage, the GDS merge and the pictures |
| scripts/ | own checks: floorplan and scan targets, scan shift simulation, four-state reset check, TopMetal2 spacing, flat timing, strict antenna deck, the landing checks; the ECO's sources and patch; hand-off export, resolved constraints, manifest and read-back |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| designs/ | design descriptions read by the sign-off command |

## Building

The flow needs the machine's EDA installation: the IHP SG13G2 kit under
`$PDK_ROOT`, OpenROAD, OpenSTA, KLayout with its Python module
(`$PYTHON_EXE`), Verilator, Python 3 with pytest, and the synthesis, layout,
simulation and equivalence programs named in tools/README.rst. The
`signoff` command is the project's sign-off and is needed for the checks.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan, power grid, placement and scan stitching of both levels |
| `make route gds views` | clock trees, routing, fill, GDS and the partition's LEF and Liberty views |
| `make equiv` | equivalence of each routed netlist with its RTL |
| `make function` | benches, coverage and mutants of both levels |
| `make floorplan-check scan-sim xcheck tm2 flat proof check-faults` | the project's own checks |
| `make antenna-strict` | the stricter antenna deck on the top's GDS (about 18 minutes) |
| `make eco` | ECO 1 on the routed top of 1.0: patched sources, synthesis, patch, ECO stage and GDS |
| `make eco-equiv` | equivalence of the ECO's routed netlist with the patched RTL |
| `make signoff` | the whole sign-off of the partition, then the top of 1.0, then the own checks, then the ECO top with its own checks |
| `make handoff` | the hand-off views (the ECO top of 1.1 and the partition) into build/handoff, with a manifest |
| `make handoff-readback` | static timing of the handed-over views at the slow, fast and typical corners |
| `make ci` | the landing checks (the test command), 18 minutes on a clean clone here, the ECO's bench, stage, routing, slack, equivalence and proof included |

The ECO's mutants, coverage, gate simulation, DRC and LVS run in `make
signoff`, outside CI, since the whole ECO sign-off takes about half an hour.

Every stage leaves a database and a DEF under `build/LEVEL/`, and a stage is
redone only when the content of its inputs changes. Layout runs use a fixed
count of 8 threads, so they repeat exactly.
