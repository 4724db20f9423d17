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

**Release 2.4: SIGNOFF PASS for `pdc_chan_g140` and `pdc_top_g140`**, the
top with the kit's density rules, with one constraint set at 7.143 ns
(140 MHz) for `clk` and 14.286 ns for `axi_clk`. Release 2.4 is release 2.3
with fill: the same function, cells, wires, pins, outline and views, and
metal, Activ and GatPoly fill added to each level's GDS as a stage of the
flow (`flow/fill.py`). The fill keeps the kit's distances, stays 1 um inside
each outline and off the partitions at the top, and keeps 2 um clear of the
nets of the setup paths nearest the floor. Sign-off's extraction reads no
fill, so `scripts/fill_timing.py` stands in for it: it times every endpoint
of both levels, and flat in the four placements, on an extraction that sees
the fill.

**Release 2.5 is under way and not released.** It adds three of the
project's own checks that sign-off does not make, each in `make signoff`
with a fault case: electromigration of both supply grids (`make em`), a
crosstalk delay bound at both levels and flat (`make xtalk`), and a
crosstalk glitch bound with ngspice on the nets that no timing check sees
(`make glitch`). On 2.4's layouts the grids pass, but setup fails under the
crosstalk bound by 1.06 ns (partition), 1.99 ns (top) and 2.06 ns (flat),
and two nets of the top peak at 27.9 % and 25.5 % of the supply against a
threshold of 25 % (run 030). Trial layouts sized for the bound (run 031)
met it at both levels, but none yet met the bound, the floors and the
glitch threshold at once, so the flow stays 2.4's and the four open items
stand in `tb/pending`.

## Targets and results

The figures come from the sign-off of both levels with the fill in run 028
(runs/028-both-2.4-signoff.rst, 2.3's routed layouts filled by the stage of
commit 53ba178, configurations and checks of commit fb07e59) and the density
of 2.3 without fill in run 027 (runs/027-both-2.3-density.rst). The release
run from a clean clone, with every own check run to its end and the hand-off
read back, is run 029 (runs/029-release-2.4.rst), whose layouts equal run
028's byte for byte.

| Target (the block implementation specification, the 140 MHz grade and release 2.4) | Measured | Where |
|---|---|---|
| The kit's density rules on the top, global and in every 800 um window | every rule met; Metal2 35.42 % against 35 % is the closest | sign-off drc with decks.density, run 028 |
| Core clock 140 MHz (7.143 ns), AXI clock 70 MHz (14.286 ns), slow corner 1.08 V 125 C with 5% OCV; setup at least +0.10 ns | setup +0.123 ns (pdc_chan), +0.246 ns (pdc_top) at sign-off; with the fill +0.120 and +0.228 ns | sign-off slack and scripts/fill_timing.py, run 028 |
| Hold at the fast corner at least +0.08 ns | +0.138 ns (pdc_chan), +0.131 ns (pdc_top) at sign-off; with the fill +0.140 and +0.131 ns | sign-off slack and scripts/fill_timing.py, run 028 |
| Flat timing in all four placements, with the fill | setup +0.123 ns, hold +0.131 ns; with the fill +0.120 and +0.131 ns | make flat and scripts/fill_timing.py, run 028 |
| Scan shift at 25 MHz (40 ns) | setup +12.66 ns (pdc_chan), +26.40 ns (pdc_top); with the fill +12.62 and +26.31 ns | sign-off slack, mode shift, run 028 |
| Logic power goals of 2.3, with the fill in | partition 34.441 mW (goal at most 39.321), top's own 54.974 mW (goal at most 63.106) at sign-off; with the fill about 34.69 and 55.51 mW (the fill's extraction adds 0.247 and 0.536 mW to the same activity in `make stage-power`) | sign-off goals, run 028 |
| Two bins per cycle without stalls | 2.0 bins per cycle | top bench, run 028 |
| Latency at most 31 cycles, unchanged | exactly 28 (15 through the partition) | benches, run 028 |
| Whole outline within 7 mm2, 3:2 | 3,086.88 x 2,058 um, 6.353 mm2, 1.49994 | sign-off goals, run 028 (as in 1.0) |
| Starting utilization 64% partition, 62% top | 63.8% and 61.1% for the logic | floorplan check, run 028 |
| 20 SRAMs | 4 in each partition, 4 in the top | flow |
| Static IR drop 3% per rail (1.0% partition, 2.0% top) | 0.056%, 0.073% | sign-off ir, run 028 |
| TopMetal2 wide-line spacing 5 um, fill included | no violation | scripts/check_tm2_spacing.py, run 028 |
| DRC and LVS without waiver, with the fill | 0 markers with the kit's extra rules and the density rules, LVS clean with the fill, on both levels; the strict antenna deck finds 0 markers on the filled top | sign-off drc, lvs, run 028 |
| Full scan, chains of at most about 1,000 flops | 4 chains of 473 (partition), 24 chains at the top, longest 468 | scan shift simulation, run 028 |
| Pins, outline and the partition's abstract pins as 2.3's | all 488 DEF pins of the top and 205 of the partition, the die areas and the partition's LEF pins equal to 2.3's | make pins-check against make release-2.3, run 028 |
| Spares and LOCKED decap as 2.3's | 16 and 22 groups, 12,979 and 20,191 decap cells, unchanged | floorplan check, run 028 |
| The routed netlists equal to the RTL | equivalence of both levels | make equiv, run 028 |
| Release 2.5: every supply segment and cut at or under the kit's DC limit (11 years at 105 C), at 1.32 V on the workload's sustained shots | met: worst 0.439 of its limit at the top (a Metal1 rail), 0.154 in the partition; a TopMetal2 strap at most 18.2 of 160 mA | make em (scripts/em.py), run 030 |
| Release 2.5: no negative slack under the crosstalk bound, both levels and flat | **not met** on 2.4: setup -1.060 ns (partition), -1.994 ns (top), -2.064 ns (flat); hold +0.112, +0.089, +0.089 ns | make xtalk (scripts/xtalk.py), run 030; tb/pending |
| Release 2.5: no glitch over 25 % of the supply on clock, reset, synchronizer, clock gate enable, memory control, scan_en and test_mode nets | **not met** on 2.4: 27.93 % and 25.48 % on two top nets after simulation; partition 24.07 % at most | make glitch (scripts/glitch.py), run 030; tb/pending |

