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
# 7 ps better. Repair on the routed database was tried there and its route
# did not start: with the wires of the 3,953 touched nets destroyed, the
# detailed route grew to 37 GB setting up its guides and had not begun to
# route after 20 minutes, and with every wire destroyed it was still setting
# up its guides, at 20 GB, after 10 minutes; from the global route database
# the same set-up takes seconds. So the first pass of the detailed route,
# which lays nearly every wire where it will stay, is extracted here, and the
# detailed route stage repairs on that extraction before it routes.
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
