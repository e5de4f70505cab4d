source flow/lib/flow.tcl
load_stage 3_place {slow fast}
set_dont_use $dont_use
set block [ord::get_db_block]

# CLOCK WIRES
# The trunk keeps the default width at double spacing. The kit forbids even
# multiples of the minimum width on M4 to M7, and double-width wires broke
# its width and M5 shape rules at the trunk's vias and bends (R20).
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set trunk_cell [primary_cell BUFx24]
set branch_cell [primary_cell BUFx10]

proc pin_center {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}


proc centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [pin_center $pin] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  return [list $x $y]
}

proc move_inst {name x y} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus PLACED
  $inst setLocation [ord::microns_to_dbu [snap $x 0.054]] [ord::microns_to_dbu [snap $y 0.27]]
}

# Each buffer is named after its place in the plan, and the tool appends a
# number to the names. The buffer's input pin and output net are returned.
set trunk_nets {}
set trunk_buffers {}
proc add_buffer {cell net loads x y name} {
  set buffer [insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]
  lappend ::trunk_buffers [sta::sta_to_db_inst $buffer]
  set output [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  set input [get_pins -of_objects $buffer -filter "direction == input"]
  return [list $input [get_full_name $output]]
}

# SINKS OF clk_core
set partition_pins {}
set ungated {}
foreach pin [get_pins -of_objects [get_nets clk_core] -filter "direction == input"] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq "slb_port"} {
    regexp {u_port(\d+)} [get_full_name $cell] -> port
    lappend partition_pins [list $port $pin]
  } elseif {![string match ICG* $master]} {
    lappend ungated $pin
  }
}
set partition_pins [lmap pair [lsort -integer -index 0 $partition_pins] {lindex $pair 1}]

# Macros and partitions give the band's edges
set band_bottom 0
set band_top 1e9
set frame_top 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram7_256x256 { set band_bottom [expr {max($band_bottom, [ord::dbu_to_microns [$box yMax]])}] }
    fakeram7_64x256 { set frame_top [expr {max($frame_top, [ord::dbu_to_microns [$box yMax]])}] }
    slb_port { set band_top [expr {min($band_top, [ord::dbu_to_microns [$box yMin]])}] }
  }
}
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]

# SCAN CHAINS BY REGION
source flow/slb_top/scan_regions.tcl

# REGIONAL GATES
# The bank gate stands at the middle of the band above the link RAMs, where its
# enable, which is also the buffer's bank_open, reaches the link RAM addresses.
# The drain gate stands at the centre of its loads. Placed above the frame
# banks, its tree spanned 230 um of flops and took 450 ps, which set the
# insertion of every region (R17).
proc gated_net {gate} {
  foreach iterm [[[ord::get_db_block] findInst $gate] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}
proc load_centre {net} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found load_x load_y
      set x [expr {$x + [ord::dbu_to_microns $load_x]}]
      set y [expr {$y + [ord::dbu_to_microns $load_y]}]
      incr count
    }
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set bank_x [expr {$die_width / 2}]
set bank_y [expr {$frame_top + 3}]
lassign [load_centre [gated_net u_gate_drain.u_icg]] drain_x drain_y

# Each enable flop moves with the logic of its D pin, up to three gates deep.
# The drain's enable flop is a leaf of the ungated tree beside eg_ready, whose
# input budget binds it. Beside the gate, with its D logic left where placement
# had put it, the path from eg_ready ran through 390 ps of wire (R17), and with
# only the last gate moved, 160 ps of wire buffers remained (R18).
proc move_with_driver {flop x y} {
  move_inst $flop $x $y
  set front [list [[ord::get_db_block] findInst $flop]]
  set pin D
  for {set level 1} {$level <= 3} {incr level} {
    set next {}
    foreach inst $front {
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || ($pin ne "" && [[$input getMTerm] getName] ne $pin)} {
          continue
        }
        set net [$input getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach iterm [$net getITerms] {
          set driver [$iterm getInst]
          set master [$driver getMaster]
          if {[$iterm isOutputSignal] && [$master getType] eq "CORE" && ![regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
            move_inst [$driver getName] [expr {$x - 2 * $level}] $y
            lappend next $driver
          }
        }
      }
    }
    set front $next
    set pin ""
  }
}
set bank_flop [get_cells bank_enable*]
set drain_flop [get_cells drain_enable*]
set ready_box [[$block findBTerm eg_ready] getBBox]
set ready_x [ord::dbu_to_microns [$ready_box xMin]]
set ready_y [ord::dbu_to_microns [$ready_box yMin]]

