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
# Standard cells and taps over the free rows. The specification's figure is
# taken where the floorplan sizes the rows, on the netlist with its scan flops
# and before any placement buffer or tree. The routed figure is printed
# beside it. The tolerance is the floorplan check's 3 points.
proc utilisation {block} {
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
  return [list $cell_area $row_area]
}
set port_floorplan [open_block PORT_FLOORPLAN build/slb_port/2_floorplan.odb]
set top_floorplan [open_block TOP_FLOORPLAN build/slb_top/2_floorplan.odb]
foreach floorplan [list $port_floorplan $top_floorplan] routed [list $port_block $top_block] target {58 52} {
  lassign [utilisation $floorplan] cell_area row_area
  lassign [utilisation $routed] routed_area routed_rows
  puts [format "%s: %.0f um2 of cells on %.0f um2 of rows at the floorplan, %.0f um2 on %.0f um2 routed (%.2f%%)" \
    [$floorplan getName] $cell_area $row_area $routed_area $routed_rows [expr {100 * $routed_area / $routed_rows}]]
  figure utilisation_[$floorplan getName]_pct [expr {100 * $cell_area / $row_area}] \
    [expr {$target - 3}]..[expr {$target + 3}] %.2f
}

# OUTLINE
# Near 1.6:1, held to 1.5 to 1.7 as in the floorplan check
set die [$top_block getDieArea]
set die_width [um $top_block [$die dx]]
set die_height [um $top_block [$die dy]]
puts [format "slb_top: die %.2f x %.2f um" $die_width $die_height]
figure aspect_slb_top [expr {$die_width / $die_height}] 1.5..1.7 %.3f
figure die_area_slb_top_um2 [expr {$die_width * $die_height}] <=89000 %.0f

# CHANNELS
# The channel west of each macro and partition, to the next macro, partition
# or core edge that faces it, is held to the specification's 12 um at most.
# The band between the macro row and the partitions is the top logic's and
# no channel.
set core [$top_block getCoreArea]
set west_edge [um $top_block [$core xMin]]
set blocks {}
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocks [list [$inst getName] [[$inst getMaster] getName] [um $top_block [$box xMin]] \
      [um $top_block [$box yMin]] [um $top_block [$box xMax]] [um $top_block [$box yMax]]]
  }
}
foreach {master count} {fakeram7_256x256 8 fakeram7_256x32 8 fakeram7_64x256 2 slb_port 4} {
  if {[llength [lsearch -all -index 1 $blocks $master]] != $count} {
    error "expected $count $master at the top"
  }
}
set widest 0.0
foreach block $blocks {
  lassign $block name master x0 y0 x1 y1
  set neighbour $west_edge
  foreach other $blocks {
    lassign $other - - ox0 oy0 ox1 oy1
    if {$ox1 <= $x0 + 1e-6 && $oy0 < $y1 && $oy1 > $y0} {
      set neighbour [expr {max($neighbour, $ox1)}]
    }
  }
  set width [expr {$x0 - $neighbour}]
  puts [format "channel west of %s (%s): %.2f um" $name $master $width]
  set widest [expr {max($widest, $width)}]
}
figure channel_max_um $widest <=12 %.2f

finish "LAYOUT TARGETS"
