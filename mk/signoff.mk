# SIGN-OFF
# Every level from its RTL to GDS, the partition's views, the sign-off
# command at both levels and the project's own scripts. make -k signoff runs
# them all and fails at the end if any failed.
SIGNOFF_RUN_JOBS ?= 8

signoff-port: build/slb_port/final.odb build/slb_port/final.gds $(foreach corner,slow typical fast,build/slb_port/views/slb_port_$(corner).lib)
	signoff run signoff/slb_port.toml -j $(SIGNOFF_RUN_JOBS) --out build/signoff/slb_port

signoff-top: build/slb_top/final.odb build/slb_top/final.gds build/slb_port/final.gds \
  $(foreach corner,slow typical fast,build/slb_port/views/slb_port_$(corner).lib)
	signoff run signoff/slb_top.toml -j $(SIGNOFF_RUN_JOBS) --out build/signoff/slb_top

# The project's scripts run after both sign-off runs, whose reports ir-split reads
signoff:
	$(MAKE) -k signoff-port signoff-top; levels=$$?; \
	$(MAKE) -k flat-timing clock-targets trunk-report floorplan-targets ir-split scan-shift wake stats-reset fourstate; \
	scripts=$$?; test $$levels -eq 0 -a $$scripts -eq 0

.PHONY: signoff signoff-port signoff-top
