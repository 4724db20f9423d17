# Chiemsee-PDC

Chiemsee-PDC is the phase demodulator and fading-diversity combiner of a
four-frequency DAS interrogator ASIC, in IHP SG13G2 at 140 MHz. Each of four
copies of the hardened partition `pdc_chan` turns one probe frequency's
phasors into a phase increment per range bin and shot, with a weight and a
fade flag. The top level `pdc_top` combines the four increments of a bin by
their weights, integrates the mean into an unwrapped 32-bit phase, removes
slow drift with a per-bin high-pass and streams two bins per cycle out. It is
configured over AXI4-Lite on a clock at half the core clock.

<img src="doc/img/pdc_top.png" alt="pdc_top of release 2.5, routed" width="640">

**Release 2.5: SIGNOFF PASS for `pdc_chan_g140` and `pdc_top_g140`**, the
top with the kit's density rules, with one constraint set at 7.143 ns
(140 MHz) for `clk` and 14.286 ns for `axi_clk`. Release 2.5 lays both
levels out again so that they meet two checks of the project's own that
sign-off does not make, a crosstalk delay bound at both levels and flat
(`make xtalk`) and a crosstalk glitch bound with ngspice on the nets that no
timing check sees (`make glitch`), and a third, the supply grids' current
density (`make em`), judges the grids. It also mends two faults of the RTL. With one lane per
frequency (`LANES = 1`) a shot now takes all of its bins over banked
memories, and the AXI4-Lite readies come from `axi_clk` flops, so no path
runs from an AXI input to an AXI output; with two lanes, as laid out, the
function is 2.4's apart from the handshake's edges (doc/interface.rst). The
top's static drop is measured with the chip's feed points at the TopMetal2
wires' ends and with the partitions' power. The pins, outline, memories and
latency are 2.4's.

Two items are open and listed in `tb/pending`. The electromigration check
computes every grid shape under its limit (0.520 at worst), but fails its
own gate on the activity: its timer session prices 1,492 instances of the
top, most of them buffers, at no switching power where sign-off's run gives
them 2.16 mW, and the cause is not yet found. And the repairs
for the crosstalk bound take the placed cells to 69.2 % of the partition's
placeable area and 71.6 % of the top's, above the floorplan check's bands of
62 to 66 % and 60 to 64 % round the starting utilization. The outline is the
one frozen from the synthesized cells, which fill 64.2 % of the partition.

## Targets and results

The figures come from run 034 (runs/034-both-2.5-signoff.rst): `make
signoff` of commit 09b5fef, whose partition sign-off stands, and the top's
sign-off and the own checks again at commit 2675435, after the top's Metal2
fill was raised. Both levels' DEFs are those of the trials in run 033 byte
for byte. The one-lane bench's figures and its fault cases come from run 035
(runs/035-pdc_top-lanes1-memories.rst), at commit 63c9818, which changed
only that bench's case and added its fault script; no RTL or layout changed
after run 034.

