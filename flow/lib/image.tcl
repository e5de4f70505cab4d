source flow/lib/flow.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
read_views slow
read_db $out/$stage.odb

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# The image needs an explicit area when no window is open
set die [[ord::get_db_block] getDieArea]
save_image -width 1600 -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  $out/[dict get {3_place place 5_global_route grt final final} $stage].png
