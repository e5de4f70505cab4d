# Holds a placed level and the flow's settings to the floorplan and scan targets.
# Run: LEVEL=slb_port ODB=build/slb_port/3_global_place.odb openroad -no_init -exit tests/floorplan/check.tcl
# With ODB unset only the flow's settings are checked.

set level $::env(LEVEL)
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
set settings_dir [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow"}]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "pass $message"
}

# TARGETS
# From the specification: utilisation, routing layers, channels and chains
set target_utilization [dict create slb_port 0.58 slb_top 0.52]
set target_max_layer [dict create slb_port M6 slb_top M7]
set target_chains [dict create slb_port {clk_core 0 rx_clk 1} slb_top {clk_core 8 clk_cfg 9}]
set max_channel 12.0
set utilization_tolerance 0.03

# FLOW SETTINGS
source $settings_dir/lib/margins.tcl
source $settings_dir/$level/setup.tcl

if {abs($cell_utilization - [dict get $target_utilization $level]) > 1e-6} {
  fail "setting cell_utilization $cell_utilization, target [dict get $target_utilization $level]"
} else {
  pass "setting cell_utilization $cell_utilization"
}
if {$max_layer ne [dict get $target_max_layer $level]} {
  fail "setting max_layer $max_layer, target [dict get $target_max_layer $level]"
} else {
  pass "setting max_layer $max_layer"
}
if {$scan_chains ne [dict get $target_chains $level]} {
  fail "setting scan_chains {$scan_chains}, target {[dict get $target_chains $level]}"
} else {
  pass "setting scan_chains {$scan_chains}"
}
if {$level eq "slb_top" && $cell_macro_channel > $max_channel} {
  fail "setting cell_macro_channel $cell_macro_channel um, at most $max_channel"
}

if {$odb eq ""} {
  if {$failures > 0} {
    puts "FLOORPLAN CHECK FAIL $level settings: $failures failures"
    exit 1
  }
  puts "FLOORPLAN CHECK PASS $level settings only"
  exit 0
}

# DATABASE
read_db $odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# UTILISATION
# Standard cells and taps over the rows, as the floorplan sizes them
set cell_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER}} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
if {$row_area == 0} {
  fail "no rows in $odb"
} else {
  set utilization [expr {$cell_area / $row_area}]
  set target [dict get $target_utilization $level]
  set text [format "utilisation %.1f%% of %.0f um2 of rows, target %.0f%%" [expr {100 * $utilization}] $row_area [expr {100 * $target}]]
  if {abs($utilization - $target) > $utilization_tolerance} {
    fail $text
  } else {
    pass $text
  }
}

# KEEP-OUTS
# No row may come within the halo of a macro or a partition
set halo [ord::microns_to_dbu [expr {$macro_halo - 0.01}]]
set intrusions 0
foreach inst $macros {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo
        && [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
      incr intrusions
    }
  }
}
if {$intrusions > 0} {
  fail "$intrusions rows inside a macro halo of $macro_halo um"
} else {
  pass "no row inside the $macro_halo um halo of [llength $macros] macros"
}

# PIN SIDES
proc side_of {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set box [$bterm getBBox]
  set distances [list \
    west [expr {[$box xMin] - $die_x0}] east [expr {$die_x1 - [$box xMax]}] \
    south [expr {[$box yMin] - $die_y0}] north [expr {$die_y1 - [$box yMax]}]]
  set best ""
  set least ""
  foreach {side distance} $distances {
    if {$least eq "" || $distance < $least} {
      set least $distance
      set best $side
    }
  }
  return $best
}

proc expected_side {level name} {
  if {[string match rx_* $name]} {
    return north
  }
  if {$level eq "slb_port"} {
    return south
  }
  if {[string match eg_* $name]} {
    return east
  }
  return west
}

set misplaced 0
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    fail "pin $name is not placed"
    incr misplaced
    continue
  }
  set side [side_of $bterm]
  set expected [expected_side $level $name]
  if {$side ne $expected} {
    fail "pin $name on the $side edge, expected $expected"
    incr misplaced
  }
}
if {$misplaced == 0} {
  pass "$pins pins on their edges"
}