# Each gate drives the root of a whole region's tree, so it is upsized
foreach gate {u_gate_bank.u_icg u_gate_drain.u_icg} {
  [$block findInst $gate] swapMaster [[ord::get_db] findMaster [primary_cell ICGx4]]
}
move_inst u_gate_bank.u_icg $bank_x $bank_y
move_with_driver [get_full_name $bank_flop] [expr {$bank_x - 3}] $bank_y
move_inst u_gate_drain.u_icg $drain_x $drain_y
move_with_driver [get_full_name $drain_flop] [expr {$ready_x - 20}] $ready_y
utl::info FLW 45 [format "bank gate at %.1f %.1f, drain gate at %.1f %.1f" $bank_x $bank_y $drain_x $drain_y]
detailed_placement
estimate_parasitics -placement

# TRUNK
# From the southwest pin east along the band's floor, then north to the root
# below the middle of the partitions' south edge. Buffers stand about 100 um apart.
lassign [pin_center [lindex $partition_pins 1]] pin1_x
lassign [pin_center [lindex $partition_pins 2]] pin2_x
set root_x [expr {($pin1_x + $pin2_x) / 2}]
set root_y [expr {$band_top - 4}]
set clock_pin [$block findBTerm clk_core]
set pin_box [$clock_pin getBBox]
set pin_y [ord::dbu_to_microns [$pin_box yMin]]

# The root drives the partitions' H-tree alone, so that its wire is symmetric.
# A second buffer beside it serves the gates and the ungated flops.
lassign [add_buffer $trunk_cell clk_core $partition_pins $root_x $root_y clock_root] root_input root_net
set region_loads [concat [get_pins u_gate_bank.u_icg/CLK] [get_pins u_gate_drain.u_icg/CLK] $ungated]
lassign [add_buffer $trunk_cell clk_core $region_loads $root_x [expr {$root_y - 2}] clock_regions] \
  regions_input regions_net
lappend trunk_nets $root_net $regions_net
set load [list $root_input $regions_input]
set trunk_length [expr {$root_x + ($root_y - $pin_y)}]
set stages [expr {int(ceil($trunk_length / 100.0))}]
for {set stage [expr {$stages - 1}]} {$stage >= 1} {incr stage -1} {
  set distance [expr {$stage * $trunk_length / $stages}]
  if {$distance <= $root_x} {
    set x $distance
    set y $pin_y
  } else {
    set x $root_x
    set y [expr {$pin_y + $distance - $root_x}]
  }
  lassign [add_buffer $trunk_cell clk_core $load [expr {max($x, 3.0)}] $y clock_trunk$stage] load net
  lappend trunk_nets $net
}

# H-TREE TO THE PARTITIONS
# One buffer serves each pair of partitions from the middle between their pins
foreach pair {{0 1} {2 3}} side {west east} {
  set loads {}
  set x 0
  foreach port $pair {
    lappend loads [lindex $partition_pins $port]
    set x [expr {$x + [lindex [pin_center [lindex $partition_pins $port]] 0] / 2}]
  }
  lappend trunk_nets [lindex [add_buffer $trunk_cell $root_net $loads $x $root_y clock_partition_$side] 1]
}