Density of the top's GDS with the four filled partitions, by layer, from
sign-off's density deck and scripts/density_table.py (runs 027 and 028). No
window is over a maximum; the highest is Metal3's 42.21 %.

| Layer | 2.3 without fill | 2.4 with fill | Kit's global limits | Lowest window with fill (limit) |
|---|---|---|---|---|
| Activ | 35.02 % | 38.55 % | 35 to 55 % | 37.15 % (25 %) |
| GatPoly | 17.89 % | 18.06 % | 15 % or more | no window rule |
| Metal1 | 33.22 % | 38.21 % | 35 to 60 % | 36.43 % (25 %) |
| Metal2 | 21.00 % | 35.42 % | 35 to 60 % | 27.59 % (25 %) |
| Metal3 | 25.35 % | 37.69 % | 35 to 60 % | 27.91 % (25 %) |
| Metal4 | 22.75 % | 36.78 % | 35 to 60 % | 27.53 % (25 %) |
| Metal5 | 16.59 % | 40.95 % | 35 to 60 % | 33.56 % (25 %) |
| TopMetal1 | 15.59 % | 32.44 % | 25 to 70 % | no window rule |
| TopMetal2 | 20.77 % | 44.41 % | 25 to 70 % | no window rule |

Worst slack with and without the fill, from `scripts/fill_timing.py` (run
028), in ns. Without fill the script gives sign-off's figures.

| Figure | Partition without / with fill | Top without / with fill | Floor |
|---|---|---|---|
| Setup, slow corner, func | +0.123 / +0.120 | +0.246 / +0.228 | +0.10 |
| Hold, fast corner, func | +0.138 / +0.140 | +0.131 / +0.131 | +0.08 |
| Setup, slow corner, shift | +12.658 / +12.619 | +26.404 / +26.312 | 0 |
| Hold, slow corner, func | +0.392 / +0.387 | +0.377 / +0.333 | 0 |
| Flat, four placements, setup at slow / hold at fast | +0.123 / +0.131 without, +0.120 / +0.131 with | | +0.10 / +0.08 |

The fill takes the partition's setup down by 3 ps and the top's by 18 ps;
the group that loses most is the partition's memory inputs (0.154 ns, with
2.6 ns to spare). The 20 longest nets of the partition, the `in_data` bus
at 1.3 to 1.7 mm, gain 3.5 to 14.4 % of capacitance, and the top's longest
0.7 to 15.5 %; the clock trunks gain under 1 %. The fill is taken as
grounded, which overstates its capacitance, and the coupling across a
partition's outline is seen by neither level's extraction. Without the
2 um keep-out round the nets of the setup paths nearest the floor, a first
fill took the partition's setup to +0.037 ns.

