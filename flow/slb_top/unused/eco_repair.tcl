source flow/lib/flow.tcl
load_stage 5_route {slow fast}
set_dont_use $dont_use

# ECO ON THE ROUTED TOP
# The repair before the detailed route reads the pilot route's extraction,
# and the finished route still differs from it: on R25's routed top the
# sign-off run missed setup by 60.0 ps at SS on 128 endpoints (a hold buffer
# on the eg_ready input's path into the egress ring, and the slices'
# entry_full fanout into entry_data) and found 59 pins over the slew limit.
# This stage extracts the routed database, repairs on that extraction,
# places only new and resized cells, routes the nets whose pins changed
# globally again and removes every signal wire; flow/slb_top/eco_route.tcl
# then routes the top in detail again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_eco_before.spef.new
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_eco_before.spef.new
}
file delete $out/5_eco_before.spef.new
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators -digits 1 > $out/reports/eco_drv_before.rpt

# A routed top that meets setup, hold, slew and capacitance on its own
# extraction keeps its wires, and the ECO route passes it on unchanged
unset_case_analysis [get_ports {scan_en test_mode}]
set drv_count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0 && $drv_count == 0} {
  utl::info FLW 48 "the routed top needs no repair and keeps its wires"
  save_stage 5_eco_repair
  exit
}

# Each net's pins, with their cells' masters and places, before the repair
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
proc inst_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}
set before_nets [net_signatures]
set before_insts [inst_places]

if {![grt::have_routes]} {
  utl::info FLW 43 "the routed database holds no global route: routing it again for the incremental repair"
  set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
  set_global_routing_layer_adjustment M2 0.3
  set_global_routing_layer_adjustment M3 0.25
  set_global_routing_layer_adjustment M4-M5 0.15
  set_global_routing_layer_adjustment M6-M7 0.1
  global_route
}
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100 -max_passes 10 -setup_margin 10
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 5
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Only new and resized cells move: every other cell is locked for the
# legalisation and set back to placed after it
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before_insts $name]} {
    continue
  }
  if {[dict get $before_insts $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::info FLW 44 "[expr {[llength [dict keys $before_insts]]}] cells before the repair, [llength $locked] kept in place"

# Wires of every net whose pins, or their cells' masters or places, changed
set touched 0
foreach {name pins} [net_signatures] {
  if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq $pins} {
    continue
  }
  set net [[ord::get_db_block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
utl::info FLW 45 "$touched nets changed"
global_route -end_incremental -congestion_report_file $out/reports/congestion_eco.rpt

# With only the changed nets' wires removed, the detailed router did not keep
# the others as they were (R26: 4,176,975 violations late in its first pass,
# then a crash). Every signal wire therefore goes, and the detailed route
# starts again from the guides, which change only for the changed nets.
set destroyed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 47 "$destroyed nets lose their wires for the detailed route"
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators -digits 1 > $out/reports/eco_drv_after.rpt

save_stage 5_eco_repair
