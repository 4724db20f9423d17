# Chiemsee-PDC implementation flow

include tools/flow.mk

CHAN_FILES ?= rtl/chan/pdc_chan.f
TOP_FILES ?= rtl/top/pdc_top.f
CORNERS = slow fast typ
GDS_PYTHON ?= $(PYTHON_EXE)

chan = build/pdc_chan
top = build/pdc_top
ECO = eco1
eco = build/pdc_top_$(ECO)
eco_src = build/$(ECO)/src
sources = $(shell sed -e 's|//.*||' -e 's|\#.*||' -e '/^[-+]/d' $(1) 2>/dev/null)

# A stage depends on the content of its inputs, not their dates: each input has a stamp that is
# rewritten only when the input's checksum changes.
stamps = $(patsubst %,build/stamp/%.sha,$(1))

build/stamp/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

FORCE:

# Every layout stage reads the common settings and the constraints of its level
layout_inputs = $(call stamps,flow/common.tcl $(wildcard constraints/*.sdc))

.PHONY: all synth place route gds views equiv early images clean FORCE \
	model-test function floorplan-check scan-sim xcheck tm2 flat proof antenna-strict check-faults signoff handoff ci
.SECONDARY:
.DELETE_ON_ERROR:
all: place

synth: $(chan)/synth.v $(top)/synth.v
place: $(chan)/placed.def $(top)/placed.def
route: $(chan)/final.def $(top)/final.def
gds: $(chan)/final.gds $(top)/final.gds
views: $(foreach corner,$(CORNERS),$(chan)/pdc_chan_$(corner).lib) $(chan)/pdc_chan.lef
images: doc/img/pdc_chan.png doc/img/pdc_top.png doc/img/pdc_top_$(ECO).png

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

build/%/placed.odb build/%/placed.def: build/%/stitched.odb $(call stamps,flow/place.tcl) $(layout_inputs)
	LEVEL=$* PLACE_STEP=detail $(PNR) flow/place.tcl > build/$*/placed.log 2>&1

build/%/cts.odb: build/%/placed.odb $(call stamps,flow/cts.tcl) $(layout_inputs)
	LEVEL=$* $(PNR) flow/cts.tcl > build/$*/cts.log 2>&1

build/%/grt.odb: build/%/cts.odb $(call stamps,flow/global_route.tcl) $(layout_inputs)
	LEVEL=$* $(PNR) flow/global_route.tcl > build/$*/grt.log 2>&1

build/%/final.odb build/%/final.def build/%/final.v &: build/%/grt.odb $(call stamps,flow/detail_route.tcl) $(layout_inputs)
	LEVEL=$* $(PNR) flow/detail_route.tcl > build/$*/route.log 2>&1

# GDS with the layouts of the cells, the memories and, at the top, the partition
build/%/final.gds: build/%/final.def $(call stamps,flow/gds.py)
	$(GDS_PYTHON) flow/gds.py $* > build/$*/gds.log 2>&1

$(top)/final.gds: $(chan)/final.gds $(chan)/pdc_chan.lef

# The top is laid out round the views of the routed partition
$(top)/floorplan.odb: $(chan)/pdc_chan.lef $(foreach corner,$(CORNERS),$(chan)/pdc_chan_$(corner).lib)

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

# Early sign-off on the placed levels
early: $(chan)/placed.def $(top)/placed.def
	$(SIGNOFF) run signoff/pdc_chan.toml --early $(chan)/placed.def --out build/signoff_chan_early
	$(SIGNOFF) run signoff/pdc_top.toml --early $(top)/placed.def --out build/signoff_top_early

clean:
	rm -rf $(chan) $(top)

# Own checks of the project
model-test:
	python3 -m pytest -q model

function:
	$(SIGNOFF) run signoff/pdc_chan.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_chan_function
	$(SIGNOFF) run signoff/pdc_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_top_function

floorplan-check: $(chan)/placed.def $(top)/placed.def
	FP_LEVEL=pdc_chan openroad -exit -no_init scripts/check_floorplan.tcl
	FP_LEVEL=pdc_top openroad -exit -no_init scripts/check_floorplan.tcl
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

# Proof that the normalizer's sign bit 21 is never set
proof:
	bash tests/proofs/run_normalize_sign.sh

# The stricter antenna deck on the top's GDS, outside sign-off (about 18 minutes on one core)
antenna-strict: $(top)/final.gds
	scripts/strict_antenna.sh $(top)/final.gds

# Each own check must fail on a broken copy of its input
check-faults: $(chan)/final.def $(top)/final.def $(chan)/pdc_chan.lef
	tclsh tests/check_floorplan/run_faults.tcl
	python3 tests/faults/scan_faults.py
	bash tests/faults/xcheck_faults.sh
	$(GDS_PYTHON) tests/faults/tm2_spacing_fault.py
	$(GDS_PYTHON) tests/faults/strict_antenna_fault.py

# Whole sign-off of both levels, partition first, then the project's own checks
# Every layout, the ECO's included, is built before the first sign-off run, so that no sign-off reads
# a file that a later step rebuilds. After a fresh build, the first later make call that reaches the
# ECO's prerequisites has taken the synthesis of 1.0 as out of date once, for no reason that make's
# debug output gives, and built everything again (the same layouts, but a GDS differs in its date);
# the second call settles that before any sign-off, and the third must find nothing to do.
SIGNOFF_JOBS ?= 8
signoff:
	$(MAKE) route gds views eco
	$(MAKE) route gds views eco
	@sha256sum $(chan)/final.gds $(top)/final.gds $(eco)/final.gds > build/signoff_layouts.sha
	$(MAKE) route gds views eco
	sha256sum -c --quiet build/signoff_layouts.sha
	$(SIGNOFF) run signoff/pdc_chan.toml -j $(SIGNOFF_JOBS) --out build/signoff/pdc_chan
	$(SIGNOFF) run signoff/pdc_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/pdc_top
	$(MAKE) equiv floorplan-check scan-sim xcheck tm2 flat check-faults
	$(MAKE) eco-signoff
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
handoff_records = $(addprefix $(handoff_dir)/,budgets.rst signoff-pdc_chan.rst signoff-pdc_top.rst \
	signoff-pdc_top-$(ECO).rst signoff.csv)
handoff_files = $(handoff_layouts) $(handoff_views) $(handoff_netlists) $(handoff_sources) $(handoff_resolved) \
	$(handoff_records)

# Copies, each with the file it was taken from, for the manifest's check that none changed meanwhile
# Release 1.1 hands over the top of its ECO beside the partition of 1.0.
layout_of = $(if $(filter pdc_top,$(1)),$(eco),build/$(1))
handoff_copies = $(foreach level,$(LEVELS),$(foreach kind,odb def gds,$(handoff_dir)/$(level).$(kind)=$(call layout_of,$(level))/final.$(kind))) \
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

# Copies of the layouts, the partition's views and the committed files
$(handoff_dir)/pdc_top.odb: $(eco)/final.odb
	@mkdir -p $(@D)
	cp $< $@

$(handoff_dir)/pdc_top.def: $(eco)/final.def
	@mkdir -p $(@D)
	cp $< $@

$(handoff_dir)/pdc_top.gds: $(eco)/final.gds
	@mkdir -p $(@D)
	cp $< $@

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

# ECO 1 (release 1.1) on the routed top of 1.0
# The frozen sources are copied with the ECO's patches applied, the patched RTL is synthesized with the
# settings of 1.0, and the stage flow/eco.tcl adds the changed cones to the routed top.
eco_sources = $(wildcard rtl/*/*.sv rtl/*/*.f model/*.py tb/*.sv tests/*.py) $(wildcard eco/$(ECO)/*.patch)

$(eco_src)/rtl/top/pdc_top.f build/$(ECO)/pdc_top.f &: $(call stamps,$(eco_sources) scripts/eco_apply.sh)
	scripts/eco_apply.sh $(ECO)

$(eco)/synth.v: build/$(ECO)/pdc_top.f $(chan)/pdc_chan_slow.lib $(call stamps,tools/synth.tcl constraints/pdc_top.sdc constraints/pdc_top_func.sdc)
	@mkdir -p $(@D)
	$(call synthesize,pdc_top,build/$(ECO)/pdc_top.f,$(eco)) > $(@D)/synth.log 2>&1

eco_libraries = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib) \
	$(chan)/pdc_chan_slow.lib

$(eco)/patch.tcl: $(eco)/synth.v $(top)/synth.v $(top)/final.v $(call stamps,scripts/eco_patch.py)
	python3 scripts/eco_patch.py --old $(top)/synth.v --new $(eco)/synth.v --routed $(top)/final.v \
		$(addprefix --lib ,$(eco_libraries)) --top pdc_top --prefix $(ECO)_ --tcl $@ --report $(eco)/patch.txt

build/stamp/$(eco)/patch.tcl.sha: $(eco)/patch.tcl

$(eco)/final.odb $(eco)/final.def $(eco)/final.v &: $(top)/final.odb $(call stamps,$(eco)/patch.tcl flow/eco.tcl) $(layout_inputs)
	LEVEL=pdc_top ECO=$(ECO) $(PNR) flow/eco.tcl > $(eco)/eco.log 2>&1

# The GDS is streamed by the script of 1.0, in a folder whose build/pdc_top is the ECO's
$(eco)/final.gds: $(eco)/final.def $(chan)/final.gds $(chan)/pdc_chan.lef $(call stamps,flow/gds.py)
	@mkdir -p build/$(ECO)/layout/build
	ln -sfn ../../../pdc_top_$(ECO) build/$(ECO)/layout/build/pdc_top
	ln -sfn ../../../pdc_chan build/$(ECO)/layout/build/pdc_chan
	cd build/$(ECO)/layout && $(GDS_PYTHON) $(CURDIR)/flow/gds.py pdc_top > $(CURDIR)/$(eco)/gds.log 2>&1

doc/img/pdc_top_$(ECO).png: $(eco)/final.def $(call stamps,flow/image.tcl) $(layout_inputs)
	@mkdir -p build/$(ECO)/layout/build build/$(ECO)/layout/doc/img
	ln -sfn ../../../pdc_top_$(ECO) build/$(ECO)/layout/build/pdc_top
	ln -sfn ../../../pdc_chan build/$(ECO)/layout/build/pdc_chan
	ln -sfn $(CURDIR)/flow build/$(ECO)/layout/flow
	cd build/$(ECO)/layout && LEVEL=pdc_top $(VIEWER) flow/image.tcl > $(CURDIR)/$(eco)/image.log 2>&1
	cp build/$(ECO)/layout/doc/img/pdc_top.png $@

.PHONY: eco eco-route eco-equiv eco-signoff eco-checks handoff-readback
eco: $(eco)/final.gds
eco-route: $(eco)/final.def

# Equivalence of the ECO's routed netlist with the patched RTL
eco-equiv: $(eco)/final.v
	$(EQUIV) pdc_top build/$(ECO)/pdc_top.f $(eco)/final.v pdc_top_$(ECO) > $(eco)/equiv.log 2>&1 || (tail -3 $(eco)/equiv.log; false)
	@grep -h Verdict $(eco)/equiv.log | sed 's/.*Verdict: //' | cut -c1-60

# Own checks of the ECO top, after its sign-off run
eco-checks: $(eco)/final.gds
	FP_LEVEL=pdc_top FP_DEF=$(eco)/final.def FP_SKIP=utilization openroad -exit -no_init scripts/check_floorplan.tcl
	python3 scripts/scan_shift_sim.py pdc_top --def $(eco)/final.def --work build/scan_sim/pdc_top_$(ECO)
	scripts/xcheck_reset.sh --rtl $(eco_src) pdc_top
	$(GDS_PYTHON) scripts/check_tm2_spacing.py $(eco)/final.gds --cell pdc_top
	FLAT_OUT=build/flat_$(ECO) FLAT_TOP_SIGNOFF=build/signoff/pdc_top_$(ECO) FLAT_TOP_DEF=$(eco)/final.def \
		scripts/flat_timing.sh
	bash tests/faults/eco_equiv_fault.sh
	bash tests/proofs/run_highpass_eco1.sh
	bash tests/proofs/run_highpass_eco1.sh --broken

eco-signoff: $(eco)/final.gds $(eco)/synth.v
	$(SIGNOFF) run signoff/pdc_top_$(ECO).toml -j $(SIGNOFF_JOBS) --out build/signoff/pdc_top_$(ECO)
	$(MAKE) eco-equiv eco-checks

# Static timing of the handed-over top at every corner, outside the sign-off installation
handoff-readback: handoff
	READBACK_LAYOUT=$(eco) READBACK_SIGNOFF=build/signoff/pdc_top_$(ECO) python3 scripts/handoff_readback.py

ci:
	scripts/ci.sh
