source flow/lib/flow.tcl
load_stage 5_global_route {slow fast}
if {![grt::have_routes]} {
  utl::error FLW 31 "the database holds no global route"
}
set_dont_use $dont_use

# REPAIR ON THE PILOT ROUTE
# The pilot route's extraction stands in for the global route's estimate
# (see flow/slb_top/pilot_route.tcl), read once for each corner. Nets that
# the repair splits or makes lose their parasitics and read without wire.
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_pilot.spef
}
report_wns
report_tns
report_worst_slack -min
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.1
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100 -max_passes 10 -setup_margin 10
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 10
# The setup and hold repairs load some nets again (in a trial on R24's
# layout, 4 pins ended up to 31.9 ps over the slew limit at SS), so slew
# and capacitance are repaired once more
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $out/reports/congestion_pilot_repair.rpt
check_placement -verbose
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators -digits 1 > $out/reports/pilot_repair_drv.rpt

# DETAILED ROUTE
# The top's route comes down to about a hundred violations in ten passes and
# then loses about six a pass (R19: 48,343 after the first pass, 100 after the
# tenth, 3 h 40 min on eleven threads; R24: 71 left after 18 passes in
# 67 min on fourteen). It stops after 18 passes so that the stage ends, and
# keeps its database with what is left: the router's report and the
# sign-off routing check list the violations that remain.
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter 18 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 30 "nets are left unrouted"
}
set violations [detailed_route_num_drvs]
utl::info FLW 41 "the detailed route ends with $violations violations"
save_stage 5_route
