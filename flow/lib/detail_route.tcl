source flow/lib/flow.tcl
load_stage 5_global_route
if {![grt::have_routes]} {
  utl::error FLW 31 "the database holds no global route"
}

# DETAILED ROUTE
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 30 "nets are left unrouted"
}
save_stage 5_route
