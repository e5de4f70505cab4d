SHELL := /bin/bash
.SECONDEXPANSION:
.SECONDARY:
.DELETE_ON_ERROR:
.PHONY: FORCE

THREADS ?= 4
PYTHON_EXE ?= python3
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
VIEWS_slb_top := build/slb_port/views/slb_port.lef build/slb_port/views/slb_port_slow.lib \
  build/slb_port/views/slb_port_fast.lib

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

build/%/4_cts.hash: build/%/3_place.odb $$(SDC_$$*) $$(VIEWS_$$*) $(FLOW_LIB) flow/$$*/setup.tcl flow/$$*/clock.tcl \
  $$(wildcard flow/$$*/scan_regions.tcl) FORCE
	$(stamp)

# A level may have a global route script of its own
route_script = $(or $(wildcard flow/$(1)/global_route.tcl),flow/lib/global_route.tcl)

build/%/5_global_route.hash: build/%/4_cts.odb $$(SDC_$$*) $$(VIEWS_$$*) $(FLOW_LIB) flow/$$*/setup.tcl \
  $$(call route_script,$$*) FORCE
	$(stamp)

# and a detailed route script of its own
droute_script = $(or $(wildcard flow/$(1)/detail_route.tcl),flow/lib/detail_route.tcl)

# and a pilot route, whose extraction that script then reads
pilot_script = $(wildcard flow/$(1)/pilot_route.tcl)
pilot_spef = $(if $(call pilot_script,$(1)),build/$(1)/5_pilot.spef)

build/%/5_pilot.hash: build/%/5_global_route.odb $$(SDC_$$*) $$(VIEWS_$$*) $(FLOW_LIB) flow/$$*/setup.tcl \
  $$(call pilot_script,$$*) FORCE
	$(stamp)

build/%/5_route.hash: build/%/5_global_route.odb $$(call pilot_spef,$$*) $$(SDC_$$*) $$(VIEWS_$$*) $(FLOW_LIB) \
  flow/$$*/setup.tcl $$(call droute_script,$$*) FORCE
	$(stamp)

# and an ECO on its routed database, repaired on that database's extraction,
# which the final stage then starts from
eco_scripts = $(wildcard flow/$(1)/eco_repair.tcl flow/$(1)/eco_route.tcl)
routed_stage = $(if $(call eco_scripts,$(1)),5_eco,5_route)

build/%/5_eco_repair.hash: build/%/5_route.odb $$(SDC_$$*) $$(VIEWS_$$*) $(FLOW_LIB) flow/$$*/setup.tcl \
  flow/$$*/eco_repair.tcl FORCE
	$(stamp)

build/%/5_eco.hash: build/%/5_eco_repair.odb $$(SDC_$$*) $$(VIEWS_$$*) $(FLOW_LIB) flow/$$*/setup.tcl \
  flow/$$*/eco_route.tcl FORCE
	$(stamp)

build/%/final.hash: build/%/$$(call routed_stage,$$*).odb $$(SDC_$$*) $$(VIEWS_$$*) $(FLOW_LIB) \
  flow/$$*/setup.tcl flow/lib/final.tcl FORCE
	$(stamp)

build/%/gds.hash: build/%/final.def $$(GDS_$$*) FORCE
	$(stamp)

build/%/report.hash: build/%/3_place.odb $$(SDC_$$*) $$(VIEWS_$$*) $(FLOW_LIB) flow/lib/report.tcl \
  flow/lib/image.tcl FORCE
	$(stamp)

build/%/views.hash: build/%/final.odb $$(SDC_$$*) $$(VIEWS_$$*) $(FLOW_LIB) flow/lib/views.tcl FORCE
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

build/%/4_cts.odb: build/%/4_cts.hash
	$(call openroad,$*,4_cts) flow/$*/clock.tcl

build/%/5_global_route.odb: build/%/5_global_route.hash
	$(call openroad,$*,5_global_route) $(call route_script,$*)

build/%/5_pilot.spef: build/%/5_pilot.hash
	$(call openroad,$*,5_pilot) flow/$*/pilot_route.tcl

build/%/5_route.odb: build/%/5_route.hash
	$(call openroad,$*,5_route) $(call droute_script,$*)

build/%/5_eco_repair.odb: build/%/5_eco_repair.hash
	$(call openroad,$*,5_eco_repair) flow/$*/eco_repair.tcl

build/%/5_eco.odb: build/%/5_eco.hash
	$(call openroad,$*,5_eco) flow/$*/eco_route.tcl

build/%/final.odb build/%/final.def build/%/final.v: build/%/final.hash
	ROUTED=$(call routed_stage,$*) $(call openroad,$*,final) flow/lib/final.tcl

