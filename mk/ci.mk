# CONTINUOUS INTEGRATION
# The landing checks: lock, design, bench, coverage and mutants at the top and
# the partition's stand, the early constraint check on each level, the
# partition through global placement, the floorplan and scan check, and the
# partition's statistics request across a core reset.
# Run with make -j 4 ci: the signoff runs, the partition flow and the top's
# synthesis then go side by side.
SIGNOFF_JOBS ?= 4

ci: ci-function-top ci-function-port ci-early-port ci-early-top ci-floorplan stats-reset

ci-function-top:
	signoff run signoff/slb_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_slb_top

ci-function-port:
	signoff run signoff/slb_port.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci_slb_port

ci-early-port: build/slb_port/3_global_place.odb
	signoff run signoff/slb_port.toml --early build/slb_port/3_global_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/ci_early_slb_port

ci-early-top: build/slb_top/1_synth.v build/slb_port/placed_views/slb_port.lef
	signoff run signoff/slb_top.toml --early build/slb_top/1_synth.v -D views=build/slb_port/placed_views \
	  -j $(SIGNOFF_JOBS) --out build/signoff/ci_early_slb_top

# The placed partition and the top's settings against the floorplan and scan targets
ci-floorplan: build/slb_port/3_global_place.odb
	LEVEL=slb_port ODB=build/slb_port/3_global_place.odb openroad -no_init -no_splash -exit tests/floorplan/check.tcl
	LEVEL=slb_top openroad -no_init -no_splash -exit tests/floorplan/check.tcl

.PHONY: ci ci-function-top ci-function-port ci-early-port ci-early-top ci-floorplan
