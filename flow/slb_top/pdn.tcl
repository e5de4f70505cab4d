add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# M1 to M6 repeat the partition grid. M7 straps cross the partitions and land on
# their M6 pins. M8 and M9 carry the current from the bumps.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing rules (V6 and V8)
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
define_pdn_grid -name partition -macro -cells slb_port
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMS
# Their supply pins are M4 bars, reached by the core grid's M5 stripes
define_pdn_grid -name sram -macro -cells {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# FEED POINTS
# Each rail takes its bumps on every other M9 strap of its own, 50 um apart
# along the strap, which puts a rail's bumps on a 50 um grid. A bump is fed at
# four points along the 12 um of strap under its 16 um pad, because M9 is thin
# and one point per bump overstates the drop.
set feed_file [open $out/reports/feed_points.txt w]
set core [[ord::get_db_block] getCoreArea]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set index 0
  foreach x [lsort -integer -unique $straps] {
    if {$index % 2 == 0} {
      for {set y [expr {[$core yMin] + [ord::microns_to_dbu 25]}]} {$y < [$core yMax]} {incr y [ord::microns_to_dbu 50]} {
        foreach offset {-6 -2 2 6} {
          puts $feed_file [format "%s M9 %.3f %.3f" $net_name [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + $offset}]]
        }
      }
    }
    incr index
  }
}
close $feed_file
