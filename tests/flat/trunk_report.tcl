source tests/flat/load.tcl

# The chip clock team budgets its own variation, so the figures are nominal
unset_timing_derate

# A pin property read before the first timing update crashes the timer
report_checks -path_delay max -group_path_count 1 -format end > /dev/null

proc row {report label pins} {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  if {[llength $values] == 0} {
    error "no clock pin for $label"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $report [format "%-36s %6d %8.1f %8.1f %8.1f" $label [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# TRUNK POINTS
# The root is the latest buffer in the fan-in of every partition clock pin.
# The fan-in also holds the top instance, which has no output pin.
set pin_loads {}
set common {}
foreach partition $partitions {
  set loads [get_pins -of_objects [get_nets [get_full_name $partition]/clk_core] -filter "direction == input"]
  lappend pin_loads [list [get_full_name $partition]/clk_core $loads]
  set names [lmap cell [get_fanin -to $loads -flat -only_cells] {get_full_name $cell}]
  if {$common eq ""} {
    set common $names
  } else {
    set common [lmap name $common {if {$name in $names} {set name} else continue}]
  }
}
set root ""
set root_arrival -1
foreach name $common {
  set output [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
  if {[llength $output] != 1} {
    continue
  }
  set arrival [get_property $output arrival_max_rise]
  if {$arrival > $root_arrival} {
    set root $output
    set root_arrival $arrival
  }
}
if {$root eq ""} {
  error "the partition clock pins share no trunk buffer"
}

# Top gates, at the top level only
set top_gates [get_cells -filter "ref_name =~ ICG*" *]

# LEAVES
set leaves [dict create]
set gated {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set flops {}
  set macros {}
  foreach sink [tree_sinks [get_pins -of_objects $gate -filter "direction == output"]] {
    if {[string match fakeram* [get_property [get_cells -of_objects $sink] ref_name]]} {
      lappend macros $sink
    } else {
      lappend flops $sink
    }
    dict set gated [get_full_name $sink] 1
  }
  dict set leaves "flops behind [get_full_name $gate]" $flops
  if {[llength $macros] > 0} {
    dict set leaves "SRAMs behind [get_full_name $gate]" $macros
  }
}
set all_flops [flop_clock_pins clk_core]
set ungated [lmap pin $all_flops {if {[dict exists $gated [get_full_name $pin]]} continue else {set pin}}]

# REPORT
array set conditions {slow "SS, 0.63 V, 100 C" typical "TT, 0.70 V, 25 C" fast "FF, 0.77 V, 0 C"}
set report [open $out/trunk_latency_$corner.rpt w]
puts $report "clk_core at $conditions($corner): arrival of the rising edge from the clk_core pin, ps"
puts $report "Partition pin rows give the cells just behind each partition's clk_core pin."
puts $report ""
puts $report [format "%-36s %6s %8s %8s %8s" point pins min mean max]
row $report "trunk root ([get_full_name [get_cells -of_objects $root]])" $root
foreach entry $pin_loads {
  lassign $entry label loads
  row $report $label $loads
}
foreach gate $top_gates {
  row $report [get_full_name $gate]/CLK [get_pins -of_objects $gate -filter "name == CLK"]
}
dict for {label pins} $leaves {
  row $report $label $pins
}
row $report "ungated flops" $ungated
row $report "all clk_core flops" $all_flops
puts $report ""
close $report
puts "wrote $out/trunk_latency_$corner.rpt"