# BRANCHES TO THE GATES
# The gates' branches are BUFx24, because each runs up to 150 um from the
# root. Both enable flops are clocked with the ungated leaves, each from a
# branch of its own delayed to the ungated flops' mean below, since every
# clk_core flop must lie within the skew target. Clocked at the gate's input,
# the bank's enable flop (also the buffer's bank_open) was 300 ps ahead of
# the other flops (R26: 275.2 ps against a latest flop at 655.4 ps). From the
# leaves, each enable reaches its gate's next edge with the depth of the
# gate's tree to spare. As a leaf beside eg_ready, far from the other ungated
# flops, the drain's enable flop was clocked 70 ps after their mean (R23).
# The egress reset synchroniser drives eg_valid beside the east edge. As a
# lone leaf of the ungated tree there it was clocked 70 ps off the other
# egress registers (port skew limit 44.4 ps) with 121 ps of clock slew at TT
# (R26), so it takes a branch of its own as well.
set bank_flop_clock [get_pins -of_objects $bank_flop -filter "name == CLK"]
set drain_flop_clock [get_pins -of_objects $drain_flop -filter "name == CLK"]
set lone_clocks [concat $bank_flop_clock $drain_flop_clock \
  [get_pins -of_objects [get_cells u_rst_egress_sync.stage*] -filter "name == CLK"]]
set lone_names {clock_bank_enable clock_drain_enable clock_egress_sync clock_egress_sync}
foreach clock $lone_clocks {
  set ungated [lsearch -all -inline -not -exact $ungated $clock]
}
set branch_inputs [dict create partitions $root_input]
lassign [add_buffer $trunk_cell $regions_net [get_pins u_gate_bank.u_icg/CLK] \
  $bank_x [expr {$bank_y + 2}] clock_bank] input net
dict set branch_inputs bank $input
lappend trunk_nets $net
lassign [add_buffer $trunk_cell $regions_net [get_pins u_gate_drain.u_icg/CLK] \
  $drain_x [expr {$drain_y + 2}] clock_drain] input net
dict set branch_inputs drain $input
lappend trunk_nets $net
foreach clock $lone_clocks name $lone_names {
  lassign [pin_center $clock] x y
  add_buffer $branch_cell $regions_net [list $clock] $x $y $name
}

lassign [add_buffer $branch_cell $regions_net $ungated $root_x [expr {$root_y - 4}] clock_ungated] input ungated_net
dict set branch_inputs ungated $input

# Trunk buffers stay where they were legalised, and trunk nets get the double
# spacing. The pin's own net keeps the default rule, because its pin stands
# one track from the resets' pins and the wider spacing broke M4 there (R20).
detailed_placement
foreach inst $trunk_buffers {
  $inst setPlacementStatus FIRM
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}

# MACRO BRANCHES
# Buffer and frame macros hang on a small branch of their own behind each
# gate: one buffer for the link RAMs, one for each pair of cell macros and one
# for the frame banks. Once the flop trees stand, the branch is delayed to
# about 50 ps ahead of its region's flops, which meets most of the macros'
# 50 ps hold without hold buffers. Branch buffers are of a size that the tree
# builder does not use, so that it takes them for sinks. The buffers at the
# macros are BUFx24, since a BUFx10 gave the SRAM clock pins 63 to 67 ps of
# slew at TT (R23), against 60 ps.
set tree_nets [list $ungated_net]
set macro_groups {}
foreach gate {u_gate_bank.u_icg u_gate_drain.u_icg} region {bank drain} {
  set net [[gated_net $gate] getName]
  lappend tree_nets $net
  set groups [dict create]
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master in {fakeram7_256x256 fakeram7_256x32}} {
      regexp {u_slice(\d+)} [get_full_name $cell] -> slice
      dict lappend groups $master[expr {$slice / 2}] $pin
    } elseif {[string match fakeram7_* $master]} {
      dict lappend groups $master $pin
    }
  }
  set group_inputs {}
  dict for {group pins} $groups {
    lassign [centre $pins] x y
    set input [lindex [add_buffer $trunk_cell $net $pins $x $y clock_macro_$region] 0]
    lappend group_inputs $input
    lappend macro_groups [list $region $net $input $pins]
  }
  lassign [centre $group_inputs] x y
  add_buffer $branch_cell $net $group_inputs $x $y clock_macro_$region
}

# clk_cfg reaches only slb_regs, near its pin
lappend tree_nets clk_cfg
detailed_placement

