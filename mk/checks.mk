# OWN CHECKS
# Icarus cannot run the RTL's concurrent assertions, so the wake test leaves
# them out with -gsupported-assertions and keeps the immediate ones. The top
# also has immediate assertions on $past, which Icarus lacks, so the
# four-state run leaves every assertion out; the Verilator bench runs them.
ICARUS := iverilog -g2012 -gsupported-assertions
ICARUS_FOURSTATE := iverilog -g2012 -gno-assertions
ICG_MODEL := tests/wake/ICGx1_ASAP7_75t_R.sv

# The bench goes first because its timescale carries over to the RTL files.
WAKE_SOURCES = tests/wake/slb_wake_tb.sv $(ICG_MODEL) $(RTL_slb_port)
STATS_RESET_SOURCES = tests/stats/slb_stats_reset_tb.sv $(ICG_MODEL) $(RTL_slb_port)
FOURSTATE_SOURCES = tests/fourstate/slb_fourstate_tb.sv $(ICG_MODEL) $(RTL_slb_top) \
  $(sort $(wildcard model/fakeram7_*.v))

build/checks/wake/wake.vvp: $$(WAKE_SOURCES)
	mkdir -p $(@D)
	$(ICARUS) -s slb_wake_tb -o $@ $^

build/checks/stats/stats_reset.vvp: $$(STATS_RESET_SOURCES)
	mkdir -p $(@D)
	$(ICARUS) -s slb_stats_reset_tb -o $@ $^

build/checks/fourstate/fourstate.vvp: $$(FOURSTATE_SOURCES)
	mkdir -p $(@D)
	$(ICARUS_FOURSTATE) -s slb_fourstate_tb -o $@ $^

# WAKE LATENCY
wake: build/checks/wake/wake.vvp
	vvp -n $< | tee build/checks/wake/wake.log
	grep -qx PASS build/checks/wake/wake.log

# STATISTICS REQUEST ACROSS A CORE RESET
stats-reset: build/checks/stats/stats_reset.vvp
	vvp -n $< | tee build/checks/stats/stats_reset.log
	grep -qx PASS build/checks/stats/stats_reset.log

# FOUR-STATE RESET
fourstate: build/checks/fourstate/fourstate.vvp
	vvp -n $< | tee build/checks/fourstate/fourstate.log
	grep -qx PASS build/checks/fourstate/fourstate.log

.PHONY: wake stats-reset fourstate
