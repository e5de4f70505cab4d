# MAC pins face the die's north edge, every other pin faces the top logic to the south
set north {}
set south {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match rx_* [$bterm getName]]} {
    lappend north [$bterm getName]
  } else {
    lappend south [$bterm getName]
  }
}
set_io_pin_constraint -region top:* -pin_names $north
set_io_pin_constraint -region bottom:* -pin_names $south
place_pins -hor_layers $pin_layer_ew -ver_layers $pin_layer_ns -min_distance 2 -min_distance_in_tracks
