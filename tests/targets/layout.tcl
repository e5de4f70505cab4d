source tests/targets/figure.tcl

proc open_block {variable default} {
  set file [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
  if {![file exists $file]} {
    error "missing input $file ($variable)"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# DATABASES
set port_block [open_block PORT_ODB build/slb_port/final.odb]
set top_block [open_block TOP_ODB build/slb_top/final.odb]

# SLVT SHARE
# Logic cells only: taps, fillers and antenna diodes carry no Vt choice
proc count_cells {block} {
  set cells 0
  set slvt 0
  set partitions 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "slb_port"} {
      incr partitions
    }
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt $partitions]
}

lassign [count_cells $port_block] port_cells port_slvt
lassign [count_cells $top_block] top_cells top_slvt partitions
if {$partitions != 4} {
  error "$partitions slb_port instances at the top, expected 4"
}
puts "slb_port: $port_slvt SLVT of $port_cells cells"
puts "slb_top: $top_slvt SLVT of $top_cells cells, with $partitions partitions"

figure slvt_share_slb_port_pct [expr {100.0 * $port_slvt / $port_cells}] <=28
figure slvt_share_slb_top_pct [expr {100.0 * $top_slvt / $top_cells}] <=28
set design_cells [expr {$top_cells + $partitions * $port_cells}]
set design_slvt [expr {$top_slvt + $partitions * $port_slvt}]
figure slvt_share_design_pct [expr {100.0 * $design_slvt / $design_cells}] <=28

# UTILISATION
# Standard cells and taps over the free rows, as the floorplan sizes them.
# The tolerance is the floorplan check's 3 points.
foreach block [list $port_block $top_block] target {58 52} {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um $block [$box dx]] * [um $block [$box dy]]}]
  }
  puts [format "%s: %.0f um2 of cells on %.0f um2 of rows" [$block getName] $cell_area $row_area]
  figure utilisation_[$block getName]_pct [expr {100 * $cell_area / $row_area}] [expr {$target - 3}]..[expr {$target + 3}] %.2f
}

# CHANNELS
# The floorplan's channels at the top: west of each cell macro, between the
# link RAMs of the cluster, between the frame banks, east of the frame banks
# for the egress, and between the partitions. The band between the rows is
# the top logic's and no channel. Each is held to the specification's 12 um
# at most.
set core [$top_block getCoreArea]
set spans [dict create]
foreach inst [$top_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    dict lappend spans [$master getName] [list [um $top_block [$box xMin]] [um $top_block [$box xMax]] [$inst getName]]
  }
}
foreach {master count} {fakeram7_256x256 8 fakeram7_256x32 8 fakeram7_64x256 2 slb_port 4} {
  if {![dict exists $spans $master] || [llength [dict get $spans $master]] != $count} {
    error "expected $count $master at the top"
  }
  dict set spans $master [lsort -real -index 0 [dict get $spans $master]]
}

proc gaps {spans} {
  set widths {}
  foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
    lappend widths [expr {[lindex $right 0] - [lindex $left 1]}]
  }
  return $widths
}

set west_edge [um $top_block [$core xMin]]
set east_edge [um $top_block [$core xMax]]
set cell_macros [dict get $spans fakeram7_256x256]
set frames [dict get $spans fakeram7_64x256]
set channels [dict create \
  cell_macro_channel [concat [expr {[lindex $cell_macros 0 0] - $west_edge}] [gaps $cell_macros]] \
  link_ram_channel [gaps [dict get $spans fakeram7_256x32]] \
  frame_bank_channel [gaps $frames] \
  egress_strip [expr {$east_edge - [lindex $frames end 1]}] \
  partition_gap [gaps [dict get $spans slb_port]]]
dict for {name widths} $channels {
  puts [format "%s: %s um" $name [join [lmap width $widths {format %.2f $width}] " "]]
  figure ${name}_um [tcl::mathfunc::max {*}$widths] <=12 %.2f
}

finish "LAYOUT TARGETS"
