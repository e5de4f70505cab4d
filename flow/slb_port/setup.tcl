set design slb_port
set rtl_files [lsort [glob -nocomplain rtl/common/*.sv rtl/port/*.sv]]
set macros {}
set blackboxes {}
set blocks {}

# SYNTHESIS
set vt_list {LVT RVT SLVT}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}
set clock_period 888.889

# FLOORPLAN
set cell_utilization 0.58
set core_margin 1.08                   ;# four sites, room for the pin escape
set min_layer M2
set max_layer M6
set pin_layer_ns M5
set pin_layer_ew M4

# SCAN
set scan_chains {clk_core 0 rx_clk 1}   ;# clock domain and chain number
set scan_excluded {*u_*_sync.stage* *u_*reset*.stage*}   ;# slb_sync and slb_reset_sync flops

# PLACEMENT
set place_density 0.68

# ROUTING
set route_adjustment 0.25