# The fakeram macros have no layout in the kit, so their cells stay empty
build/%/final.gds: build/%/gds.hash
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output build/$*/klayout.lyt --reference-dir build/$* \
	  --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(LEFS_$*)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$* -rd in_def=build/$*/final.def \
	  -rd in_files="$(GDS_$*)" -rd seal_file= -rd out_file=build/$*/final.gds \
	  -rd tech_file=build/$*/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > build/$*/logs/gds.log 2>&1 || { tail -20 build/$*/logs/gds.log; exit 1; }
	! grep -E '^\[(ERROR|WARNING)\]' build/$*/logs/gds.log | grep -v "LEF Cell 'fakeram.*' ignored. Matches GDS_ALLOW_EMPTY."

build/%/reports/place.rpt: build/%/report.hash
	$(call openroad,$*,report) flow/lib/report.tcl

build/%/place.png: build/%/report.hash
	QT_QPA_PLATFORM=offscreen $(call openroad,$*,image) -gui flow/lib/image.tcl

build/%/final.png: build/%/final.odb flow/lib/image.tcl
	STAGE=final QT_QPA_PLATFORM=offscreen $(call openroad,$*,image_final) -gui flow/lib/image.tcl

# The README's picture: partitions, macros, cell density and the clock trunk
build/%/summary.png: build/%/final.odb flow/lib/image_summary.tcl
	STAGE=final QT_QPA_PLATFORM=offscreen $(call openroad,$*,image_summary) -gui flow/lib/image_summary.tcl

build/%/reports/final.rpt: build/%/final.odb flow/lib/report.tcl
	STAGE=final $(call openroad,$*,report_final) flow/lib/report.tcl

# The sign-off configuration takes the top's bump feed points from the floorplan
signoff/slb_top.power.toml: build/slb_top/2_floorplan.odb
	cp build/slb_top/power.toml $@

# TIMING VIEWS AND ABSTRACTS
# One corner a session. The top's views are hand-off views only.
define level_views
build/$(1)/views/$(1)_%.lib: build/$(1)/views.hash
	mkdir -p build/$(1)/views
	CORNER=$$* $$(call openroad,$(1),views_$$*) flow/lib/views.tcl

build/$(1)/views/$(1).lef: $(foreach corner,slow typical fast,build/$(1)/views/$(1)_$(corner).lib)
endef
$(foreach level,$(LEVELS),$(eval $(call level_views,$(level))))

# The top's early check in CI reads views of the placed partition
build/slb_port/placed_views.hash: build/slb_port/3_place.odb $(SDC_slb_port) $(FLOW_LIB) flow/lib/views.tcl FORCE
	$(stamp)

build/slb_port/placed_views/slb_port_%.lib: build/slb_port/placed_views.hash
	mkdir -p build/slb_port/placed_views
	STAGE=3_place VIEWS_DIR=build/slb_port/placed_views CORNER=$* \
	  $(call openroad,slb_port,placed_views_$*) flow/lib/views.tcl

build/slb_port/placed_views/slb_port.lef: \
  $(foreach corner,slow typical fast,build/slb_port/placed_views/slb_port_$(corner).lib)

# LAYOUT VIEWS FOR GDS
CELL_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEFS := $(foreach macro,fakeram7_256x256 fakeram7_256x32 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
LEFS_slb_port :=
LEFS_slb_top := $(MACRO_LEFS) build/slb_port/views/slb_port.lef
GDS_slb_port := $(CELL_GDS)
GDS_slb_top := $(CELL_GDS) build/slb_port/final.gds

# TARGETS
synth: $(foreach level,$(LEVELS),build/$(level)/1_synth.v)
floorplan: $(foreach level,$(LEVELS),build/$(level)/2_floorplan.odb)
place: $(foreach level,$(LEVELS),build/$(level)/3_place.odb)
report: $(foreach level,$(LEVELS),build/$(level)/reports/place.rpt build/$(level)/place.png)
port: build/slb_port/reports/place.rpt build/slb_port/place.png
top: build/slb_top/reports/place.rpt build/slb_top/place.png
views: $(VIEWS_slb_top)
handoff: $(foreach level,$(LEVELS),build/handoff/$(level).done)
route: $(foreach level,$(LEVELS),build/$(level)/final.odb build/$(level)/final.gds)
port-route: build/slb_port/final.odb build/slb_port/final.gds

# The landing check: the partition through global placement
ci-place: build/slb_port/3_global_place.odb

clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level))

.PHONY: all synth floorplan place report port top views handoff route port-route ci-place clean
