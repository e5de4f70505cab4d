source flow/lib/flow.tcl
load_stage 4_cts {slow fast}
set_dont_use $dont_use

# LAYERS
# The partitions leave the top no horizontal layer over them, and the cell
# macros leave it M6 alone, so east-west wires crowd the band between them
# (R17: 207,385 gcells of overflow, M2, M4 and M6 over, M5 at 42% and M7 at
# 13%). Layers above M3 carry no cell pins and keep more of their tracks.
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.1

# GLOBAL ROUTE
# The top's route runs for many minutes between messages, so it reports each
# congestion round
global_route -congestion_iterations 30 -verbose -congestion_report_file $out/reports/congestion.rpt
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

# REPAIR
# Scan enable and test mode are free for slew and hold repair, as at the tree.
# Slew and capacitance take the partition's margins (R11, R15).
set_max_fanout 32 [current_design]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair_design.rpt
estimate_parasitics -global_routing

# Hold repair may use the RVT delay cells, as at the tree
repair_timing -setup -repair_tns 0 -max_passes 10 -setup_margin 10
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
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
