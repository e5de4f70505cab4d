source flow/lib/flow.tcl
load_stage 3_place
set_dont_use $dont_use
set block [ord::get_db_block]
set core [$block getCoreArea]

# EAST-WEST WIRES AT EACH VERTICAL CUT
# A net whose pins lie on both sides of a cut needs at least one horizontal
# wire across it. Nets are grouped by the unit of their driver, which only
# registers name. Tracks count each horizontal layer's free length at the cut:
# the partitions block M2 to M6 and the SRAMs M2 to M4.
proc driver_unit {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set name [[$iterm getInst] getName]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        return [lindex [split $name .] 0]
      }
      set parts [split $name .]
      if {[llength $parts] >= 3} {
        return [join [lrange $parts 0 1] .]
      }
      return "logic"
    }
  }
  return "ports"
}

set step 8.0
set x0 [ord::dbu_to_microns [$core xMin]]
set x1 [ord::dbu_to_microns [$core xMax]]
set cuts {}
for {set x [expr {$x0 + $step}]} {$x < $x1} {set x [expr {$x + $step}]} {
  lappend cuts $x
}
set counts [dict create]
set totals [lrepeat [llength $cuts] 0]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set xs {}
  foreach iterm [$net getITerms] {
    lappend xs [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  if {[llength $xs] < 2} continue
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  if {$east - $west < $step} continue
  set unit [driver_unit $net]
  if {![dict exists $counts $unit]} {
    dict set counts $unit [lrepeat [llength $cuts] 0]
  }
  set row [dict get $counts $unit]
  set index 0
  foreach x $cuts {
    if {$west < $x && $x < $east} {
      lset row $index [expr {[lindex $row $index] + 1}]
      lset totals $index [expr {[lindex $totals $index] + 1}]
    }
    incr index
  }
  dict set counts $unit $row
}

proc blocked_length {x layer} {
  global block
  set length 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set blocked [expr {[$master getName] eq "slb_port" ? {M2 M3 M4 M5 M6} : {M2 M3 M4}}]
    if {$layer ni $blocked} continue
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box xMin]] < $x && $x < [ord::dbu_to_microns [$box xMax]]} {
      set length [expr {$length + [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]}]
    }
  }
  return $length
}

set height [ord::dbu_to_microns [$core dy]]
set report [open $out/reports/route_trial_cuts.rpt w]
set units [lsort [dict keys $counts]]
puts $report [format "%-8s %6s %6s %6s %6s  %s" x_um M2 M4 M6 wires [join $units " "]]
set index 0
foreach x $cuts {
  set tracks {}
  foreach {layer pitch} {M2 0.036 M4 0.048 M6 0.064} {
    lappend tracks [expr {int(($height - [blocked_length $x $layer]) / $pitch)}]
  }
  set line [format "%-8.1f %6d %6d %6d %6d " $x {*}$tracks [lindex $totals $index]]
  foreach unit $units {
    append line [format " %d" [lindex [dict get $counts $unit] $index]]
  }
  puts $report $line
  incr index
}
close $report
utl::info FLW 50 "east-west wire counts written to $out/reports/route_trial_cuts.rpt"

# GLOBAL ROUTE OF THE PLACEMENT
# The global route stage's layers and adjustments, without its repair
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.1
global_route -resistance_aware -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $out/reports/route_trial_congestion.rpt
estimate_parasitics -global_routing
report_wns
report_tns
save_stage 3_route_trial

# CONGESTION PICTURE
if {[gui::enabled]} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  set die [$block getDieArea]
  save_image -width 800 -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    $out/route_trial_congestion.png
}
