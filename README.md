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

**Status: SIGNOFF PASS at both levels** with one constraint set, the RTL
frozen. One own target stays open in `signoff/pending`: the partition's
starting utilization.

## Targets and results

Figures come from the whole sign-off runs of both levels on the tree at
commit c908f4d (runs/007-both-signoff-pass.rst), with the RTL frozen at
9f81eed. Both levels end **SIGNOFF PASS**, and `make signoff` from a clean
clone at commit b305ca3 rebuilt both levels and passed again with the same
figures.

| Target (the block implementation specification) | Measured | Where |
|---|---|---|
| Core clock 130 MHz (7.692 ns), slow corner 1.08 V 125 C with 5% OCV | setup +0.570 ns (pdc_chan), +0.149 ns (pdc_top) | sign-off slack |
| Hold at the fast corner | +0.032 ns (pdc_chan), +0.077 ns (pdc_top) | sign-off slack |
| Flat timing in all four placements | setup +0.147 ns, hold +0.032 ns | doc/budgets.rst |
| Scan shift at 25 MHz (40 ns) | setup +26.05 ns, hold +0.077 ns (pdc_top) | sign-off slack, mode shift |
| Two bins per cycle without stalls | 2.0 bins per cycle | top bench, FIGURE bins_per_cycle |
| Latency at most 31 cycles | exactly 28 | top bench, FIGURE latency_cycles |
| Whole outline within 7 mm2, 3:2 | 3,160 x 2,106.72 um, 6.657 mm2, 1.500 | sign-off placement, floorplan check |
| Starting utilization 64% partition, 62% top | 56.1% (pending), 63.6% | scripts/check_floorplan.tcl |
| About 26,000 cells a partition, 30,000 in the top, 134,000 in all | 22,903, 27,272, 118,884 | sign-off size and levels |
| 20 SRAMs | 4 in each partition, 4 in the top | flow |
| Static IR drop 3% per rail (1.0% partition, 2.0% top) | 0.042%, 0.074% | sign-off ir |
| TopMetal2 wide-line spacing 5 um | no violation, closest 6.0 um | scripts/check_tm2_spacing.py |
| DRC and LVS without waiver | 0 markers, LVS clean at both levels | sign-off drc, lvs |
| Full scan, chains of at most about 1,000 flops | 4 chains of 473 (partition), 24 chains at the top, longest 468 | scan shift simulation |

The cell counts are below the estimates with the sizing parameter at its
largest value (two lanes). The CORDIC runs on 22-bit values after
normalization and the divider is a radix-2 SRT divider with a carry-save
remainder, which are smaller than the estimate assumed. The design is not
padded. The partition is therefore below its starting utilization, because
the outline keeps exactly 3:2 and gives the top its 62% (doc/plan.rst,
Floorplan).

The whole top run above left the kit's extra DRC rules out, as the sign-off
command does for a release of over 10,000 cells. A separate DRC run with
them on the same top GDS then passed (18 minutes), and the configuration now
keeps them; the partition always ran them. The kit's density rules are not
checked, because no metal fill is drawn.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the implementation plan: formats, data path, priming, framing, settings, latency, clocks, resets, test, floorplan |
| doc/interface.rst | ports, registers, handshakes and the outcome of requests that meet |
| doc/design_review.rst | review findings with the test or run that covers each |
| doc/budgets.rst | partition port budgets and flat timing in the four placements |
| doc/integration.rst | hand-off views, placement, supply, boundary timing and test for chip integration |
| runs/ | the table of runs (runs.csv), a record of each run that decided something, sign-off excerpts |
| tools/README.rst | the programs of the flow, their versions and which step each one runs |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/chan, rtl/top, rtl/common | SystemVerilog RTL, one module per file; file lists `pdc_chan.f` and `pdc_top.f` |
| model/ | bit-exact reference model and its own tests |
| tb/ | self-checking testbenches of both levels, and the four-state reset benches |
| tests/ | case generators, generated cases (tests/cases), fault tests of the own checks |
| constraints/ | one SDC per level and mode (`func`, `shift`) over a shared file per level |
| flow/ | one Tcl script per layout stage, the GDS merge and the pictures |
| scripts/ | own checks: floorplan and scan targets, scan shift simulation, four-state reset check, TopMetal2 spacing, flat timing, the landing checks |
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
| `make floorplan-check scan-sim xcheck tm2 flat check-faults` | the project's own checks |
| `make signoff` | the whole sign-off of the partition, then the top, then the own checks |
| `make ci` | the landing checks (the test command) |

Every stage leaves a database and a DEF under `build/LEVEL/`, and a stage is
redone only when the content of its inputs changes. Layout runs use a fixed
count of 8 threads, so they repeat exactly.
