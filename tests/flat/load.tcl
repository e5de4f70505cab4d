source flow/lib/platform.tcl
source flow/slb_top/setup.tcl
suppress_msg 1212

proc input {variable default} {
  set file [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
  if {![file exists $file]} {
    error "missing input $file ($variable)"
  }
  return $file
}

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set top_netlist [input TOP_NETLIST build/slb_top/final.v]
set block_netlist [input BLOCK_NETLIST build/slb_port/final.v]
set top_spef [input TOP_SPEF build/slb_top/final.spef]
set block_spef [input BLOCK_SPEF build/slb_port/final.spef]
set sdc_file [input SDC flow/constraints/slb_top.$mode.sdc]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/flat"}]
file mkdir $out

# LIBRARIES
# The partition is linked from its netlist, so its Liberty views stay out
foreach lib [concat [cell_libs $corner] [macro_libs]] {
  read_liberty $lib
}

# NETLISTS
# Tap and end cells have no Liberty view and link as empty boxes
read_verilog $top_netlist
read_verilog $block_netlist
suppress_msg 198
link_design slb_top
unsuppress_msg 198
set partitions [get_cells -filter "ref_name == slb_port" *]
if {[llength $partitions] != 4} {
  error "[llength $partitions] slb_port instances in $top_netlist, expected 4"
}

# PARASITICS
# The top's SPEF goes first and the partitions' after it, all before any
# timing is asked for. Only then does OpenSTA join a net's two parts at the
# partition pin; otherwise the far side of every boundary net is lost.
read_spef $top_spef
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $block_spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc_file

# The top's SDC sees each partition as a cell, so the receive FIFO crossings
# inside it are bounded here as in the partition's own SDC: one clk_core
# period, with no hold check.
set bound [get_property [get_clocks clk_core] period]
foreach port {0 1 2 3} {
  set_max_delay $bound -ignore_clock_latency -from [get_clocks rx_clk$port] -to [get_clocks clk_core]
  set_max_delay $bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx_clk$port]
  set_false_path -hold -from [get_clocks rx_clk$port] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk$port]
}

# ANNOTATION
# A driver without parasitics counts only if its net has a load. CTS dummy
# loads and unused inputs drive nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}
set partial 0
regexp {Found (\d+) partially unannotated} $annotation -> partial
if {[llength $unannotated] > 0 || $partial > 0} {
  error "[llength $unannotated] loaded nets without parasitics (first: [lrange $unannotated 0 4]), $partial partly annotated"
}
puts "parasitics: every loaded net annotated, [llength $partitions] partitions"

# CLOCK TREES
# Flop clock pins of a clock. Macros are clocked early on purpose and are
# left out.
proc flop_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Register clock pins below a driver, through the buffers and inverters of
# its tree
proc tree_sinks {driver} {
  set sinks {}
  set queue [list $driver]
  while {[llength $queue] > 0} {
    set queue [lassign $queue pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set lib_cell [get_lib_cells -quiet -of_objects $cell]
      if {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
        lappend queue [get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[get_property $load is_register_clock]} {
        lappend sinks $load
      }
    }
  }
  return $sinks
}