# Clocks and resets enter at the southwest, in the lower half of the west edge
if {$level eq "slb_top"} {
  set lower_half [expr {$die_y0 + ($die_y1 - $die_y0) / 2}]
  foreach name {clk_core clk_cfg rst_core_n rst_cfg_n} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [[$bterm getBBox] yMax] > $lower_half} {
      fail "pin $name is not in the lower half of the west edge"
    }
  }
}

# OUTLINE
# The die area goals of both levels, and near 1.6:1 at the top
set target_area [dict create slb_port 6530 slb_top 89000]
set width [um [expr {$die_x1 - $die_x0}]]
set height [um [expr {$die_y1 - $die_y0}]]
set text [format "die %.2f x %.2f um, %.0f um2, at most %d" $width $height [expr {$width * $height}] \
  [dict get $target_area $level]]
if {$width * $height > [dict get $target_area $level]} {
  fail $text
} else {
  pass $text
}
if {$level eq "slb_top"} {
  set text [format "aspect %.3f:1, 1.5 to 1.7" [expr {$width / $height}]]
  if {$width / $height < 1.5 || $width / $height > 1.7} {
    fail $text
  } else {
    pass $text
  }
}

# MACRO ORIENTATION AND CHANNELS
# Every SRAM's pins face west, and each cell macro's pin channel is at most 12 um
set facing_east 0
set cell_macros {}
foreach inst $macros {
  set master_name [[$inst getMaster] getName]
  if {![string match fakeram7_* $master_name]} {
    continue
  }
  set box [$inst getBBox]
  set iterm [$inst findITerm clk]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
    fail "[$inst getName] ($master_name) has its pins facing east, orientation [$inst getOrient]"
    incr facing_east
  }
  if {$master_name eq "fakeram7_256x256"} {
    lappend cell_macros [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
if {$facing_east == 0} {
  pass "every SRAM's pins face west"
}
# A channel runs to the nearest macro or partition west of the macro that
# faces it, or to the core's edge
set core_west [[$block getCoreArea] xMin]
foreach entry $cell_macros {
  lassign $entry x_min x_max name
  set box [[$block findInst $name] getBBox]
  set west_edge $core_west
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other_box xMax] <= $x_min && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      set west_edge [expr {max($west_edge, [$other_box xMax])}]
    }
  }
  set channel [um [expr {$x_min - $west_edge}]]
  if {$channel > $max_channel + 1e-3} {
    fail [format "channel west of %s is %.2f um, at most %.1f" $name $channel $max_channel]
  }
}
if {$level eq "slb_top" && [llength $cell_macros] != 8} {
  fail "[llength $cell_macros] cell macros, expected 8"
}

# PARTITIONS
# The four partitions stand in the north band, port 0 at the west
if {$level eq "slb_top"} {
  set previous -1
  foreach port {0 1 2 3} {
    set inst [$block findInst u_port$port]
    if {$inst eq "NULL"} {
      fail "partition u_port$port missing"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] <= $previous} {
      fail "u_port$port is not east of u_port[expr {$port - 1}]"
    }
    set previous [$box xMin]
    foreach macro $macros {
      if {[[$macro getMaster] getName] eq "fakeram7_256x256" && [[$macro getBBox] yMax] > [$box yMin]} {
        fail "u_port$port is not north of the cell macros"
        break
      }
    }
  }
}

# SCAN FLOPS
# Every flop is a scan flop except the synchroniser stages, which stay off the chains
set plain 0
set scan 0
set wrong 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {[string match SDF* $master_name]} {
    incr scan
    if {$excluded} {
      fail "synchroniser flop $name is a scan flop"
      incr wrong
    }
  } elseif {[string match DFF* $master_name] || [string match ASYNC_DFF* $master_name]} {
    incr plain
    if {!$excluded} {
      fail "flop $name ($master_name) is not a scan flop"
      incr wrong
    }
  }
}
if {$scan == 0} {
  fail "no scan flops"
} elseif {$wrong == 0} {
  pass "$scan scan flops, $plain synchroniser flops off the chains"
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL $level: $failures failures"
  exit 1
}
puts "FLOORPLAN CHECK PASS $level"
