set design slb_top
set rtl_files [lsort [glob -nocomplain rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv]]
set macros {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256}
set blackboxes {slb_port}              ;# the hardened partition
set blocks {slb_port}

# SYNTHESIS
set vt_list {LVT RVT SLVT}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}
set clock_period 888.889

# FLOORPLAN
set cell_utilization 0.52
set core_margin 1.08
set north_strip 8.64                   ;# the MAC pins' hold buffers crowded 4.32 um (R20: 2,340)
set min_layer M2
set max_layer M7
set pin_layer_ns M5
set pin_layer_ew M4

# SCAN
set scan_chains {clk_core 8 clk_cfg 9}   ;# chains 0 to 7 run through the partitions
set scan_excluded {*u_*_sync.stage*}   ;# slb_reset_sync flops

# PLACEMENT
set place_density 0.6

# ROUTING
set route_adjustment 0.25
