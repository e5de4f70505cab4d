source flow/lib/flow.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
read_views slow
read_db $out/$stage.odb

# Partitions, macros and cells, with the clock trunk drawn over them and no
# signal or supply wire, small enough to read at the README's width
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::clear_highlights -1
select -type Net -name clock_* -highlight 0
set die [[ord::get_db_block] getDieArea]
save_image -width 900 -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  $out/summary.png
