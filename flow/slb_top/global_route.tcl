source flow/lib/flow.tcl
load_stage 4_cts {slow fast}
set_dont_use $dont_use

# DEAD BUFFERS
# The clock stage stitches the chain again by region, so some placement
# buffers that fed scan inputs drive nothing (R18: 26). They go before the
# route, and so do buffers left with no load by their removal. The tree's
# dummy loads (clkload*) drive nothing by design and stay.
proc remove_dead_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  while 1 {
    set dead {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue
      if {[string match clkload* [$inst getName]]} continue
      set out ""
      foreach it [$inst getITerms] {
        if {[$it isOutputSignal]} { set out [$it getNet] }
      }
      if {$out eq "" || $out eq "NULL"} { lappend dead $inst; continue }
      if {[llength [$out getBTerms]] > 0} continue
      set loads 0
      foreach it [$out getITerms] {
        if {[$it isInputSignal]} { incr loads }
      }
      if {$loads == 0} { lappend dead $inst }
    }
    if {[llength $dead] == 0} break
    foreach inst $dead {
      set out ""
      foreach it [$inst getITerms] {
        if {[$it isOutputSignal]} { set out [$it getNet] }
      }
      odb::dbInst_destroy $inst
      if {$out ne "" && $out ne "NULL" && [llength [$out getITerms]] == 0} {
        odb::dbNet_destroy $out
      }
      incr removed
    }
  }
  utl::info FLW 40 "removed $removed buffers that drove no load"
}
remove_dead_buffers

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
# congestion round. Layers are assigned by resistance: the list walk's and the
# crossbar's wires cross the die, and on M2 to M4 they took up to 200 ps of
# wire delay a net (R24 on R23's tree: -218.2 ps and TNS -127,813 ps at the
# first route, -84.7 ps and -17,829 ps with -resistance_aware).
global_route -resistance_aware -congestion_iterations 30 -verbose -congestion_report_file $out/reports/congestion.rpt
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

# REPAIR
# Repair reads the route's own parasitics. Under them the placement's buffer
# trees on the slices' read selects and the crossbar's write data, whose wires
# detour around the cell macros, reached slews near 2 ns (R18: setup -965 ps
# ahead of repair, -470 ps after repair_design alone).
# Scan enable and test mode are free for slew and hold repair, as at the tree.
# Slew and capacitance take the partition's margins (R11, R15). The top sets
# no fanout limit: the partition's limit of 32 made the repair split 764 nets
# with chains of BUFx2 and took the route from -84.7 ps to -296.0 ps (TNS
# -506,105 ps), where slew and capacitance alone took it to -54.5 ps (TNS
# -9,225 ps) with 498 buffers (R24).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
report_wns
report_tns

# Setup is not repaired on the route. The clock stage repairs setup on its
# tree, and a repair here over every failing endpoint did not end within a
# session: R30's printed no iteration after its first in 2 hours 8 minutes
# (4,254 endpoints at -94.9 ps), and R31's was stopped the same way (on R23's
# tree the same repair had taken 45 minutes). The route's repair is slew,
# capacitance and hold; the pilot route and the ECO on the routed top, which
# repaired setup again, are out of the build (flow/slb_top/unused).
# Hold repair may use the RVT delay cells, as at the tree
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# SECOND ROUTE
# The route is made again in full: the incremental route after repair (2,674
# new buffers, every cell legalised again) had not ended after two hours (R18),
# where a full route takes about half an hour.
grt::clear_route_guides
global_route -resistance_aware -congestion_iterations 30 -verbose -congestion_report_file $out/reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

# REPAIR ON THE SECOND ROUTE
# The second route moves wires, and the first route's repair no longer holds
# for them (R24: 237 pins over the slew limit, up to 627 ps against 320). A
# second round of slew, capacitance and hold repair reads the second route and
# is routed incrementally: on R23's tree it took five minutes and its route
# 46 s.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $out/reports/congestion_repair_route.rpt

check_placement -verbose
check_supplies
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $out/reports/global_route_drv.rpt
save_stage 5_global_route
