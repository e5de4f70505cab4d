# HAND-OFF VIEWS
# GDS, abstract, timing views, netlist, parasitics and constraints of each
# level, gathered in build/handoff/LEVEL. Each view is read back once by the
# tool that consumes it, and a view that cannot be read fails its level.
HANDOFF := build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

HANDOFF_VIEWS = $(foreach view,.gds .lef .v $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef) \
  $(HANDOFF_MODES:%=.%.sdc),$(HANDOFF)/$(1)/$(1)$(view))
HANDOFF_CHECKS = $(foreach check,lef gds $(HANDOFF_CORNERS:%=lib_%) $(HANDOFF_CORNERS:%=spef_%) \
  $(HANDOFF_MODES:%=sdc_%),$(HANDOFF)/$(1)/readback/$(check).log)

build/handoff/%.done: $$(call HANDOFF_VIEWS,$$*) $$(call HANDOFF_CHECKS,$$*)
	touch $@

copy_view = mkdir -p $(@D); cp $< $@

# A check's log is kept only when the check passes
readback = set -o pipefail; mkdir -p $(@D); rm -f $@; $(1) 2>&1 | tee $@.run && mv $@.run $@

# The top's partitions link from the partition's own hand-off view
handoff_block_lib = $(if $(filter slb_top,$(1)),$(HANDOFF)/slb_port/slb_port_$(2).lib)
sta_check = LEVEL=$(1) CORNER=$(2) NETLIST=$(HANDOFF)/$(1)/$(1).v BLOCK_LIB=$(call handoff_block_lib,$(1),$(2)) \
  sta -no_splash -threads $(THREADS) -exit

# LAYOUT, ABSTRACT AND NETLIST
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: build/$(1)/final.gds
	$$(copy_view)

$(HANDOFF)/$(1)/$(1).lef: build/$(1)/views/$(1).lef
	$$(copy_view)

$(HANDOFF)/$(1)/$(1).v: build/$(1)/final.v
	$$(copy_view)

$(HANDOFF)/$(1)/readback/gds.log: $(HANDOFF)/$(1)/$(1).gds build/$(1)/final.def tests/handoff/gds.py
	$$(call readback,klayout -zz -rd gds_file=$$< -rd def_file=build/$(1)/final.def -r tests/handoff/gds.py)

$(HANDOFF)/$(1)/readback/lef.log: $(HANDOFF)/$(1)/$(1).lef build/$(1)/final.odb tests/handoff/lef.tcl
	$$(call readback,LEVEL=$(1) LEF=$$< ODB=build/$(1)/final.odb openroad -no_init -no_splash -exit tests/handoff/lef.tcl)
endef

# TIMING VIEWS AND PARASITICS
# The SPEF of a corner is written by the session that writes its Liberty view.
# ASAP7 has one extraction rule set, so the three hold the same wires.
define handoff_corner
build/$(1)/views/$(1)_$(2).spef: build/$(1)/views/$(1)_$(2).lib ;

$(HANDOFF)/$(1)/$(1)_$(2).lib: build/$(1)/views/$(1)_$(2).lib
	$$(copy_view)

$(HANDOFF)/$(1)/$(1)_$(2).spef: build/$(1)/views/$(1)_$(2).spef
	$$(copy_view)

$(HANDOFF)/$(1)/readback/lib_$(2).log: $(HANDOFF)/$(1)/$(1)_$(2).lib $(HANDOFF)/$(1)/$(1).v \
  $(call handoff_block_lib,$(1),$(2)) tests/handoff/netlist.tcl tests/handoff/liberty.tcl
	$$(call readback,LIB=$$< $(call sta_check,$(1),$(2)) tests/handoff/liberty.tcl)

$(HANDOFF)/$(1)/readback/spef_$(2).log: $(HANDOFF)/$(1)/$(1)_$(2).spef $(HANDOFF)/$(1)/$(1).v \
  $(call handoff_block_lib,$(1),$(2)) tests/handoff/netlist.tcl tests/handoff/spef.tcl
	$$(call readback,SPEF=$$< $(call sta_check,$(1),$(2)) tests/handoff/spef.tcl)
endef

# CONSTRAINTS
# Written from the routed level, so that the reference pins of the port
# budgets are named in the file
define handoff_mode
build/$(1)/views/$(1).$(2).sdc: build/$(1)/views/$(1)_slow.lib flow/constraints/$(1).$(2).sdc flow/lib/handoff_sdc.tcl \
  $(VIEWS_$(1))
	MODE=$(2) $$(call openroad,$(1),handoff_sdc_$(2)) flow/lib/handoff_sdc.tcl

$(HANDOFF)/$(1)/$(1).$(2).sdc: build/$(1)/views/$(1).$(2).sdc
	$$(copy_view)

$(HANDOFF)/$(1)/readback/sdc_$(2).log: $(HANDOFF)/$(1)/$(1).$(2).sdc $(HANDOFF)/$(1)/$(1).v \
  $(call handoff_block_lib,$(1),slow) tests/handoff/netlist.tcl tests/handoff/sdc.tcl
	$$(call readback,SDC=$$< $(call sta_check,$(1),slow) tests/handoff/sdc.tcl)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(level),$(corner)))))
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(level),$(mode)))))