| Target (the block implementation specification, the 140 MHz grade and release 2.5) | Measured | Where |
|---|---|---|
| Core clock 140 MHz (7.143 ns), AXI clock 70 MHz (14.286 ns), slow corner 1.08 V 125 C with 5% OCV; setup at least +0.10 ns | setup +0.312 ns (pdc_chan), +0.202 ns (pdc_top) at sign-off; with the fill +0.325 and +0.212 ns | sign-off slack and scripts/fill_timing.py, run 034 |
| Hold at the fast corner at least +0.08 ns | +0.100 ns (pdc_chan), +0.122 ns (pdc_top) at sign-off; with the fill +0.104 and +0.121 ns | sign-off slack and scripts/fill_timing.py, run 034 |
| Flat timing in all four placements, with the fill | setup +0.202 ns, hold +0.100 ns; with the fill +0.212 and +0.104 ns | make flat and scripts/fill_timing.py, run 034 |
| No negative slack under the crosstalk bound, both levels and flat | setup +0.035 ns (pdc_chan), +0.193 ns (pdc_top), +0.035 ns (flat); hold +0.075, +0.118, +0.075 ns | make xtalk (scripts/xtalk.py), run 034 |
| No glitch over 25 % of the supply on clock, reset, synchronizer, clock gate enable, memory control, scan_en and test_mode nets | 24.77 % (pdc_chan), 24.59 % (pdc_top) at most after simulation | make glitch (scripts/glitch.py), run 034 |
| Every supply segment and cut at or under the kit's DC limit (11 years at 105 C), at 1.32 V on the workload's sustained shots | worst 0.520 of its limit at the top (a Metal1 rail), 0.197 in the partition, on sign-off's power; **the check fails** its own gate on the activity: its timer prices the top at 94.000 mW against sign-off's 96.159 mW, 2.2 % apart against 2 % | make em (scripts/em.py), run 034; tb/pending |
| Static IR drop 3% per rail (1.0% partition, 2.0% top), the top fed at its TopMetal2 wires' ends | 0.063 %, 0.534 % | sign-off ir, run 034 |
| The kit's density rules on the top, global and in every 800 um window | every rule met; Metal2 35.09 % against 35 % is the closest | sign-off drc with decks.density, run 034 |
| Scan shift at 25 MHz (40 ns) | setup +12.336 ns (pdc_chan), +25.945 ns (pdc_top) | sign-off slack, mode shift, run 034 |
| Logic power goals of 2.3 | partition 38.373 mW (goal at most 39.321), top's own 61.162 mW (goal at most 63.106) | sign-off goals, run 034 |
| Two bins per cycle without stalls; one bin per cycle with one lane | 2.0 bins per cycle; every beat of shots of 128 and 1,024 bins with one lane | top bench, run 034; make bench-lanes1, run 035 |
| Latency at most 31 cycles, unchanged | exactly 28 (15 through the partition), also with one lane | benches, run 034 |
| AXI4-Lite: outputs change only after a rising `axi_clk` edge, no path from input to output | every ready from a flop; the bench checks every ready edge in every run | top bench, run 034 |
| Whole outline within 7 mm2, 3:2 | 3,086.88 x 2,058 um, 6.353 mm2, 1.49994 | sign-off goals, run 034 (as in 1.0) |
| Starting utilization 64% partition, 62% top | **missed at placement**: 69.2 % and 71.6 % for the logic, against bands of 62 to 66 % and 60 to 64 % | floorplan check, run 034; tb/pending |
| 20 SRAMs | 4 in each partition, 4 in the top | flow |
| TopMetal2 wide-line spacing 5 um, fill included | no violation | scripts/check_tm2_spacing.py, run 034 |
| DRC and LVS without waiver, with the fill | 0 markers with the kit's extra rules and the density rules, LVS clean, on both levels | sign-off drc, lvs, run 034 |
| Full scan, chains of at most about 1,000 flops | 4 chains of 473 (partition), 24 chains at the top, longest 468; the shift simulation passes every chain | floorplan check and make scan-sim, run 034 |
| Pins, outline and the partition's abstract pins as 2.4's | all 488 DEF pins of the top and 205 of the partition, the die areas and the partition's LEF pins equal to 2.4's | make pins-check against 2.4's layouts, run 034 |
| The routed netlists equal to the RTL | equivalence of both levels | make equiv, run 034 |

Density of the top's GDS with the four filled partitions, by layer, from
scripts/density_table.py on the GDS of run 034, which gives the density
deck's global figures. No window is over a maximum.

| Layer | 2.4 | 2.5 | Kit's global limits | Lowest window (limit) |
|---|---|---|---|---|
| Activ | 38.55 % | 39.27 % | 35 to 55 % | 37.71 % (25 %) |
| GatPoly | 18.06 % | 17.12 % | 15 % or more | no window rule |
| Metal1 | 38.21 % | 38.64 % | 35 to 60 % | 36.82 % (25 %) |
| Metal2 | 35.42 % | 35.09 % | 35 to 60 % | 25.84 % (25 %) |
| Metal3 | 37.69 % | 37.27 % | 35 to 60 % | 28.00 % (25 %) |
| Metal4 | 36.78 % | 37.18 % | 35 to 60 % | 27.45 % (25 %) |
| Metal5 | 40.95 % | 42.02 % | 35 to 60 % | 35.23 % (25 %) |
| TopMetal1 | 32.44 % | 34.25 % | 25 to 70 % | no window rule |
| TopMetal2 | 44.41 % | 44.41 % | 25 to 70 % | no window rule |

Worst slack in ns: sign-off's (which `scripts/fill_timing.py` gives without
fill), with the fill, and under the crosstalk bound (`scripts/xtalk.py`,
run 034).

| Figure | Partition: sign-off / fill / bound | Top: sign-off / fill / bound | Flat: without / with fill / bound | Floor |
|---|---|---|---|---|
| Setup, slow corner, func | +0.312 / +0.325 / +0.035 | +0.202 / +0.212 / +0.193 | +0.202 / +0.212 / +0.035 | +0.10, bound 0 |
| Hold, fast corner, func | +0.100 / +0.104 / +0.075 | +0.122 / +0.121 / +0.118 | +0.100 / +0.104 / +0.075 | +0.08, bound 0 |
| Setup, slow corner, shift | +12.336 / +12.308 / +11.805 | +25.945 / +25.948 / +25.054 | | 0 |

