# CONTINUOUS INTEGRATION
# The landing checks: lock, design and bench at both levels, the early
# constraint check on each level, and the partition through global placement.
SIGNOFF_JOBS ?= 4

ci: ci-function ci-early ci-place ci-floorplan

ci-function:
	signoff run signoff/slb_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_slb_top
	signoff run signoff/slb_port.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci_slb_port

ci-early: build/slb_port/3_global_place.odb build/slb_top/1_synth.v
	signoff run signoff/slb_port.toml --early build/slb_port/3_global_place.odb -j $(SIGNOFF_JOBS)
	signoff run signoff/slb_top.toml --early build/slb_top/1_synth.v -j $(SIGNOFF_JOBS)

.PHONY: ci ci-function ci-early ci-floorplan

# The placed partition and the top's floorplan against the floorplan and scan targets
ci-floorplan: build/slb_port/3_global_place.odb build/slb_top/2_floorplan.odb
	LEVEL=slb_port ODB=build/slb_port/3_global_place.odb openroad -no_init -no_splash -exit tests/floorplan/check.tcl
	LEVEL=slb_top ODB=build/slb_top/2_floorplan.odb openroad -no_init -no_splash -exit tests/floorplan/check.tcl
