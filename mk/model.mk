MODEL_BUILD := build/model
MODEL_THREADS := 2
MODELS := slb_messages slb_pipeline

.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%.log)

# Deadlock detection is off because every run ends in drained states once the
# workload is spent. A state stuck with work left fails the liveness properties.
$(MODEL_BUILD)/%.log: murphi/%.m
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	$(MODEL_BUILD)/$* > $@.run || { tail -n 60 $@.run; echo "model: $* failed, trace in $@.run" >&2; exit 1; }
	grep -q "No error found" $@.run
	mv $@.run $@
	grep "states, " $@
