source flow/lib/flow.tcl
load_stage 5_global_route
if {![grt::have_routes]} {
  utl::error FLW 31 "the database holds no global route"
}

# PILOT ROUTE
# The global route's parasitics read some long nets far too fast: on R24's
# routed top the extracted route missed setup by 73.0 ps where the global
# route stage had read +6.3 ps, with endpoints up to 57 ps worse (the slices'
# write data and the frame banks' wd_in), while the median endpoint came out
# 7 ps better, so no uniform scale of the estimate fits. The first passes of
# the detailed route (-droute_end_iter 1 runs passes 0 and 1), which lay
# nearly every wire where it will stay, are extracted here, and the detailed
# route stage repairs on that extraction before it routes. A repair on the
# routed database with a second detailed route of the touched nets was tried
# on R24's layout and stopped early on a misread log (Irtysh-SLB floorplan,
# Routing); it was not run again.
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
detailed_route -droute_end_iter 1 -verbose 1
utl::info FLW 42 "the pilot route ends with [detailed_route_num_drvs] violations"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_pilot.spef.new
read_spef $out/5_pilot.spef.new
report_wns
report_tns
report_worst_slack -min
save_stage 5_pilot
file rename -force $out/5_pilot.spef.new $out/5_pilot.spef