Closed: both configurations sign off, the top with the density rules; the
own checks pass, each seen to fail on a bad input, the timing with fill
among them; flat timing closes in the four placements with and without the
fill; the fill stage repeats byte for byte; the filled hand-off reads back
with sign-off's slack; `make release-2.3` and `make release-2.4` sign those
releases off again with their own layouts (runs 028 and 032); and the
supply grids meet the kit's current limits. Open: the crosstalk delay bound
and the glitch threshold (release 2.5, `tb/pending`), which need a new
layout, and with it the phasor valid input's `sg13g2_buf_2` (R23-2).
Sign-off's extraction, power and drop read no fill, so the timing with fill
is the project's own script and the power with fill an estimate. Metal2 is
0.42 points over its global minimum, and the partition alone is under it
(33.91 %), which the top covers. The kit's deck judges no window that
crosses the block's edge, and the SRAMs stay black boxes to DRC and LVS. No
dynamic drop is analysed, and the normalizer's sign-bit mutant survives,
proved unreachable (doc/design_review.rst, Mutant survivors).

### Release 2.5: electromigration and crosstalk of 2.4's layouts

The project's checks on 2.4's layouts and sign-off runs (run 030). The
crosstalk bound counts each coupling twice for late arrivals (three times
for a victim over twice its neighbour's slew) and not at all for early
ones, in one on-chip-variation session a check, on the extraction with the
fill; with every factor at one it gives sign-off's slack.

| Figure | Partition | Top | Flat |
|---|---|---|---|
| Setup at slow, sign-off / under the bound | +0.123 / -1.060 ns | +0.246 / -1.994 ns | +0.120 (grounded, with fill) / -2.064 ns |
| Hold at fast, sign-off / under the bound | +0.138 / +0.112 ns | +0.131 / +0.089 ns | +0.131 / +0.089 ns |
| Scan shift setup under the bound | +12.395 ns | +24.863 ns | |
| Worst glitch after simulation (threshold 25 %) | 24.07 % | 27.93 % | |
| Worst grid current over its limit | 0.154 | 0.439 | |
| Grid current at 1.32 V | 61.9 mA a partition | 337.7 mA | |

| Layer or cut | Kit's limit | Worst ratio, partition | Worst ratio, top |
|---|---|---|---|
| Metal1 | 1 mA/um, 0.36 mA narrow | 0.154 | 0.439 |
| Metal2, Metal3 | 2 mA/um, 0.6 mA narrow | no current | 0.027, 0.006 |
| Metal4 | 2 mA/um | 0.023 | 0.150 |
| Metal5 | 2 mA/um | 0.025 | 0.155 |
| TopMetal1 | 15 mA/um | 0.006 | 0.137 |
| TopMetal2 | 16 mA/um | no straps | 0.114 |
| Via1 to Via3 | 0.4 mA a cut | 0.018 | 0.045 |
| Via4 | 0.4 mA a cut | 0.018 | 0.048 |
| TopVia1 | 1.4 mA a cut | 0.027 | 0.176 |
| TopVia2 | 10 mA a cut | no cuts | 0.078 |

The losses under the bound sit in weak drivers on long coupled wires: an
`sg13g2_nor2_1` over 64 fF, two thirds of it coupling, in the partition, and
repair chains of `sg13g2_buf_2` over 700 um wires with slews up to 1.9 ns at
the top. Narrowing by neighbours that are constant in the mode or switch
outside the victim's window gains 64 and 148 ps only. The trial layouts of
run 031 repair for the bound (wire capacitance doubled in the repairs before
routing, slews under 0.5 ns, the routed setup repair under the bound) and
size the drivers of the quiet nets; the best partition meets the bound
(+0.035 / +0.075 ns) and the glitch threshold (24.77 %), but the tops either
miss the setup floor on a memory read (+0.060 ns) or peak at 46.9 to 54.9 %
on `scan_en` leaves of up to 541 fF. A memory clock lead of 1.0 ns at the
top mends the first (+0.281 ns, trial H); the leaves, with as few as five
loads on 1,044 um of wire, need repeaters in the next layout.

### Earlier releases

| Release | Clock | Setup / hold, partition | Setup / hold, top | Record |
|---|---|---|---|---|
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
| `make bench-lanes1` | the top's bench built with one lane per frequency (shots of 128 and 1,024 bins) and its ready run, in Verilator |
| `make floorplan-check scan-sim xcheck tm2 flat fill-timing xtalk glitch em fill-repeat proof cases-check check-faults` | the project's own checks; `fill-timing` stands in for the fill that sign-off's extraction does not read, and `xtalk`, `glitch` and `em` for the crosstalk and electromigration that sign-off does not analyse |
| `make antenna-strict` | the stricter antenna deck on the top's GDS (about 18 minutes) |
| `make signoff` | builds both levels, checks that a second make call changes nothing, then the whole sign-off of the partition and the top, with the own checks, each run to its verdict (`SIGNOFF_FLAGS=--record` records the figures); until the items of `tb/pending` close, it ends in the failures of `make xtalk` and `make glitch` |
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
