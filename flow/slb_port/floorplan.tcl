source flow/lib/flow.tcl
load_netlist

# SCAN FLOPS
source flow/lib/scan_swap.tcl

# OUTLINE
# The partition sits above its own bank, two cell macros with their pin channels
lassign [lef_size $platform_dir/lef/fakeram7_256x256.lef] cell_macro_width
set width [expr {2 * ($cell_macro_width + $cell_macro_channel) - $partition_gap}]
set width [expr {floor($width / 0.054) * 0.054}]
set cell_area [std_cell_area]
set height [snap [expr {$cell_area / $cell_utilization / ($width - 2 * $core_margin) + 2 * $core_margin}] 0.27]
utl::info FLW 20 [format "cell area %.1f um2, outline %.3f x %.3f um" $cell_area $width $height]
initialize_floorplan -site $site \
  -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# PINS
source flow/slb_port/pins.tcl

# TAPS AND GRID
tapcell -distance 25 -tapcell_master [primary_cell TAPCELL] -endcap_master [primary_cell TAPCELL]
source flow/slb_port/pdn.tcl
check_supplies

utl::info FLW 21 [format "utilisation %.1f%%" [expr {100 * [std_cell_area] / [row_area]}]]
save_stage 2_floorplan