The crosstalk bound counts each coupling twice for late arrivals (three
times for a victim over twice its neighbour's slew) and not at all for early
ones, in one on-chip-variation session a check, on the extraction with the
fill; with every factor at one it gives sign-off's slack. The layouts meet
it by sizing for it: the repairs before routing see wire capacitance
doubled and keep slews under 0.5 ns, and setup is repaired after routing
under the bound itself. The nets that no timing check sees are held against
glitches by drivers of 16 in the partition, and at the top by repeaters
every 250 um of wire and twice the routing spacing (runs 031 and 033).

Closed: both configurations sign off, the top with the density rules; the
crosstalk bound and the glitch threshold are met at both levels and flat;
the top's drop is measured with the chip's feed
points; the one-lane build and the registered AXI readies are tested by the
top's bench, each test seen to fail on 2.4's RTL; the one-lane bench reads
the state of every memory back through an output, and each of fourteen
one-line faults in the one-lane memories' bank and row selects fails it
(tests/faults/lanes1_faults.sh in `make check-faults`, run 035); the other own checks pass,
each seen to fail on a bad input; and the fill stage repeats byte for byte. Open
(`tb/pending`): the electromigration check's activity gate at the top, and
the placed utilization above the floorplan check's bands.
Sign-off's extraction, power and drop read no fill, so the timing with fill
is the project's own script. The kit's deck judges no window that crosses
the block's edge, and the SRAMs stay black boxes to DRC and LVS. No dynamic
drop is analysed. The normalizer's sign-bit mutant survives, proved
unreachable, and at the top an address mutant of the partition survives
that only the partition's own bench can reach (doc/design_review.rst, Mutant
survivors). Timing with one lane is not checked: no `LANES = 1` netlist is
synthesized or laid out.

### Earlier releases

