source flow/lib/flow.tcl
load_stage 5_global_route {slow fast}
if {![grt::have_routes]} {
  utl::error FLW 31 "the database holds no global route"
}
set_dont_use $dont_use

# The global route stage's database goes to the detailed route unchanged.
# The pilot route and its repair (R25 to R31) are out of the build with the
# ECO stages (flow/slb_top/unused), since their setup repair over every
# failing endpoint did not end within a session at R30's and R31's RTL.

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
