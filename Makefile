# Chiemsee-PDC implementation flow

include tools/flow.mk

CHAN_FILES ?= rtl/chan/pdc_chan.f
TOP_FILES ?= rtl/top/pdc_top.f
CORNERS = slow fast typ
GDS_PYTHON ?= $(PYTHON_EXE)
FILL_JOBS ?= 8

chan = build/pdc_chan
top = build/pdc_top
sources = $(shell sed -e 's|//.*||' -e 's|\#.*||' -e '/^[-+]/d' $(1) 2>/dev/null)

# A stage depends on the content of its inputs, not their dates: each input has a stamp that is
# rewritten only when the input's checksum changes.
stamps = $(patsubst %,build/stamp/%.sha,$(1))

build/stamp/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

FORCE:

# Every layout stage reads the common settings and the constraints of its level
layout_inputs = $(call stamps,flow/common.tcl $(wildcard flow/layer_rc_*.tcl) $(wildcard constraints/*.sdc))

.PHONY: all synth place route gds views equiv early images clean FORCE \
	model-test bench-lanes1 function cases-check stage-power layer-rc layer-rc-check pins-check floorplan-check scan-sim xcheck tm2 flat fill-timing fill-repeat \
	xtalk glitch em proof antenna-strict check-faults signoff handoff \
	handoff-readback ci
# Every step's output is kept and none is intermediate. With a bare .SECONDARY: make 4.4 takes the
# stamps as intermediate as well, looks through them to FORCE, and remakes a finished synthesis when a
# later call reaches it through a target that does not yet exist.
.NOTINTERMEDIATE:
.DELETE_ON_ERROR:
all: place

synth: $(chan)/synth.v $(top)/synth.v
place: $(chan)/placed.def $(top)/placed.def
route: $(chan)/final.def $(top)/final.def
gds: $(chan)/final.gds $(top)/final.gds
views: $(foreach corner,$(CORNERS),$(chan)/pdc_chan_$(corner).lib) $(chan)/pdc_chan.lef
images: $(foreach level,pdc_chan pdc_top,doc/img/$(level).png doc/img/$(level)_spares_decap.png)

# Synthesis
$(chan)/synth.v: $(call stamps,$(CHAN_FILES) $(call sources,$(CHAN_FILES)) tools/synth.tcl constraints/pdc_chan.sdc constraints/pdc_chan_func.sdc)
	@mkdir -p $(@D)
	$(call synthesize,pdc_chan,$(CHAN_FILES)) > $(@D)/synth.log 2>&1

$(top)/synth.v: $(chan)/pdc_chan_slow.lib $(call stamps,$(TOP_FILES) $(call sources,$(TOP_FILES)) tools/synth.tcl constraints/pdc_top.sdc constraints/pdc_top_func.sdc)
	@mkdir -p $(@D)
	$(call synthesize,pdc_top,$(TOP_FILES)) > $(@D)/synth.log 2>&1

# Layout stages, each with its database and DEF
build/%/floorplan.odb: build/%/synth.v $(call stamps,flow/floorplan.tcl) $(layout_inputs)
	LEVEL=$* $(PNR) flow/floorplan.tcl > build/$*/floorplan.log 2>&1

build/%/scan_swap.odb: build/%/floorplan.odb $(call stamps,flow/scan_swap.tcl) $(layout_inputs)
	LEVEL=$* $(PNR) flow/scan_swap.tcl > build/$*/scan_swap.log 2>&1

build/%/pdn.odb: build/%/scan_swap.odb $(call stamps,flow/pdn.tcl) $(layout_inputs)
	LEVEL=$* $(PNR) flow/pdn.tcl > build/$*/pdn.log 2>&1

build/%/global.odb: build/%/pdn.odb $(call stamps,flow/place.tcl) $(layout_inputs)
	LEVEL=$* PLACE_STEP=global $(PNR) flow/place.tcl > build/$*/global.log 2>&1

build/%/stitched.odb: build/%/global.odb $(call stamps,flow/scan_stitch.tcl) $(layout_inputs)
	LEVEL=$* $(PNR) flow/scan_stitch.tcl > build/$*/stitched.log 2>&1

build/%/spares.odb: build/%/stitched.odb $(call stamps,flow/spares.tcl) $(layout_inputs)
	LEVEL=$* $(PNR) flow/spares.tcl > build/$*/spares.log 2>&1

build/%/placed.odb build/%/placed.def: build/%/spares.odb $(call stamps,flow/place.tcl flow/crosstalk.tcl) $(layout_inputs)
	LEVEL=$* PLACE_STEP=detail $(PNR) flow/place.tcl > build/$*/placed.log 2>&1

build/%/cts.odb: build/%/placed.odb $(call stamps,flow/cts.tcl flow/downsize.tcl) $(layout_inputs)
	LEVEL=$* $(PNR) flow/cts.tcl > build/$*/cts.log 2>&1

build/%/grt.odb: build/%/cts.odb $(call stamps,flow/global_route.tcl flow/downsize.tcl flow/crosstalk.tcl) $(layout_inputs)
	LEVEL=$* $(PNR) flow/global_route.tcl > build/$*/grt.log 2>&1

build/%/final.odb build/%/final.def build/%/final.v &: build/%/grt.odb \
	$(call stamps,flow/detail_route.tcl flow/decap.tcl flow/crosstalk.tcl scripts/xtalk.py tools/hooks/routed_repair.tcl) $(layout_inputs)
	LEVEL=$* $(PNR) flow/detail_route.tcl > build/$*/route.log 2>&1

# GDS with the layouts of the cells, the memories and, at the top, the filled partition
build/%/unfilled.gds: build/%/final.def $(call stamps,flow/gds.py)
	$(GDS_PYTHON) flow/gds.py $* > build/$*/gds.log 2>&1

$(top)/unfilled.gds: $(chan)/final.gds $(chan)/pdc_chan.lef

# Fill in the level's own top cell, clear of the nets of near-critical paths
build/%/fill_nets.txt: build/%/final.odb $(call stamps,flow/fill_nets.tcl) $(layout_inputs)
	LEVEL=$* $(PNR) flow/fill_nets.tcl > build/$*/fill_nets.log 2>&1

build/%/final.gds: build/%/unfilled.gds build/%/fill_nets.txt $(call stamps,flow/fill.py)
	$(GDS_PYTHON) flow/fill.py $* --nets build/$*/fill_nets.txt --jobs $(FILL_JOBS) > build/$*/fill.log 2>&1

# The top is laid out round the views of the routed partition, with its pins where earlier releases had them
$(top)/floorplan.odb: $(chan)/pdc_chan.lef $(foreach corner,$(CORNERS),$(chan)/pdc_chan_$(corner).lib) \
	$(call stamps,flow/pins/pdc_top.tcl)

$(chan)/pdc_chan_slow.lib $(chan)/pdc_chan.lef &: $(chan)/final.odb $(call stamps,flow/views.tcl) $(layout_inputs)
	LEVEL=pdc_chan CORNER=slow $(PNR) flow/views.tcl > $(chan)/views_slow.log 2>&1

$(chan)/pdc_chan_%.lib: $(chan)/final.odb $(call stamps,flow/views.tcl) $(layout_inputs)
	LEVEL=pdc_chan CORNER=$* $(PNR) flow/views.tcl > $(chan)/views_$*.log 2>&1

# Equivalence of the routed netlists with the RTL
equiv: $(chan)/final.v $(top)/final.v
	$(EQUIV) pdc_chan $(CHAN_FILES) > $(chan)/equiv.log 2>&1 || (tail -3 $(chan)/equiv.log; false)
	$(EQUIV) pdc_top $(TOP_FILES) > $(top)/equiv.log 2>&1 || (tail -3 $(top)/equiv.log; false)
	@grep -h Verdict $(chan)/equiv.log $(top)/equiv.log | sed 's/.*Verdict: //' | cut -c1-60

# Pictures of the routed levels
doc/img/%.png: build/%/final.def $(call stamps,flow/image.tcl) $(layout_inputs)
	@mkdir -p $(@D)
	LEVEL=$* $(VIEWER) flow/image.tcl > build/$*/image.log 2>&1

# The same with the spare groups and the decap marked
picture_lefs = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach sram,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)
doc/img/%_spares_decap.png: build/%/final.def $(call stamps,scripts/mark_picture.py)
	python3 scripts/mark_picture.py $< $@ $(picture_lefs) $(if $(filter pdc_top,$*),$(chan)/pdc_chan.lef)

# Early sign-off on the placed levels
early: $(chan)/placed.def $(top)/placed.def
	$(SIGNOFF) run signoff/pdc_chan_g140.toml --early $(chan)/placed.def --out build/signoff_chan_early
	$(SIGNOFF) run signoff/pdc_top_g140.toml --early $(top)/placed.def --out build/signoff_top_early

clean:
	rm -rf $(chan) $(top)

# Own checks of the project
model-test:
	python3 -m pytest -q model

# The top's testbench built with one lane per frequency: its one-lane case and the ready run
bench_lanes1 = build/bench_lanes1
cell_models = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_models = $(foreach model,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,\
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(model).v)
bench-lanes1:
	rm -rf $(bench_lanes1)
	mkdir -p $(bench_lanes1)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
		-MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --output-split 20000 --output-split-cfuncs 500 \
		--top-module pdc_top_tb -GLANES=1 -DLANES_BUILD --Mdir $(bench_lanes1)/obj -o ../bench \
		$(cell_models)/sg13g2_udp.v $(cell_models)/sg13g2_stdcell.v $(sram_models) \
		$(call sources,$(TOP_FILES)) tb/pdc_top_tb.sv > $(bench_lanes1)/build.log 2>&1 \
		|| { tail -20 $(bench_lanes1)/build.log; echo "bench-lanes1 FAIL: build"; exit 1; }
	@status=0; for test in lanes1 axi_ready; do \
		$(bench_lanes1)/bench +test=$$test +period_ns=7.143 > $(bench_lanes1)/$$test.log 2>&1; \
		if grep -q "^BENCH PASS" $(bench_lanes1)/$$test.log; then echo "$$test: PASS"; \
		else grep -E "MISMATCH|BENCH|Error" $(bench_lanes1)/$$test.log | head -12; echo "$$test: FAIL"; status=1; fi; \
	done; \
	if [ $$status = 0 ]; then echo "bench-lanes1 PASS"; else echo "bench-lanes1 FAIL"; fi; exit $$status

function:
	$(SIGNOFF) run signoff/pdc_chan_g140.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_chan_function
	$(SIGNOFF) run signoff/pdc_top_g140.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_top_function

floorplan-check: $(chan)/placed.def $(top)/placed.def $(chan)/final.def $(top)/final.def
	FP_LEVEL=pdc_chan FP_FINAL_DEF=$(chan)/final.def openroad -exit -no_init scripts/check_floorplan.tcl
	FP_LEVEL=pdc_top FP_FINAL_DEF=$(top)/final.def openroad -exit -no_init scripts/check_floorplan.tcl
	openroad -exit -no_init scripts/lane_utilization.tcl

scan-sim: $(chan)/final.def $(top)/final.def $(chan)/pdc_chan.lef
	python3 scripts/scan_shift_sim.py pdc_chan --stage final
	python3 scripts/scan_shift_sim.py pdc_top --stage final

xcheck:
	scripts/xcheck_reset.sh

tm2: $(top)/final.gds $(chan)/final.gds
	$(GDS_PYTHON) scripts/check_tm2_spacing.py $(top)/final.gds --cell pdc_top
	$(GDS_PYTHON) scripts/check_tm2_spacing.py $(chan)/final.gds --cell pdc_chan --allow-empty

flat: route
	scripts/flat_timing.sh

# Timing of both levels and of the four placements on an extraction that sees each level's fill,
# which sign-off's extraction leaves out
fill-timing: $(chan)/final.gds $(top)/final.gds $(chan)/pdc_chan.lef $(foreach corner,$(CORNERS),$(chan)/pdc_chan_$(corner).lib)
	$(GDS_PYTHON) scripts/fill_timing.py $(FILL_TIMING_FLAGS)

# Crosstalk delay under the bound, at both levels and flat, and crosstalk glitches on the nets that no
# timing check sees, both on the extraction with fill that fill-timing writes
xtalk: $(chan)/final.def $(top)/final.def
	python3 scripts/xtalk.py $(XTALK_FLAGS)

glitch: $(chan)/final.def $(top)/final.def
	python3 scripts/glitch.py $(GLITCH_FLAGS)

# Electromigration of both levels' supply grids, on sign-off's workload, power and extraction
em: $(chan)/final.def $(top)/final.def $(chan)/pdc_chan.lef
	python3 scripts/em.py $(EM_FLAGS)

# The fill stage run again on the partition's layout must give the same file
fill-repeat: $(chan)/final.gds
	@mkdir -p build/fill_repeat
	$(GDS_PYTHON) flow/fill.py pdc_chan --nets $(chan)/fill_nets.txt --jobs $(FILL_JOBS) \
		--output build/fill_repeat/pdc_chan.gds > build/fill_repeat/fill.log 2>&1
	cmp $(chan)/final.gds build/fill_repeat/pdc_chan.gds
	@echo "fill of pdc_chan repeats byte for byte: $$(sha256sum build/fill_repeat/pdc_chan.gds | cut -c1-16)"

# Proofs: the normalizer's sign bit 21 is never set, the high-pass saturates as specified, and the
# configuration path equals release 2.2's at every output
proof:
	bash tests/proofs/run_normalize_sign.sh
	bash tests/proofs/run_highpass_limit.sh
	bash tests/proofs/run_highpass_limit.sh --broken

# Power of a saved stage at the typical corner, with the activity of a sign-off run's workload:
# make stage-power LEVEL=pdc_chan STAGE=grt [ACTIVITY=FILE] [POWER_DB=FILE] [POWER_SOURCES=1] [POWER_SPEF=FILE]
ACTIVITY ?= build/signoff/$(LEVEL)_g140/activity/activity.tcl
stage-power:
	@mkdir -p build/power
	LEVEL=$(LEVEL) STAGE=$(STAGE) POWER_ACTIVITY=$(ACTIVITY) $(if $(POWER_DB),POWER_DB=$(POWER_DB)) $(if $(POWER_SOURCES),POWER_SOURCES=$(POWER_SOURCES)) \
		$(if $(POWER_SPEF),POWER_SPEF=$(POWER_SPEF)) \
		POWER_OUT=build/power/$(LEVEL)_$(STAGE).txt $(PNR) scripts/stage_power.tcl > build/power/$(LEVEL)_$(STAGE).log 2>&1
	@grep "activity set" build/power/$(LEVEL)_$(STAGE).log
	@cat build/power/$(LEVEL)_$(STAGE).txt

# Wire values of the estimates before routing, fitted to extraction over the long nets of release 2.1's
# routed levels (make release-2.1 builds them); the fitted files are committed as flow/layer_rc_LEVEL.tcl
RC_RELEASE = build/releases/2.1
layer-rc:
	for level in pdc_chan pdc_top; do \
		(cd $(RC_RELEASE)/main && LEVEL=$$level LONG_NET_STEP=routed LONG_NET_OUT=$(CURDIR)/build/layer_rc/$$level \
			$(PNR) $(CURDIR)/scripts/long_net_rc.tcl && \
		LEVEL=$$level LONG_NET_OUT=$(CURDIR)/build/layer_rc/$$level LONG_NET_LABEL="release 2.1 (6ace1b0)" \
			$(PNR) $(CURDIR)/scripts/long_net_rc.tcl) > build/layer_rc_$$level.log 2>&1 || exit 1; \
		cp build/layer_rc/$$level/fitted_rc.tcl flow/layer_rc_$$level.tcl; \
	done

# The committed values against the extraction of the current layout of a level:
# make layer-rc-check LEVEL=pdc_top
layer-rc-check:
	@mkdir -p build/layer_rc_check
	LEVEL=$(LEVEL) LONG_NET_STEP=routed LONG_NET_OUT=build/layer_rc_check/$(LEVEL) $(PNR) scripts/long_net_rc.tcl \
		> build/layer_rc_check/$(LEVEL).log 2>&1
	LEVEL=$(LEVEL) LONG_NET_OUT=build/layer_rc_check/$(LEVEL) LONG_NET_RC=flow/layer_rc_$(LEVEL).tcl \
		$(PNR) scripts/long_net_rc.tcl > build/layer_rc_check/$(LEVEL)_report.txt 2>&1
	@grep -A24 "estimate over extraction" build/layer_rc_check/$(LEVEL)_report.txt

# Pins and outline of both levels and the partition's abstract pins against release 2.4's layouts
# (make release-2.4 builds them, or make route views in a worktree of its commit)
PINS_RELEASE = build/releases/2.4/build
pins-check:
	python3 scripts/compare_pins.py --def $(PINS_RELEASE)/pdc_chan/final.def $(chan)/final.def \
		--lef $(PINS_RELEASE)/pdc_chan/pdc_chan.lef $(chan)/pdc_chan.lef
	python3 scripts/compare_pins.py --def $(PINS_RELEASE)/pdc_top/final.def $(top)/final.def

# The committed cases equal what their generators write
cases-check:
	rm -rf build/cases_check
	mkdir -p build/cases_check
	python3 tests/gen_top_cases.py build/cases_check > build/cases_check/top.log
	@status=0; for file in build/cases_check/top_*.hex; do \
		cmp -s $$file tests/cases/$$(basename $$file) || { echo "$$(basename $$file) differs from its generator's output"; status=1; }; \
	done; exit $$status
	@echo "top cases: $$(ls build/cases_check/top_*.hex | wc -l) files equal to tests/cases"
	python3 tests/gen_chan_workload.py --check

# The stricter antenna deck on the top's GDS, outside sign-off (about 18 minutes on one core)
antenna-strict: $(top)/final.gds
	scripts/strict_antenna.sh $(top)/final.gds

# Each own check must fail on a broken copy of its input
check-faults: $(chan)/final.def $(top)/final.def $(chan)/pdc_chan.lef $(top)/final.gds
	tclsh tests/check_floorplan/run_faults.tcl
	python3 tests/faults/scan_faults.py
	bash tests/faults/xcheck_faults.sh
	$(GDS_PYTHON) tests/faults/tm2_spacing_fault.py
	$(GDS_PYTHON) tests/faults/strict_antenna_fault.py
	PNR="$(PNR)" bash tests/faults/eco_keeps_decap.sh
	$(GDS_PYTHON) tests/faults/gds_layers_fault.py
	$(GDS_PYTHON) tests/faults/fill_timing_fault.py
	python3 tests/faults/xtalk_fault.py
	python3 tests/faults/glitch_fault.py
	python3 tests/faults/em_fault.py
	bash tests/faults/lanes1_faults.sh

# Whole sign-off of both levels, partition first, then the project's own checks
# Every layout is built before the first sign-off run, and a second make call must find nothing to do,
# so that no sign-off reads a file that a later step rebuilds. The own checks run on past a failing one,
# so that each gives its verdict; any failure still fails the target.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
layouts = $(chan)/final.gds $(top)/final.gds
signoff:
	$(MAKE) route gds views
	@sha256sum $(layouts) > build/signoff_layouts.sha
	$(MAKE) route gds views
	sha256sum -c --quiet build/signoff_layouts.sha
	$(SIGNOFF) run signoff/pdc_chan_g140.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/pdc_chan_g140
	$(SIGNOFF) run signoff/pdc_top_g140.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/pdc_top_g140
	$(MAKE) -k equiv floorplan-check scan-sim xcheck tm2 flat fill-timing xtalk glitch em fill-repeat proof check-faults
	sha256sum -c --quiet build/signoff_layouts.sha

# Hand-off views of both levels
# The routed layouts are copied into the hand-off first, and every view is made from those copies, so
# that all files describe one layout while the layout folders are rebuilt.
handoff_dir = build/handoff
handoff_work = build/handoff_work
HANDOFF_THREADS ?= 4
HANDOFF_SESSION = HANDOFF_THREADS=$(HANDOFF_THREADS) openroad -threads $(HANDOFF_THREADS) -no_init -no_splash -exit
LEVELS = pdc_chan pdc_top
MODES = func shift
level_files = $(foreach level,$(LEVELS),$(addprefix $(handoff_dir)/$(level),$(1)))

handoff_layouts = $(call level_files,.odb .def .gds)
handoff_views = $(handoff_dir)/pdc_chan.lef $(handoff_dir)/pdc_top.lef $(call level_files,$(CORNERS:%=_%.lib))
handoff_netlists = $(call level_files,.v _pg.v $(CORNERS:%=_%.spef))
handoff_sources = $(addprefix $(handoff_dir)/,$(notdir $(wildcard constraints/*.sdc)))
handoff_resolved = $(foreach mode,$(MODES),$(call level_files,$(CORNERS:%=_$(mode)_%.sdc)))
handoff_records = $(addprefix $(handoff_dir)/,budgets.rst signoff-pdc_chan_g140.rst signoff-pdc_top_g140.rst signoff.csv)
handoff_spares = $(call level_files,_spares.csv)
handoff_files = $(handoff_layouts) $(handoff_views) $(handoff_netlists) $(handoff_sources) $(handoff_resolved) \
	$(handoff_records) $(handoff_spares)

# Copies, each with the file it was taken from, for the manifest's check that none changed meanwhile
handoff_copies = $(foreach level,$(LEVELS),$(foreach kind,odb def gds,$(handoff_dir)/$(level).$(kind)=build/$(level)/final.$(kind))) \
	$(handoff_dir)/pdc_chan.lef=$(chan)/pdc_chan.lef \
	$(foreach corner,$(CORNERS),$(handoff_dir)/pdc_chan_$(corner).lib=$(chan)/pdc_chan_$(corner).lib) \
	$(foreach file,$(handoff_sources),$(file)=constraints/$(notdir $(file))) \
	$(handoff_dir)/budgets.rst=doc/budgets.rst \
	$(foreach file,$(filter-out %budgets.rst,$(handoff_records)),$(file)=runs/$(notdir $(file)))
handoff_made = $(filter-out $(foreach copy,$(handoff_copies),$(firstword $(subst =, ,$(copy)))),$(handoff_files))

handoff: $(handoff_files)
	@for file in $(handoff_dir)/*; do \
		case " $(handoff_files) $(handoff_dir)/MANIFEST " in *" $$file "*) continue ;; esac; \
		case $$file in $(handoff_dir)/signoff-*-report.txt) continue ;; esac; \
		echo "removing $$file, which the hand-off no longer holds"; rm -f "$$file"; \
	done
	python3 scripts/handoff_manifest.py --out $(handoff_dir)/MANIFEST $(handoff_copies) $(handoff_made)

# Spare cells of each level, listed from its handed-over DEF
$(handoff_dir)/%_spares.csv: $(handoff_dir)/%.def $(call stamps,scripts/spare_list.tcl scripts/handoff_common.tcl)
	@mkdir -p $(handoff_work)
	LEVEL=$* $(HANDOFF_SESSION) scripts/spare_list.tcl > $(handoff_work)/spares_$*.log 2>&1

$(handoff_dir)/pdc_top_spares.csv: $(handoff_dir)/pdc_chan.lef

# Copies of the layouts, the partition's views and the committed files
$(handoff_dir)/%.odb: build/%/final.odb
	@mkdir -p $(@D)
	cp $< $@

$(handoff_dir)/%.def: build/%/final.def
	@mkdir -p $(@D)
	cp $< $@

$(handoff_dir)/%.gds: build/%/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(handoff_dir)/pdc_chan.lef: $(chan)/pdc_chan.lef
	@mkdir -p $(@D)
	cp $< $@

$(handoff_dir)/pdc_chan_%.lib: $(chan)/pdc_chan_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(handoff_sources): $(handoff_dir)/%: build/stamp/constraints/%.sha
	@mkdir -p $(@D)
	cp constraints/$* $@

$(handoff_dir)/budgets.rst: $(call stamps,doc/budgets.rst)
	@mkdir -p $(@D)
	cp doc/budgets.rst $@

$(handoff_dir)/signoff%: build/stamp/runs/signoff%.sha
	@mkdir -p $(@D)
	cp runs/signoff$* $@

# Netlists and parasitics of each level, extracted from its DEF as sign-off extracts it
define export_level
$(addprefix $(handoff_dir)/$(1),.v _pg.v $(CORNERS:%=_%.spef)) $(CORNERS:%=$(handoff_work)/$(1)_def_%.spef) &: \
		$(handoff_dir)/$(1).def $(2) \
		$(call stamps,scripts/export_level.tcl scripts/handoff_common.tcl)
	@mkdir -p $(handoff_work)
	LEVEL=$(1) $(HANDOFF_SESSION) scripts/export_level.tcl > $(handoff_work)/export_$(1).log 2>&1
endef
$(eval $(call export_level,pdc_chan,))
$(eval $(call export_level,pdc_top,$(handoff_dir)/pdc_chan.lef))

# Constraints of each level, mode and corner with the port budgets' clock reference as numbers
define resolve_constraints
$(handoff_dir)/$(1)_$(2)_%.sdc: $(handoff_dir)/$(1).def $(handoff_work)/$(1)_def_%.spef $(3) \
		$(call stamps,scripts/resolve_sdc.tcl scripts/handoff_common.tcl constraints/$(1).sdc constraints/$(1)_$(2).sdc)
	@mkdir -p $(handoff_work)
	LEVEL=$(1) MODE=$(2) CORNER=$$* $(HANDOFF_SESSION) scripts/resolve_sdc.tcl > $(handoff_work)/resolve_$(1)_$(2)_$$*.log 2>&1
endef
$(foreach mode,$(MODES),$(eval $(call resolve_constraints,pdc_chan,$(mode),)))
$(foreach mode,$(MODES),$(eval $(call resolve_constraints,pdc_top,$(mode),$(handoff_dir)/pdc_chan_%.lib)))

# Abstract and timing views of the top, one corner per session, the abstract with the slow one
top_view_inputs = $(handoff_dir)/pdc_top.odb $(call stamps,flow/abstract_top.tcl) $(layout_inputs)

$(handoff_dir)/pdc_top_slow.lib $(handoff_dir)/pdc_top.lef &: $(top_view_inputs) $(handoff_dir)/pdc_chan_slow.lib \
		$(handoff_work)/pdc_top_def_slow.spef $(handoff_dir)/pdc_top_func_slow.sdc
	@mkdir -p $(handoff_work)
	LEVEL=pdc_top CORNER=slow HANDOFF_THREADS=$(HANDOFF_THREADS) $(PNR) flow/abstract_top.tcl > $(handoff_work)/views_pdc_top_slow.log 2>&1

$(handoff_dir)/pdc_top_%.lib: $(top_view_inputs) $(handoff_dir)/pdc_chan_%.lib $(handoff_work)/pdc_top_def_%.spef \
		$(handoff_dir)/pdc_top_func_%.sdc
	@mkdir -p $(handoff_work)
	LEVEL=pdc_top CORNER=$* HANDOFF_THREADS=$(HANDOFF_THREADS) $(PNR) flow/abstract_top.tcl > $(handoff_work)/views_pdc_top_$*.log 2>&1

# Static timing of the handed-over top at every corner, outside the sign-off installation
handoff-readback: handoff
	READBACK_LAYOUT=$(top) READBACK_SIGNOFF=build/signoff/pdc_top_g140 python3 scripts/handoff_readback.py

ci:
	scripts/ci.sh

# Earlier releases, each signed off again from its release commit in a worktree under build/releases
# (make release-1.0, release-1.1, release-2.0, release-2.1, release-2.2, release-2.3 or release-2.4). The lock of that time is not part of the repository,
# so the lock check has nothing to compare there.
RELEASES = 1.0:ec66954 1.1:d9302b2 2.0:c8ff5b0 2.1:6ace1b0 2.2:6440fe2 2.3:431d7ac 2.4:ef49acc
release-%:
	@test -n "$(filter $*:%,$(RELEASES))" || (echo "no release $*; known: $(RELEASES)"; false)
	rm -rf build/releases/$*
	git worktree prune
	git worktree add --detach build/releases/$*/main $(patsubst $*:%,%,$(filter $*:%,$(RELEASES)))
	mkdir -p build/releases/$*/build
	ln -sfn ../build build/releases/$*/main/build
	$(MAKE) -C build/releases/$*/main signoff
