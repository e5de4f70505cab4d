source tests/targets/figure.tcl
source tests/flat/load.tcl

# SETUP AND HOLD
# Slack commands give seconds, pin properties give the SDC's ps
set name ${mode}_$corner
figure setup_wns_${name}_ps [expr {[sta::worst_slack_cmd max] * 1e12}] >=0
figure setup_tns_${name}_ps [expr {[sta::total_negative_slack_cmd max] * 1e12}] >=0
figure hold_wns_${name}_ps [expr {[sta::worst_slack_cmd min] * 1e12}] >=0
figure hold_tns_${name}_ps [expr {[sta::total_negative_slack_cmd min] * 1e12}] >=0
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $out/setup_$name.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $out/hold_$name.rpt

# An ICG whose test enable is held at 1 passes no rising edge in OpenSTA, so
# in shift mode the gated registers drop out of the figures above
sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock
set unconstrained [sta::redirect_string_end]
puts -nonewline $unconstrained
if {$mode eq "func" && $unconstrained ne ""} {
  error "function mode leaves registers unclocked or endpoints unconstrained"
}

# The clock targets are set at the slow corner in function mode
if {$mode ne "func" || $corner ne "slow"} {
  finish "FLAT TIMING $name"
  exit 0
}

# CLOCK FIGURES
proc arrivals {pins} {
  return [lmap pin $pins {get_property $pin arrival_max_rise}]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Late arrivals of the rising edge with the SDC's derates, from the clock ports
set core_pins [flop_clock_pins clk_core]
set core_arrivals [arrivals $core_pins]

# Pin properties are read before any path search, because one read after a
# search for unique paths crashes the timer
set flop_arrival [dict create]
foreach pin [concat $core_pins [flop_clock_pins clk_cfg]] {
  dict set flop_arrival [get_full_name [get_cells -of_objects $pin]] [get_property $pin arrival_max_rise]
}
figure clk_core_insertion_ps [tcl::mathfunc::max {*}$core_arrivals] <=595
figure clk_core_skew_ps [spread $core_arrivals] <=100
foreach port {0 1 2 3} {
  set receive_arrivals [arrivals [flop_clock_pins rx_clk$port]]
  figure rx_clk${port}_insertion_ps [tcl::mathfunc::max {*}$receive_arrivals] <=350
  figure rx_clk${port}_skew_ps [spread $receive_arrivals] <=80
}

# PARTITION CLOCK PINS
# The pin itself is no timing node, so each partition's figure is the latest
# arrival at the cells behind its clk_core pin
set pin_arrivals {}
foreach partition $partitions {
  set loads [get_pins -of_objects [get_nets [get_full_name $partition]/clk_core] -filter "direction == input"]
  set arrival [tcl::mathfunc::max {*}[arrivals $loads]]
  puts [format "%s/clk_core %.1f ps" [get_full_name $partition] $arrival]
  lappend pin_arrivals $arrival
}
figure partition_clock_pin_spread_ps [spread $pin_arrivals] <=30

# CLOCK GATES
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set gated {}
foreach gate $gates {
  set sinks [tree_sinks [get_pins -of_objects $gate -filter "direction == output"]]
  foreach sink $sinks {
    dict set gated [get_full_name $sink] 1
  }
  puts "[get_full_name $gate]: [llength $sinks] registers and macros"
}
set core_gated 0
foreach pin $core_pins {
  if {[dict exists $gated [get_full_name $pin]]} {
    incr core_gated
  }
}
puts "$core_gated of [llength $core_pins] clk_core flops behind [llength $gates] gates"
foreach group {gated ungated} {
  set values [lmap pin $core_pins arrival $core_arrivals {
    if {[dict exists $gated [get_full_name $pin]] == ($group eq "gated")} {set arrival} else continue
  }]
  if {[llength $values] > 0} {
    puts [format "%s flops: arrivals %.1f to %.1f ps" $group [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
figure gated_flop_share_pct [expr {100.0 * $core_gated / [llength $core_pins]}] >=85

# Each enable must meet the gate's own setup check in one cycle, with no
# max delay, false path or multicycle path on it
set enable_slacks {}
set enable_faults 0
set period [expr {[get_property [get_clocks clk_core] period] * 1e-12}]
foreach gate $gates {
  set enable [get_pins -of_objects $gate -filter "name == ENA"]
  set path_end [lindex [find_timing_paths -to $enable -path_delay max -group_path_count 1] 0]
  if {$path_end eq "" || ![$path_end is_check] || [$path_end is_path_delay]} {
    puts "[get_full_name $enable]: no single-cycle setup check"
    incr enable_faults
    continue
  }
  set cycles [expr {round(([$path_end data_required_time] + [$path_end margin] - [$path_end target_clk_delay]) / $period)}]
  if {$cycles != 1} {
    puts "[get_full_name $enable]: checked over $cycles cycles"
    incr enable_faults
  }
  set slack [expr {[$path_end slack] * 1e12}]
  puts [format "%s: %.1f ps from %s" [get_full_name $enable] $slack [get_full_name [get_property $path_end startpoint]]]
  lappend enable_slacks $slack
}
figure gate_enables_unchecked $enable_faults <=0 %d
if {[llength $enable_slacks] > 0} {
  figure gate_enable_slack_ps [tcl::mathfunc::min {*}$enable_slacks] >=0
}

# CROSSINGS BETWEEN clk_cfg AND clk_core
# Both ends of every register path between the two clocks
set offsets {}
foreach {from to} {clk_cfg clk_core clk_core clk_cfg} {
  foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 16 -unique_paths_to_endpoint] {
    set cells [lmap pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
      if {[$pin is_top_level_port]} continue
      get_full_name [get_cells -of_objects $pin]
    }]
    if {[llength $cells] == 2 && [dict exists $flop_arrival [lindex $cells 0]] && [dict exists $flop_arrival [lindex $cells 1]]} {
      lappend offsets [expr {abs([dict get $flop_arrival [lindex $cells 0]] - [dict get $flop_arrival [lindex $cells 1]])}]
    }
  }
}
puts "[llength $offsets] register paths between clk_cfg and clk_core"
if {[llength $offsets] == 0} {
  error "no register path between clk_cfg and clk_core"
}
figure clk_cfg_crossing_offset_ps [tcl::mathfunc::max {*}$offsets] <=60

finish "FLAT TIMING $name"
