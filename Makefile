# Chiemsee-PDC implementation flow

include tools/flow.mk

CHAN_FILES ?= rtl/chan/pdc_chan.f
TOP_FILES ?= rtl/top/pdc_top.f
CORNERS = slow fast typ
GDS_PYTHON ?= $(PYTHON_EXE)

chan = build/pdc_chan
top = build/pdc_top
sources = $(shell sed -e 's|//.*||' -e 's|\#.*||' -e '/^[-+]/d' $(1) 2>/dev/null)

.PHONY: all synth place route gds views equiv early images clean
.SECONDARY:
.DELETE_ON_ERROR:
all: place

synth: $(chan)/synth.v $(top)/synth.v
place: $(chan)/placed.def $(top)/placed.def
route: $(chan)/final.def $(top)/final.def
gds: $(chan)/final.gds $(top)/final.gds
views: $(foreach corner,$(CORNERS),$(chan)/pdc_chan_$(corner).lib) $(chan)/pdc_chan.lef
images: doc/img/pdc_chan.png doc/img/pdc_top.png

# Synthesis
$(chan)/synth.v: $(CHAN_FILES) $(call sources,$(CHAN_FILES)) tools/synth.tcl constraints/pdc_chan.sdc constraints/pdc_chan_func.sdc
	@mkdir -p $(@D)
	$(call synthesize,pdc_chan,$(CHAN_FILES)) > $(@D)/synth.log 2>&1

$(top)/synth.v: $(TOP_FILES) $(call sources,$(TOP_FILES)) tools/synth.tcl constraints/pdc_top.sdc constraints/pdc_top_func.sdc $(chan)/pdc_chan_slow.lib
	@mkdir -p $(@D)
	$(call synthesize,pdc_top,$(TOP_FILES)) > $(@D)/synth.log 2>&1

# Layout stages, each with its database and DEF
build/%/floorplan.odb: build/%/synth.v flow/common.tcl flow/floorplan.tcl
	LEVEL=$* $(PNR) flow/floorplan.tcl > build/$*/floorplan.log 2>&1

build/%/scan_swap.odb: build/%/floorplan.odb flow/scan_swap.tcl
	LEVEL=$* $(PNR) flow/scan_swap.tcl > build/$*/scan_swap.log 2>&1

build/%/pdn.odb: build/%/scan_swap.odb flow/pdn.tcl
	LEVEL=$* $(PNR) flow/pdn.tcl > build/$*/pdn.log 2>&1

build/%/global.odb: build/%/pdn.odb flow/place.tcl
	LEVEL=$* PLACE_STEP=global $(PNR) flow/place.tcl > build/$*/global.log 2>&1

build/%/stitched.odb: build/%/global.odb flow/scan_stitch.tcl
	LEVEL=$* $(PNR) flow/scan_stitch.tcl > build/$*/stitched.log 2>&1

build/%/placed.odb build/%/placed.def: build/%/stitched.odb flow/place.tcl
	LEVEL=$* PLACE_STEP=detail $(PNR) flow/place.tcl > build/$*/placed.log 2>&1

build/%/cts.odb: build/%/placed.odb flow/cts.tcl
	LEVEL=$* $(PNR) flow/cts.tcl > build/$*/cts.log 2>&1

build/%/grt.odb: build/%/cts.odb flow/global_route.tcl
	LEVEL=$* $(PNR) flow/global_route.tcl > build/$*/grt.log 2>&1

build/%/final.odb build/%/final.def build/%/final.v &: build/%/grt.odb flow/detail_route.tcl
	LEVEL=$* $(PNR) flow/detail_route.tcl > build/$*/route.log 2>&1

# GDS with the layouts of the cells, the memories and, at the top, the partition
build/%/final.gds: build/%/final.def flow/gds.py
	$(GDS_PYTHON) flow/gds.py $* > build/$*/gds.log 2>&1

$(top)/final.gds: $(chan)/final.gds $(chan)/pdc_chan.lef

# The top is laid out round the views of the routed partition
$(top)/floorplan.odb: $(chan)/pdc_chan.lef $(foreach corner,$(CORNERS),$(chan)/pdc_chan_$(corner).lib)

$(chan)/pdc_chan_slow.lib $(chan)/pdc_chan.lef &: $(chan)/final.odb flow/views.tcl
	LEVEL=pdc_chan CORNER=slow $(PNR) flow/views.tcl > $(chan)/views_slow.log 2>&1

$(chan)/pdc_chan_%.lib: $(chan)/final.odb flow/views.tcl
	LEVEL=pdc_chan CORNER=$* $(PNR) flow/views.tcl > $(chan)/views_$*.log 2>&1

# Equivalence of the routed netlists with the RTL
equiv: $(chan)/final.v $(top)/final.v
	$(EQUIV) pdc_chan $(CHAN_FILES) > $(chan)/equiv.log 2>&1 || (tail -3 $(chan)/equiv.log; false)
	$(EQUIV) pdc_top $(TOP_FILES) > $(top)/equiv.log 2>&1 || (tail -3 $(top)/equiv.log; false)
	@grep -h Verdict $(chan)/equiv.log $(top)/equiv.log | sed 's/.*Verdict: //' | cut -c1-60

# Pictures of the routed levels
doc/img/%.png: build/%/final.def flow/image.tcl
	@mkdir -p $(@D)
	LEVEL=$* $(VIEWER) flow/image.tcl > build/$*/image.log 2>&1

# Early sign-off on the placed levels
early: $(chan)/placed.def $(top)/placed.def
	$(SIGNOFF) run signoff/pdc_chan.toml --early $(chan)/placed.def --out build/signoff_chan_early
	$(SIGNOFF) run signoff/pdc_top.toml --early $(top)/placed.def --out build/signoff_top_early

clean:
	rm -rf $(chan) $(top)
