source flow/lib/flow.tcl
load_stage 4_cts {slow fast}
set_dont_use $dont_use

# LAYERS
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $out/reports/congestion.rpt
estimate_parasitics -global_routing
report_wns
report_tns

# REPAIR
# Scan enable and test mode are free for slew and hold repair, as at placement.
# Slew is repaired with a margin, because the router's wires load some nets of
# about a hundred pins more than global routing foresees (R11).
# A fanout limit splits the placement's buffer nets of 60 to 130 loads, whose
# far loads broke the slew limit at FF after routing while the slow corner,
# which the resizer judges, still passed them (R15: 29 pins on five such nets).
set_max_fanout 32 [current_design]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair_design.rpt
estimate_parasitics -global_routing

# Setup repair takes the worst path only and a few passes, because the top's
# misses need RTL changes, and a repair of its worst path alone ran for over
# ten minutes after the tree
repair_timing -setup -repair_tns 0 -max_passes 10 -setup_margin 10
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair_timing.rpt

check_placement -verbose
check_supplies
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min
save_stage 5_global_route
