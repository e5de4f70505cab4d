# PROJECT TARGETS
# The targets that signoff does not measure, each printed as a FIGURE line and
# failing the run when it misses. Flat runs read both routed netlists with
# their parasitics, one corner and one mode a session.
FLAT_BUILD := build/flat
FLAT_INPUTS := build/slb_top/final.v build/slb_port/final.v build/slb_top/final.spef build/slb_port/final.spef \
  tests/flat/load.tcl tests/targets/figure.tcl
FLAT_CORNERS := slow fast
FLAT_MODES := func shift
REPORT_CORNERS := slow typical fast
sta_run = sta -no_splash -threads $(THREADS) -exit

build/%/final.spef: build/%/final.odb flow/lib/spef.tcl
	$(call openroad,$*,spef) flow/lib/spef.tcl

# FLAT TIMING AND CLOCK TARGETS
# The clock figures are taken in the function mode run at the slow corner
$(FLAT_BUILD)/timing_%.log: $(FLAT_INPUTS) tests/flat/flat_timing.tcl flow/constraints/slb_top.$$(word 1,$$(subst _, ,$$*)).sdc
	mkdir -p $(@D)
	set -o pipefail; MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) OUT=$(FLAT_BUILD) \
	  $(sta_run) tests/flat/flat_timing.tcl 2>&1 | tee $@.run
	mv $@.run $@

flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/timing_$(mode)_$(corner).log))

clock-targets: $(FLAT_BUILD)/timing_func_slow.log

# TRUNK LATENCY REPORT
# One corner a session, in function mode. trunk-doc puts the report into doc/,
# where it is committed with its generator named in it.
$(FLAT_BUILD)/trunk_latency_%.rpt: $(FLAT_INPUTS) tests/flat/trunk_report.tcl flow/constraints/slb_top.func.sdc
	mkdir -p $(@D)
	set -o pipefail; MODE=func CORNER=$* OUT=$(FLAT_BUILD) $(sta_run) tests/flat/trunk_report.tcl 2>&1 \
	  | tee $(FLAT_BUILD)/trunk_latency_$*.log

build/reports/trunk_latency.rpt: $(foreach corner,$(REPORT_CORNERS),$(FLAT_BUILD)/trunk_latency_$(corner).rpt)
	mkdir -p $(@D)
	cat $^ > $@

trunk-report: build/reports/trunk_latency.rpt

trunk-doc: build/reports/trunk_latency.rpt
	cp $< doc/trunk_latency.rpt

# LAYOUT AND IR DROP
floorplan-targets: build/slb_port/final.odb build/slb_top/final.odb build/slb_port/2_floorplan.odb build/slb_top/2_floorplan.odb
	openroad -threads $(THREADS) -no_init -no_splash -exit tests/targets/layout.tcl

# Reads the figures of each level's last signoff run, which make does not build
ir-split: build/signoff/slb_port/report.json build/signoff/slb_top/report.json
	tclsh tests/targets/ir_split.tcl

.PHONY: flat-timing clock-targets trunk-report trunk-doc floorplan-targets ir-split