| Release | Clock | Setup / hold, partition | Setup / hold, top | Record |
|---|---|---|---|---|
| 2.4 (commit ef49acc) | 140 MHz | +0.123 / +0.138 ns (2.3's layouts with fill) | +0.246 / +0.131 ns | runs/028, runs/029 |
| 2.3 (commit 431d7ac) | 140 MHz | +0.123 / +0.138 ns | +0.246 / +0.131 ns | runs/025, runs/026 |
| 2.2 (commit 6440fe2) | 140 MHz | +0.160 / +0.100 ns (2.1's partition) | +0.246 / +0.089 ns (ECO top) | runs/021, runs/022 |
| 2.1 (commit 6ace1b0) | 140 MHz | +0.160 / +0.100 ns | +0.246 / +0.089 ns | runs/019, runs/020 |
| 2.0 (commit c8ff5b0) | 140 MHz | +0.141 / +0.101 ns | +0.248 / +0.081 ns | runs/016, runs/017 |
| 1.1 (commit d9302b2) | 130 MHz | +0.381 / +0.099 ns (1.0's partition) | +0.207 / +0.084 ns (ECO top) | runs/013, runs/014 |
| 1.0 (commit ec66954) | 130 MHz | +0.381 / +0.099 ns | +0.269 / +0.084 ns | runs/008, runs/012 |

Release 2.3 took the logic power 16.8 % (partition) and 17.2 % (top's own)
under 2.2's with new base layers, which 2.4 keeps; its figures and power
table are in doc/release.rst.

`make release-1.0` to `make release-2.4` check the release commit out into a
worktree under build/releases and run its own `make signoff` there (52
minutes for 1.0 and 66 for 1.1 in run 017, 45 for 2.0 in run 020, 51 for 2.1
in run 022; 2.2 in run 026, where it gave 2.2's own DEFs; 2.4 in run 032, 150
minutes beside other runs, where it gave 2.4's own DEFs and GDS). They are not part
of CI. Release 2.2 signs off as three configurations, the last of them its
ECO top (doc/eco2.rst).

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the implementation plan: formats, data path, priming, framing, settings, latency, clocks, resets, test, floorplan, spare cells and decap, power recovery, fill and density, electromigration and crosstalk |
| doc/interface.rst | ports, registers, handshakes and the outcome of requests that meet |
| doc/design_review.rst | review findings with the test or run that covers each |
| doc/budgets.rst | partition port budgets and flat timing in the four placements |
| doc/integration.rst | hand-off views, pins, supply, boundary timing, test, and what chip integration must still do |
| doc/eco1.rst | ECO 1 of release 1.1: the saturation, its limits, how the patch was made and what it kept |
| doc/eco2.rst | ECO 2 of release 2.2: the refused CHAN_EN write of zero, the spares it uses, how the metal-only patch is made and what it kept |
| doc/release.rst | the release notes of 1.0 to 2.5 |
| runs/ | the table of runs (runs.csv), a record of each run that decided something, sign-off excerpts |
| tools/README.rst | the programs of the flow, their versions and which step each one runs |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/chan, rtl/top, rtl/common | SystemVerilog RTL, one module per file; file lists `pdc_chan.f` and `pdc_top.f` |
| model/ | bit-exact reference model and its own tests |
| tb/ | self-checking testbenches of both levels, and the four-state reset benches |
| tests/ | case generators, generated cases (tests/cases), fault tests of the own checks, the test of whether sign-off's extraction sees fill (tests/fill), the normalizer and high-pass proofs, and the proof of the configuration path against release 2.2, which runs at 2.4's commit ef49acc (tests/proofs) |
| constraints/ | one SDC per level and mode (`func`, `shift`) over a shared file per level |
| flow/ | one Tcl script per layout stage, the spare groups and the decap, the crosstalk bound that the repairs read and the drivers of the nets no timing check sees (crosstalk.tcl), the top's pin places (flow/pins), the ECO stage of 1.1 (eco.tcl), the GDS merge, the fill and its keep-out nets, and the pictures |
| scripts/ | own checks: floorplan, spare and scan targets, scan shift simulation, four-state reset check, TopMetal2 spacing, flat timing, timing with fill, crosstalk delay bound, crosstalk glitches, electromigration of the supply grids, strict antenna deck, the landing checks; density tables and fill pictures; slack by group, power by class and module, the phasor bus and the wire values' fit for the run records; the spare groups' places, the decap capacitance and the marked pictures; the ECO patch of 1.1 (last run for 1.1); GDS layer comparison; hand-off export, resolved constraints, spare lists, manifest and read-back |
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
| `make route gds views` | clock trees, routing with the decap placed after the routed repair, GDS, fill and the partition's LEF and Liberty views |
| `make equiv` | equivalence of each routed netlist with its RTL |
| `make function` | benches, coverage and mutants of both levels |
| `make bench-lanes1` | the top's bench built with one lane per frequency and its ready run, in Verilator: shots of 128 and 1,024 bins with fading channels, the last three with the high-pass on, so that every memory's state reaches an output |
| `make floorplan-check scan-sim xcheck tm2 flat fill-timing xtalk glitch em fill-repeat proof cases-check check-faults` | the project's own checks; `fill-timing` stands in for the fill that sign-off's extraction does not read, and `xtalk`, `glitch` and `em` for the crosstalk and electromigration that sign-off does not analyse |
| `make antenna-strict` | the stricter antenna deck on the top's GDS (about 18 minutes) |
| `make signoff` | builds both levels, checks that a second make call changes nothing, then the whole sign-off of the partition and the top, with the own checks, each run to its verdict (`SIGNOFF_FLAGS=--record` records the figures) |
| `make handoff` | the hand-off views of both levels into build/handoff, with the spare lists and a manifest |
| `make handoff-readback` | static timing of the handed-over views at the slow, fast and typical corners |
| `make release-1.0` to `make release-2.4` | sign-off of an earlier release from its commit, in a worktree under build/releases |
| `make stage-power LEVEL=... STAGE=...` | power of a saved stage with the activity of a sign-off run |
| `make layer-rc`, `make layer-rc-check LEVEL=...` | the wire values fitted to release 2.1's extraction, and the committed values against the current layout |
| `make ci` | the landing checks (the test command): the proofs and the cases against their generators, benches, coverage and mutants, and the flow through routing, side by side; then early and routed sign-off subsets, the floorplan check with its faults, equivalence and the partition's fill made twice, side by side; build/ci starts empty |

The scripts of the ECO stage of 1.1 (flow/eco.tcl, scripts/eco_patch.py)
were last run for release 1.1, at its commit d9302b2, and are outside the
build and CI; the layouts of 2.5 need no ECO. ECO 2 of release 2.2 is folded into the RTL;
its stage, configuration and proofs stay at 2.2's release commit 6440fe2,
which `make release-2.2` signs off again (doc/eco2.rst).

Every stage leaves a database and a DEF under `build/LEVEL/`, and a stage is
redone only when the content of its inputs changes. Layout runs use a fixed
count of 4 threads (8 until release 2.4), so they repeat exactly.
