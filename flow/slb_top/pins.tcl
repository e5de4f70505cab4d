# MAC PINS
# Each MAC pin sits on the die's north edge straight above the partition pin it feeds
set block [ord::get_db_block]
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set mac_pins {}
foreach bterm [$block getBTerms] {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "slb_port" && [string match rx_* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      place_pin -pin_name [$bterm getName] -layer $pin_layer_ns -location [list $x $die_top] \
        -pin_size [list [ord::dbu_to_microns [$box dx]] [ord::dbu_to_microns [$box dy]]] -force_to_die_boundary
      lappend mac_pins [$bterm getName]
      break
    }
  }
}

# WEST AND EAST PINS
# Clocks and resets enter lowest on the west edge, beside slb_regs, with AXI4-Lite
# above them and the test pins at the top of the band. Egress leaves on the east
# edge beside the frame banks.
set band_bottom 0
set band_top $die_top
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram7_256x256 { set band_bottom [expr {max($band_bottom, [ord::dbu_to_microns [$box yMax]])}] }
    slb_port { set band_top [expr {min($band_top, [ord::dbu_to_microns [$box yMin]])}] }
  }
}
set west_clock {}
set west_axi {}
set west_test {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $mac_pins} {
    continue
  }
  switch -glob $name {
    clk_* - rst_* { lappend west_clock $name }
    s_axi_* { lappend west_axi $name }
    eg_* { lappend east $name }
    default { lappend west_test $name }
  }
}
set axi_bottom [expr {$band_bottom + 4}]
set test_bottom [expr {$band_top - 12}]
set_io_pin_constraint -pin_names $west_clock -region left:$band_bottom-$axi_bottom
set_io_pin_constraint -pin_names $west_axi -region left:$axi_bottom-$test_bottom
set_io_pin_constraint -pin_names $west_test -region left:$test_bottom-$band_top
set_io_pin_constraint -pin_names $east -region right:$band_bottom-$band_top
# Two tracks apart: the clocks' non-default rule left clk_cfg too close to
# rst_cfg_n on the next track (R24)
place_pins -hor_layers $pin_layer_ew -ver_layers $pin_layer_ns -min_distance 2 -min_distance_in_tracks
