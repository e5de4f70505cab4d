source flow/lib/flow.tcl
load_netlist

# SCAN FLOPS
source flow/lib/scan_swap.tcl

# MACROS AND PARTITIONS
# Instances are found by master and ordered by the index in their names
proc instances_of {master_name index_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      regexp $index_pattern [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

set partitions [instances_of slb_port {u_port(\d+)}]
set cell_macros [instances_of fakeram7_256x256 {u_slice(\d+)}]
set link_rams [instances_of fakeram7_256x32 {u_slice(\d+)}]
set frame_banks [instances_of fakeram7_64x256 {u_frame(\d+)}]

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [size_of [lindex $cell_macros 0]] cell_width cell_height
set link_width [lindex [size_of [lindex $link_rams 0]] 0]
lassign [size_of [lindex $frame_banks 0]] frame_width frame_height
set partition_height [lindex [size_of [lindex $partitions 0]] 1]

# OUTLINE
# Banks 0 and 1 stand west of a centre column and banks 2 and 3 east of it.
# Bank b (slices 2b and 2b+1) sits below partition b, each cell macro with its
# pin channel. The column holds the link RAMs in the macro row and the frame
# banks between partitions 1 and 2, so that the banks' read data and the list
# walk meet at the middle of the die from both sides.
set bank_pitch [expr {2 * ($cell_width + $cell_macro_channel)}]
set link_columns 4
set centre_width [expr {$frame_width + $cell_macro_channel + 2 * $macro_halo}]
set link_channel [expr {$centre_width / $link_columns - $link_width}]
set core_width [expr {ceil((4 * $bank_pitch + $centre_width + 0.2) / 0.054) * 0.054}]
set die_width [expr {$core_width + 2 * $core_margin}]
set x_centre [expr {$core_margin + 2 * $bank_pitch}]

# Macros snap to 0.432 um in x (sites and M5 tracks) and 0.048 um in y (M4 tracks)
proc place_fixed {inst x y {orient R0}} {
  set x [expr {floor($x / 0.432 + 1e-6) * 0.432}]
  set y [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
  $inst setPlacementStatus NONE
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# West of the centre column for banks 0 and 1, east of it for banks 2 and 3
proc bank_x {bank} {
  global core_margin bank_pitch centre_width
  return [expr {$core_margin + $bank * $bank_pitch + ($bank >= 2 ? $centre_width : 0)}]
}

proc build_outline {band_height} {
  global core_margin cell_width cell_height cell_macro_channel link_width frame_width
  global frame_height partition_height partition_gap north_strip macro_halo core_width die_width
  global cell_macros partitions link_rams frame_banks site x_centre centre_width link_columns link_channel

  set core_height [snap [expr {$cell_height + $band_height + $partition_height + $north_strip}] 0.27]
  set die_height [expr {$core_height + 2 * $core_margin}]
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

  # Cell macros stand in one row on the south edge, slice 0 at the west, pins west
  foreach inst $cell_macros slice {0 1 2 3 4 5 6 7} {
    set x [expr {[bank_x [expr {$slice / 2}]] + ($slice % 2) * ($cell_width + $cell_macro_channel)}]
    place_fixed $inst [expr {$x + $cell_macro_channel}] $core_margin
  }
  set band_bottom [expr {$core_margin + $cell_height}]

  # Link RAMs fill the macro row of the centre column in two rows of four.
  # Their channels are route-only, narrower than the cluster's 4 um in R26.
  set link_pitch [expr {$link_width + $link_channel}]
  set link_row_pitch [expr {($cell_height + $macro_halo) / 2}]
  foreach inst $link_rams slice {0 1 2 3 4 5 6 7} {
    set column [expr {$slice % $link_columns}]
    set row [expr {$slice / $link_columns}]
    place_fixed $inst [expr {$x_centre + $column * $link_pitch + $link_channel}] \
      [expr {$core_margin + $row * $link_row_pitch}]
  }

  # Partitions fill the north band, port 0 at the west, each above its bank
  set partition_y [expr {$band_bottom + $band_height}]
  foreach inst $partitions port {0 1 2 3} {
    place_fixed $inst [expr {[bank_x $port] + $partition_gap / 2}] $partition_y
  }

  # Frame banks stack in the gap between partitions 1 and 2, pins west, the
  # upper one at the core's north edge
  set core_top [expr {floor(($core_margin + $core_height) / 0.048) * 0.048 - 0.048}]
  set x_frame [expr {$x_centre - $partition_gap / 2 + $cell_macro_channel}]
  foreach inst $frame_banks bank {0 1} {
    set y [expr {$core_top - (2 - $bank) * $frame_height - (1 - $bank) * 2 * $macro_halo}]
    place_fixed $inst $x_frame $y
  }
}

# The band between the macro row and the partitions grows until the top's
# cells and taps fill the specification's 52% of the rows that macros,
# partitions and halos leave free. Each um of band adds a core width of rows.
proc clear_taps {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      odb::dbInst_destroy $inst
    }
  }
}
set band_height 15.0
while 1 {
  build_outline $band_height
  tapcell -distance 25 -tapcell_master [primary_cell TAPCELL] -endcap_master [primary_cell TAPCELL] \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
  set shortfall [expr {[std_cell_area] / $cell_utilization - [row_area]}]
  if {$shortfall < 0.27 * $core_width} {
    break
  }
  clear_taps
  set band_height [expr {$band_height + [snap [expr {$shortfall / $core_width}] 0.27]}]
}
# NORTH STRIP
# The strip above the partitions is for the hold buffers of their MAC-side
# pins. Global placement filled it with 8,800 cells of band logic, whose
# wires then crossed the partitions, where the top has only M7, and the
# strip's few horizontal tracks: 27,000 of the 28,000 gcells of overflow at
# a global route of R27's first placement lay over the partition band. A soft
# blockage keeps global placement out and leaves the rows to the buffers that
# repair places later.
set partition_top 0
foreach inst $partitions {
  set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
}
set core [[ord::get_db_block] getCoreArea]
set strip [odb::dbBlockage_create [ord::get_db_block] [$core xMin] $partition_top [$core xMax] [$core yMax]]
$strip setSoft

set die [[ord::get_db_block] getDieArea]
utl::info FLW 30 [format "die %.2f x %.2f um, bank pitch %.2f um, band %.2f um" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] $bank_pitch $band_height]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
check_macros

# PINS
source flow/slb_top/pins.tcl

# GRID
source flow/slb_top/pdn.tcl
check_supplies

utl::info FLW 31 [format "utilisation %.1f%% of %.1f um2 of rows" [expr {100 * [std_cell_area] / [row_area]}] [row_area]]
save_stage 2_floorplan
