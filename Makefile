SHELL := /bin/bash
.SECONDEXPANSION:
.SECONDARY:
.DELETE_ON_ERROR:
.PHONY: FORCE

THREADS ?= 4
ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must point at the OpenROAD flow scripts' flow folder)
endif
LEVELS := slb_port slb_top

SDC_slb_port ?= flow/constraints/slb_port.func.sdc
SDC_slb_top ?= flow/constraints/slb_top.func.sdc

RTL_slb_port = $(sort $(wildcard rtl/common/*.sv rtl/port/*.sv))
RTL_slb_top = $(sort $(wildcard rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv))

# The top places the partition by its placed abstract, one Liberty file a corner
VIEWS_slb_port :=
VIEWS_slb_top := build/slb_port/views/slb_port.lef build/slb_port/views/slb_port_slow.lib

openroad = DESIGN=$(1) OUT=build/$(1) SDC=$(SDC_$(1)) THREADS=$(THREADS) BLOCK_VIEWS=build/slb_port/views \
  openroad -threads $(THREADS) -no_init -no_splash -exit -log build/$(1)/logs/$(2).log
TOOLS := $(shell yosys -V; openroad -version)
FLOW_LIB := flow/lib/flow.tcl flow/lib/platform.tcl flow/lib/margins.tcl

all: place report

-include mk/*.mk

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, whatever their dates
define stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ sha256sum $(filter-out FORCE,$^); echo '$(TOOLS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

build/%/1_synth.hash: $$(RTL_$$*) flow/lib/synth.tcl flow/lib/platform.tcl flow/$$*/setup.tcl FORCE
	$(stamp)

build/%/2_floorplan.hash: build/%/1_synth.v $$(SDC_$$*) $$(VIEWS_$$*) $(FLOW_LIB) flow/lib/scan_swap.tcl \
  flow/$$*/setup.tcl flow/$$*/floorplan.tcl flow/$$*/pins.tcl flow/$$*/pdn.tcl FORCE
	$(stamp)

build/%/3_global_place.hash: build/%/2_floorplan.odb $$(SDC_$$*) $$(VIEWS_$$*) $(FLOW_LIB) flow/lib/scan_stitch.tcl \
  flow/$$*/setup.tcl flow/$$*/pins.tcl flow/$$*/global_place.tcl FORCE
	$(stamp)

build/%/3_place.hash: build/%/3_global_place.odb $$(SDC_$$*) $$(VIEWS_$$*) $(FLOW_LIB) \
  flow/$$*/setup.tcl flow/$$*/detail_place.tcl FORCE
	$(stamp)

build/%/report.hash: build/%/3_place.odb $$(SDC_$$*) $$(VIEWS_$$*) $(FLOW_LIB) flow/lib/report.tcl \
  flow/lib/image.tcl FORCE
	$(stamp)

build/slb_port/views.hash: build/slb_port/3_place.odb $(SDC_slb_port) $(FLOW_LIB) flow/lib/views.tcl FORCE
	$(stamp)

# STAGES
build/%/1_synth.v: build/%/1_synth.hash
	DESIGN=$* OUT=build/$* TMPDIR=/tmp yosys -q -l build/$*/logs/1_synth.log -c flow/lib/synth.tcl

build/%/2_floorplan.odb: build/%/2_floorplan.hash
	$(call openroad,$*,2_floorplan) flow/$*/floorplan.tcl

build/%/3_global_place.odb: build/%/3_global_place.hash
	$(call openroad,$*,3_global_place) flow/$*/global_place.tcl

build/%/3_place.odb: build/%/3_place.hash
	$(call openroad,$*,3_place) flow/$*/detail_place.tcl

build/%/reports/place.rpt: build/%/report.hash
	$(call openroad,$*,report) flow/lib/report.tcl

build/%/place.png: build/%/report.hash
	QT_QPA_PLATFORM=offscreen $(call openroad,$*,image) -gui flow/lib/image.tcl

build/slb_port/views/slb_port_%.lib: build/slb_port/views.hash
	mkdir -p build/slb_port/views
	CORNER=$* $(call openroad,slb_port,views_$*) flow/lib/views.tcl

build/slb_port/views/slb_port.lef: $(foreach corner,slow typical fast,build/slb_port/views/slb_port_$(corner).lib)

# TARGETS
synth: $(foreach level,$(LEVELS),build/$(level)/1_synth.v)
floorplan: $(foreach level,$(LEVELS),build/$(level)/2_floorplan.odb)
place: $(foreach level,$(LEVELS),build/$(level)/3_place.odb)
report: $(foreach level,$(LEVELS),build/$(level)/reports/place.rpt build/$(level)/place.png)
port: build/slb_port/reports/place.rpt build/slb_port/place.png
top: build/slb_top/reports/place.rpt build/slb_top/place.png
views: $(VIEWS_slb_top)

# The landing check: the partition through global placement
ci-place: build/slb_port/3_global_place.odb

clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level))

.PHONY: all synth floorplan place report port top views ci-place clean
