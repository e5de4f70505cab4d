source flow/lib/flow.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set name [dict get {3_place place 4_cts cts 5_global_route grt 5_route route final final} $stage]
load_stage $stage {slow fast}
if {$stage in {3_place 4_cts}} {
  estimate_parasitics -placement
} elseif {$stage eq "5_global_route"} {
  estimate_parasitics -global_routing
} else {
  # The timer reads extracted wires only from a SPEF
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/reports/$stage.spef.tmp
  foreach corner {slow fast} {
    read_spef -corner $corner $out/reports/$stage.spef.tmp
  }
  file delete $out/reports/$stage.spef.tmp
}
set report [open $out/reports/$name.rpt w]

proc note {line} {
  puts $line
  puts $::report $line
}

# CELLS
set cells 0
set taps 0
set scan_flops 0
set macros 0
array set vt_count {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    continue
  } elseif {$type eq "CORE_WELLTAP"} {
    incr taps
  } elseif {[string match BLOCK* $type]} {
    incr macros
  } elseif {[string match CORE* $type]} {
    incr cells
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
    incr vt_count($vt)
    if {[string match SDFH* [$master getName]]} {
      incr scan_flops
    }
  }
}
note "cells (no taps)      $cells"
note "tap and end cells    $taps"
note "macros and blocks    $macros"
note "scan flops           $scan_flops"
foreach vt {L R SL} {
  note [format "%-20s %d (%.1f%%)" "${vt}VT cells" $vt_count($vt) [expr {100.0 * $vt_count($vt) / $cells}]]
}
note [format "cell area            %.1f um2" [std_cell_area]]
note [format "utilisation          %.1f%% of %.1f um2 of rows" [expr {100 * [std_cell_area] / [row_area]}] [row_area]]

# TIMING
note [format "setup WNS            %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
note [format "setup TNS            %.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
if {$::clock_tree_built} {
  note [format "hold WNS             %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
  note [format "hold TNS             %.1f ps" [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
}

# Input, register and output paths are listed apart, because a port budget
# and a register path are answered by different owners
proc worst_paths {title args} {
  note "\n$title: slack (ps), cells on the path, start, end"
  foreach path_end [find_timing_paths -path_delay max -group_path_count 8 -endpoint_path_count 1 -sort_by_slack {*}$args] {
    set start [get_property $path_end startpoint]
    set depth 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
        incr depth
      }
    }
    if {![$start is_top_level_port]} {
      incr depth -1
    }
    note [format "%8.1f %3d  %s  %s" [get_property $path_end slack] $depth \
      [get_full_name $start] [get_full_name [get_property $path_end endpoint]]]
  }
}
worst_paths "register to register" -from [all_registers] -to [all_registers]
worst_paths "input to register" -from [all_inputs] -to [all_registers]
worst_paths "register to output" -from [all_registers] -to [all_outputs]
close $report

report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $out/reports/${name}_paths.rpt
if {$::clock_tree_built} {
  report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $out/reports/${name}_hold.rpt
  report_clock_skew > $out/reports/${name}_clock.rpt
  report_clock_latency >> $out/reports/${name}_clock.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/${name}_electrical.rpt
report_design_area
