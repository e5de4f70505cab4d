# SCAN SHIFT
# Each level's routed netlist is shifted through every chain that the level
# stitches. The top's partitions are black boxes, so its run covers chains 8
# and 9 only.
SCAN_BUILD := build/scan
SCAN_THREADS := 2
STDCELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
COMBINATIONAL_MODELS := $(sort $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(STDCELL_DIR)/asap7sc7p5t_$(group)_RVT_TT_*.v)))
SEQUENTIAL_MODELS := tests/scan/SDFHx1_ASAP7_75t_R.sv tests/scan/DFFHQNx1_ASAP7_75t_R.sv \
  tests/scan/DFFASRHQNx1_ASAP7_75t_R.sv tests/wake/ICGx1_ASAP7_75t_R.sv
SCAN_MODELS := $(COMBINATIONAL_MODELS) $(SCAN_BUILD)/cells_L.v $(SCAN_BUILD)/cells_SL.v $(SCAN_BUILD)/sequential.v
SCAN_SOURCES_slb_port := $(SCAN_BUILD)/slb_port.v
SCAN_SOURCES_slb_top := $(SCAN_BUILD)/slb_top.v $(SCAN_BUILD)/slb_port_blackbox.v \
  $(sort $(wildcard model/fakeram7_*.v))

# CELL MODELS
# The kit has behavioural models for RVT only. The other flavours have the
# same function, so their models are the RVT ones renamed.
$(SCAN_BUILD)/cells_%.v: $(COMBINATIONAL_MODELS)
	mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# The kit's flip-flop and clock gate models are built on UDPs, which Verilator
# cannot compile. Our own models stand in, renamed for every size and flavour.
$(SCAN_BUILD)/sequential.v: $(SEQUENTIAL_MODELS)
	mkdir -p $(@D)
	for flavour in L R SL; do \
	  for size in 1 2 3 4; do \
	    sed -E "s/x1_ASAP7_75t_R\b/x$${size}_ASAP7_75t_$$flavour/" $^; \
	  done; \
	done > $@

# NETLISTS AND CHAIN LENGTHS
# The netlist rule first brings the level's routed database up to date, so do not
# run this while another make is building the same level.
$(SCAN_BUILD)/%.v $(SCAN_BUILD)/%.chains: build/%/final.odb tests/scan/chains.tcl flow/$$*/setup.tcl
	mkdir -p $(SCAN_BUILD)
	LEVEL=$* ODB=$< OUT=$(SCAN_BUILD) openroad -threads $(SCAN_THREADS) -no_init -no_splash -exit \
	  -log $(SCAN_BUILD)/$*_chains.log tests/scan/chains.tcl

# Ports only, so the top's chains 0 to 7 end at the partition pins
$(SCAN_BUILD)/slb_port_blackbox.v: $(SCAN_BUILD)/slb_port.v
	sed -n '1,/^$$/p' $< > $@
	echo endmodule >> $@

# SIMULATION
# Verilator folds the constant scan enable into every flop, so only the
# chains, the clock gates and the clock buffers are left to simulate
$(SCAN_BUILD)/%_obj/shift: tests/scan/%_scan_tb.sv tests/scan/scan_chain_check.sv $$(SCAN_SOURCES_$$*) $(SCAN_MODELS)
	verilator --binary --timing -j $(SCAN_THREADS) --top-module $*_scan_tb -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-SPECIFYIGN -Mdir $(@D) -o shift $^ > $(SCAN_BUILD)/$*_verilator.log 2>&1 \
	  || { tail -n 30 $(SCAN_BUILD)/$*_verilator.log; exit 1; }

$(SCAN_BUILD)/%.log: $(SCAN_BUILD)/%_obj/shift $(SCAN_BUILD)/%.chains
	$< $$(awk '{printf "+length%d=%d ", $$1, $$3}' $(SCAN_BUILD)/$*.chains) | tee $@.run
	grep -qx PASS $@.run
	mv $@.run $@

scan-shift: $(SCAN_BUILD)/slb_port.log $(SCAN_BUILD)/slb_top.log

.PHONY: scan-shift
