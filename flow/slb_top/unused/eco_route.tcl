source flow/lib/flow.tcl
load_stage 5_eco_repair

# ECO ROUTE
# Routes the top in detail again from the guides of the ECO repair
# (flow/slb_top/eco_repair.tcl), which removed every signal wire.
if {[design_is_routed]} {
  utl::info FLW 49 "the ECO repair kept the route, which passes on unchanged"
  save_stage 5_eco
  exit
}
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
detailed_route -output_drc $out/reports/eco_route_drc.rpt -droute_end_iter 20 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 30 "nets are left unrouted"
}
utl::info FLW 46 "the ECO route ends with [detailed_route_num_drvs] violations"
save_stage 5_eco