# TREES BELOW THE GATES
# Leaf clusters of 50 sinks over 80 um gave BUFx16f leaves a clock slew of
# 82 ps at TT with placement parasitics (R23), against 60 ps
utl::info FLW 40 "tree nets: $tree_nets"
clock_tree_synthesis -clk_nets $tree_nets -root_buf [primary_cell BUFx12f] \
  -buf_list [list [primary_cell BUFx8] [primary_cell BUFx12f] [primary_cell BUFx16f]] \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 50 \
  -repair_clock_nets
detailed_placement

# Port delays count from the mean clock arrival once the trees stand
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# REGION BALANCE
# The regions' flops are brought to one mean arrival: the partitions' flops
# (their pin plus the partition's own insertion), the bank and drain regions
# below their gates, and the ungated flops. Each early region is delayed by
# buffers in front of its branch, which moves its gate and enable flop with
# it. Without this, the spread of R12 (ungated flops near 400 ps, the drain
# region to 743 ps) was answered by 17,693 hold buffers.
# Delay buffers go in front of the given loads, in batches sized by the delay
# that the last batch added, until the arrival is within 10 ps of the target.
# A batch aims short of the target, because a buffer adds 15 to 20 ps. The
# chains' nets are short and take no double rule: the router dropped the rule
# from them one by one, and started its congestion rounds again each time (R17).
proc delay_until {loads arrival target name} {
  set step 0
  set per_buffer 20.0
  while {$step < 40} {
    set now [eval $arrival]
    set gap [expr {$target - $now}]
    if {$gap <= 10} {
      break
    }
    set count [expr {min(40 - $step, max(1, int(($gap - 10) / $per_buffer)))}]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      lassign [pin_center [lindex $loads 0]] x y
      set feed [get_full_name [get_nets -of_objects [lindex $loads 0]]]
      lassign [add_buffer [primary_cell BUFx4f] $feed $loads [expr {max($x - 2, 2.0)}] $y $name] loads delay_net
      [sta::sta_to_db_net [get_nets $delay_net]] setNonDefaultRule NULL
    }
    estimate_parasitics -placement
    set per_buffer [expr {max(5.0, ([eval $arrival] - $now) / $count)}]
    incr step $count
  }
  return [list $loads $step]
}

# The partition's clk_core insertion from its pin to its flops, in ps (its
# own sign-off run, R15)
set port_clock_insertion 230
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set region_clocks [dict create bank {} drain {} ungated {}]
set bank_net [[gated_net u_gate_bank.u_icg] getName]
set drain_net [[gated_net u_gate_drain.u_icg] getName]
foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock == 1"] {
  set cell [get_cells -of_objects $pin]
  if {[string match fakeram* [get_property $cell ref_name]]} {
    continue
  }
  set clock_net [get_full_name [get_nets -of_objects $pin]]
  if {[string match *${bank_net}* $clock_net]} {
    dict lappend region_clocks bank $pin
  } elseif {[string match *${drain_net}* $clock_net]} {
    dict lappend region_clocks drain $pin
  } elseif {[string match *${ungated_net}* $clock_net]} {
    dict lappend region_clocks ungated $pin
  }
}
proc region_arrival {region} {
  if {$region eq "partitions"} {
    return [expr {[mean_arrival $::partition_pins] + $::port_clock_insertion}]
  }
  return [mean_arrival [dict get $::region_clocks $region]]
}
set target 0.0
foreach region {partitions bank drain ungated} {
  set target [expr {max($target, [region_arrival $region])}]
}
foreach region {partitions bank drain ungated} {
  set before [region_arrival $region]
  lassign [delay_until [dict get $branch_inputs $region] [list region_arrival $region] $target \
    clock_delay_$region] input step
  dict set branch_inputs $region $input
  utl::info FLW 44 [format "%s delayed by %d buffers: %.1f -> %.1f ps (target %.1f ps)" $region $step \
    $before [region_arrival $region] $target]
}

