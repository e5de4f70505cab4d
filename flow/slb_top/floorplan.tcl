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
# Bank b (slices 2b and 2b+1) sits below partition b, each macro with its pin channel
set bank_pitch [expr {2 * ($cell_width + $cell_macro_channel)}]
set core_width [expr {4 * $bank_pitch}]
set die_width [expr {$core_width + 2 * $core_margin}]

# Macros snap to 0.432 um in x (sites and M5 tracks) and 0.048 um in y (M4 tracks)
proc place_fixed {inst x y {orient R0}} {
  set x [expr {floor($x / 0.432 + 1e-6) * 0.432}]
  set y [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
  $inst setPlacementStatus NONE
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

proc build_outline {band_height} {
  global core_margin cell_width cell_height cell_macro_channel link_width link_ram_channel frame_width
  global partition_height partition_gap north_strip macro_halo egress_strip bank_pitch core_width die_width
  global cell_macros partitions link_rams frame_banks site corridor

  set core_height [snap [expr {$cell_height + $band_height + $partition_height + $north_strip}] 0.27]
  set die_height [expr {$core_height + 2 * $core_margin}]
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

  # Cell macros stand in one row on the south edge, bank 0 at the west, pins west
  foreach inst $cell_macros slice {0 1 2 3 4 5 6 7} {
    place_fixed $inst [expr {$core_margin + $slice * ($cell_width + $cell_macro_channel) + $cell_macro_channel}] $core_margin
  }
  set band_bottom [expr {$core_margin + $cell_height}]

  # Partitions fill the north band west to east, port 0 at the west
  foreach inst $partitions port {0 1 2 3} {
    place_fixed $inst [expr {$core_margin + $port * $bank_pitch + $partition_gap / 2}] [expr {$band_bottom + $band_height}]
  }

  # Link RAMs cluster at the middle of the band, beside the drain's next-cell select.
  # They and the frame banks stand above a corridor, so that east-west wires
  # need not cross the cell macro row on M6 alone (R19).
  set band_macro_bottom [expr {$band_bottom + $corridor + $macro_halo}]
  set cluster_width [expr {8 * ($link_width + $link_ram_channel)}]
  set x_link [expr {$die_width / 2 - $cluster_width / 2}]
  foreach inst $link_rams slice {0 1 2 3 4 5 6 7} {
    place_fixed $inst [expr {$x_link + $slice * ($link_width + $link_ram_channel) + $link_ram_channel}] \
      $band_macro_bottom
  }

  # Frame banks at the east end of the band, next to the egress pins
  set x_frame [expr {$die_width - $core_margin - $egress_strip - 2 * $frame_width - $cell_macro_channel}]
  foreach inst $frame_banks bank {0 1} {
    place_fixed $inst [expr {$x_frame + $bank * ($frame_width + $cell_macro_channel)}] \
      $band_macro_bottom
  }
}

# The band must hold the frame banks with their halos. It then grows until the
# top's cells and taps fill the specification's 52% of the rows that macros,
# partitions and halos leave free. Each um of band adds a core width of rows.
set corridor 20.0
set band_height [expr {$corridor + $frame_height + 2 * $macro_halo + $band_margin}]
while 1 {
  build_outline $band_height
  tapcell -distance 25 -tapcell_master [primary_cell TAPCELL] -endcap_master [primary_cell TAPCELL] \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
  set shortfall [expr {[std_cell_area] / $cell_utilization - [row_area]}]
  if {$shortfall < 0.27 * $core_width} {
    break
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      odb::dbInst_destroy $inst
    }
  }
  set band_height [expr {$band_height + [snap [expr {$shortfall / $core_width}] 0.27]}]
}

# The band then grows by a fixed allowance for the east-west wires, because the
# partitions leave the top no horizontal layer over them (R18)
set route_band 36.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    odb::dbInst_destroy $inst
  }
}
set band_height [expr {$band_height + [snap $route_band 0.27]}]
build_outline $band_height
tapcell -distance 25 -tapcell_master [primary_cell TAPCELL] -endcap_master [primary_cell TAPCELL] \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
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
