source flow/lib/flow.tcl
load_stage 2_floorplan
set_dont_use $dont_use
check_macros

# PLACEMENT WITHOUT PINS
# A first pass gives the scan chain order and the pin order
global_placement -skip_io -density $place_density
source flow/lib/scan_stitch.tcl
foreach tie {TIELOx1 TIEHIx1} {
  repair_tie_fanout [get_lib_pins */[primary_cell $tie]/*]
}
source flow/slb_top/pins.tcl
check_constraints

# PORT BUFFERS
buffer_ports -buffer_cell [primary_cell BUFx4]
source flow/slb_top/mac_buffers.tcl
check_supplies 0

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_wns
report_tns
save_stage 3_global_place
