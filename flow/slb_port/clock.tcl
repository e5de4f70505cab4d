source flow/lib/flow.tcl
load_stage 3_place {slow fast}
set_dont_use $dont_use

estimate_parasitics -placement

# TREES
# clk_core enters at the south edge next to u_gate, so the tree above the gate
# holds only the gate, its enable flops and the synchroniser flops. rx_clk has
# a tree of its own over the FIFO's write side.
clock_tree_synthesis -root_buf [primary_cell BUFx12f] \
  -buf_list [list [primary_cell BUFx4f] [primary_cell BUFx8] [primary_cell BUFx12f]] \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets
detailed_placement

# Port delays count from the mean clock arrival once the tree stands
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# REPAIR
# Scan enable is free here, so that the shift paths get hold repair too
repair_timing -setup -repair_tns 100 -setup_margin 10
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
save_stage 4_cts
