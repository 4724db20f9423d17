# Chiemsee-PDC

Chiemsee-PDC is the phase demodulator and fading-diversity combiner of a
four-frequency DAS interrogator ASIC, in IHP SG13G2 at 130 MHz. Each of four
copies of the hardened partition `pdc_chan` turns one probe frequency's
phasors into a phase increment per range bin and shot, with a weight and a
fade flag. The top level `pdc_top` combines the four increments of a bin by
their weights, integrates the mean into an unwrapped 32-bit phase, removes
slow drift with a per-bin high-pass and streams two bins per cycle out. It is
configured over AXI4-Lite on a clock at half the core clock.

![pdc_top, routed](doc/img/pdc_top.png)

**Status: SIGNOFF PASS at both levels** with one constraint set, on the
outline derived from the starting utilizations, with the RTL frozen. Flat
timing closes in all four placements. Nothing is listed in
`signoff/pending`. Open for chip integration: metal fill and the kit's
density rules, which the block does not check (doc/integration.rst).

## Targets and results

Figures come from the whole sign-off runs of both levels at commit c5f1c44
on the layouts of commit f3d5030 (runs/008-both-final-outline.rst), with the
RTL frozen at 9f81eed. The release run from a clean clone is recorded in
runs/012-release-1.0.rst.

| Target (the block implementation specification) | Measured | Where |
|---|---|---|
| Core clock 130 MHz (7.692 ns), slow corner 1.08 V 125 C with 5% OCV | setup +0.381 ns (pdc_chan), +0.269 ns (pdc_top) | sign-off slack, run 008 |
| Hold at the fast corner | +0.099 ns (pdc_chan), +0.084 ns (pdc_top) | sign-off slack, run 008 |
| Flat timing in all four placements | setup +0.269 ns, hold +0.084 ns | doc/budgets.rst, run 008 |
| Scan shift at 25 MHz (40 ns) | setup +12.80 ns (pdc_chan), +25.79 ns (pdc_top) | sign-off slack, mode shift, run 008 |
| Two bins per cycle without stalls | 2.0 bins per cycle | top bench, run 008 |
| Latency at most 31 cycles | exactly 28 | top bench, run 008 |
| Whole outline within 7 mm2, 3:2 | 3,086.88 x 2,058 um, 6.353 mm2, 1.49994 | sign-off goals, floorplan check, run 008 |
| Starting utilization 64% partition, 62% top | 64.2%, 61.7% | floorplan check, run 008 |
| About 26,000 cells a partition, 30,000 in the top, 134,000 in all | 22,903, 27,341, 118,953 (buffers and ties aside) | sign-off size, run 012 |
| 20 SRAMs | 4 in each partition, 4 in the top | flow |
| Static IR drop 3% per rail (1.0% partition, 2.0% top) | 0.058%, 0.055% | sign-off ir, run 008 |
| TopMetal2 wide-line spacing 5 um | no violation | scripts/check_tm2_spacing.py, run 012 |
| DRC and LVS without waiver | 0 markers (kit's extra rules included), LVS clean at both levels | sign-off drc, lvs, run 008 |
| Full scan, chains of at most about 1,000 flops | 4 chains of 473 (partition), 24 chains at the top, longest 473 | scan shift simulation |

The cell counts are below the estimates with the sizing parameter at its
largest value (two lanes). The CORDIC runs on 22-bit values after
normalization and the divider is a radix-2 SRT divider with a carry-save
remainder, which are smaller than the estimate assumed. The design is not
padded, and the outline was derived from the cells that synthesis gave
(doc/plan.rst, Floorplan).

Closed: both levels sign off, flat timing closes, the own checks pass and
each is seen to fail on a bad input, the stricter antenna deck finds no
marker in the top (run 010), and the hand-off views read back in static
timing with sign-off's slack (run 011). Open: the kit's density rules are not
checked, because no metal fill is drawn, and the SRAMs are black boxes to
sign-off's DRC and LVS. One mutant of the partition (the normalizer's sign
bit) survives the mutation check; a proof shows that no input reaches it
(doc/design_review.rst, Mutant survivors).

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the implementation plan: formats, data path, priming, framing, settings, latency, clocks, resets, test, floorplan |
| doc/interface.rst | ports, registers, handshakes and the outcome of requests that meet |
| doc/design_review.rst | review findings with the test or run that covers each |
| doc/budgets.rst | partition port budgets and flat timing in the four placements |
| doc/integration.rst | hand-off views, pins, supply, boundary timing, test, and what chip integration must still do |
| doc/release.rst | the release note of 1.0 |
| runs/ | the table of runs (runs.csv), a record of each run that decided something, sign-off excerpts |
| tools/README.rst | the programs of the flow, their versions and which step each one runs |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/chan, rtl/top, rtl/common | SystemVerilog RTL, one module per file; file lists `pdc_chan.f` and `pdc_top.f` |
| model/ | bit-exact reference model and its own tests |
| tb/ | self-checking testbenches of both levels, and the four-state reset benches |
| tests/ | case generators, generated cases (tests/cases), fault tests of the own checks, the normalizer proof (tests/proofs) |
| constraints/ | one SDC per level and mode (`func`, `shift`) over a shared file per level |
| flow/ | one Tcl script per layout stage, the GDS merge and the pictures |
| scripts/ | own checks: floorplan and scan targets, scan shift simulation, four-state reset check, TopMetal2 spacing, flat timing, strict antenna deck, the landing checks; hand-off export, resolved constraints, manifest and read-back |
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
| `make signoff` | the whole sign-off of the partition, then the top, then the own checks |
| `make handoff` | the hand-off views of both levels into build/handoff, with a manifest |
| `make ci` | the landing checks (the test command) |

Every stage leaves a database and a DEF under `build/LEVEL/`, and a stage is
redone only when the content of its inputs changes. Layout runs use a fixed
count of 8 threads, so they repeat exactly.
