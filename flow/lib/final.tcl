source flow/lib/flow.tcl
# The routed stage: 5_route, or 5_eco where a level has an ECO on its route
load_stage $::env(ROUTED)

# FILL
# Each threshold voltage has its own implant layer, so every flavour's fillers are offered
set fillers {}
foreach vt $vt_list {
  lappend fillers FILLERxp5_ASAP7_75t_[vt_tag $vt] FILLER_ASAP7_75t_[vt_tag $vt]
}
filler_placement $fillers
check_placement -verbose
check_supplies

# The database and DEF are written before any extraction, which would drop
# the router's patches
save_stage final
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_power.v