# Each enable flop, alone on its branch, is brought to the ungated flops'
# mean. The drain's, beside eg_ready, was clocked 115 ps ahead of them when
# left alone (R18), which its input path could not spare.
set ungated_mean [region_arrival ungated]
foreach clock $lone_clocks name $lone_names {
  set step [lindex [delay_until [list $clock] [list mean_arrival [list $clock]] $ungated_mean clock_delay_$name] 1]
  utl::info FLW 46 [format "%s delayed by %d buffers: %.1f ps, ungated flops %.1f ps" \
    [get_full_name $clock] $step [mean_arrival [list $clock]] $ungated_mean]
}
detailed_placement
estimate_parasitics -placement

# clk_cfg BALANCE
# clk_cfg meets clk_core only in slb_regs, where the clk_core flops hang on the
# ungated branch behind the trunk. Buffers at the clk_cfg pin bring its tree
# to their mean arrival.
set core_pins [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock == 1"]
set core_pins [lsearch -all -inline -glob [lmap pin $core_pins {get_full_name $pin}] u_regs.*]
set core_pins [get_pins $core_pins]
set config_pins [get_pins -of_objects [all_registers -clock clk_cfg -edge_triggered] -filter "is_clock == 1"]
set loads [get_pins -of_objects [get_nets clk_cfg] -filter "direction == input"]
set step [lindex [delay_until $loads [list mean_arrival $config_pins] [expr {[mean_arrival $core_pins] - 5}] \
  clock_config_delay] 1]
utl::info FLW 41 [format "clk_cfg delayed by %d buffers: clk_core %.1f ps, clk_cfg %.1f ps at slb_regs" \
  $step [mean_arrival $core_pins] [mean_arrival $config_pins]]

# MACRO BALANCE
# Each macro group is delayed in front of its own buffer until its macros are
# clocked about 50 ps ahead of the mean flop of their region. With one delay
# for the whole branch, the groups nearest the branch root were clocked 200 ps
# ahead of their flops (R17).
# The link RAMs lead the cell macros by a further link_lead ps. The list
# walk's loop runs from a link RAM's output to every slice's cell macro address
# (R22: -197.8 ps at a global route of the placement) and back to the link
# RAMs' own addresses beside them, which the lead does not change; the link
# RAMs' inputs, from registers, give the lead up.
# The frame banks take no lead. Their write data comes from the builder's
# placement stage through 17 gates, and with the lead that path missed setup
# by 106.8 ps at the end of this stage, where hold repair can pad the write
# data instead (R30).
set link_lead 100
foreach group $macro_groups {
  lassign $group region net input pins
  set flop_clocks [dict get $region_clocks $region]
  set lead 50
  switch [get_property [get_cells -of_objects [lindex $pins 0]] ref_name] {
    fakeram7_256x32 { set lead [expr {50 + $link_lead}] }
    fakeram7_64x256 { set lead 0 }
  }
  set step [lindex [delay_until $input [list mean_arrival $pins] [expr {[mean_arrival $flop_clocks] - $lead}] \
    clock_macro_delay_$region] 1]
  utl::info FLW 43 [format "%s macros %s delayed by %d buffers: macros %.1f ps, %d flops %.1f ps" $region \
    [get_full_name [get_cells -of_objects [lindex $pins 0]]] $step [mean_arrival $pins] [llength $flop_clocks] \
    [mean_arrival $flop_clocks]]
}
detailed_placement
estimate_parasitics -placement
report_clock_skew

# REPAIR
# The gates and enable flops moved above, and the delay chains, leave long
# wires that repair_timing takes many minutes to buffer
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
estimate_parasitics -placement
write_db $out/4_cts_tree.odb
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1

# Scan enable is free here, so that the shift paths get hold repair too. Setup
# repair takes the worst path only and a few passes, as at global route. Its
# last gasp is skipped: from -212.9 ps after the tree it had not ended after
# 70 minutes (R28), and the global route stage repairs every endpoint again.
repair_timing -setup -repair_tns 0 -max_passes 10 -setup_margin 10 -skip_last_gasp

# Hold repair may use the kit's RVT delay cells, which the platform bars with
# the other fractional drives. With buffers alone it took 16,756 cells (R17).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
save_stage 4_cts
