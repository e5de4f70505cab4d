# UNIT SIZES
# The top synthesised again with its hierarchy kept, so that each unit is
# counted on its own, beside the flow's flattened synthesis
UNITS_BUILD := build/units

$(UNITS_BUILD)/synth.hash: $(RTL_slb_top) flow/lib/synth_units.tcl flow/lib/platform.tcl flow/slb_top/setup.tcl FORCE
	$(stamp)

$(UNITS_BUILD)/reports/stat.json: $(UNITS_BUILD)/synth.hash
	DESIGN=slb_top OUT=$(UNITS_BUILD) TMPDIR=/tmp yosys -q -l $(UNITS_BUILD)/logs/synth.log -c flow/lib/synth_units.tcl

$(UNITS_BUILD)/slb_top_units.rst: $(UNITS_BUILD)/reports/stat.json build/slb_top/1_synth.v flow/lib/unit_sizes.py
	rm -f $@
	$(PYTHON_EXE) flow/lib/unit_sizes.py $(UNITS_BUILD)/reports/stat.json build/slb_top/reports/synth_stat.txt -o $@

unit-sizes: $(UNITS_BUILD)/slb_top_units.rst
	cat $<

.PHONY: unit-sizes
