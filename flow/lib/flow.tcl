source flow/lib/platform.tcl
source flow/lib/margins.tcl
source flow/$::env(DESIGN)/setup.tcl
set out $::env(OUT)
set sdc_file $::env(SDC)
set_thread_count $::env(THREADS)

proc read_views {corners} {
  read_lef $::tech_lef
  foreach lef [concat [cell_lefs] [macro_lefs]] {
    read_lef $lef
  }
  foreach block $::blocks {
    read_lef $::env(BLOCK_VIEWS)/$block.lef
  }
  source $::platform_dir/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [concat [cell_libs $corner] [macro_libs]] {
      read_liberty {*}$corner_args $lib
    }
    foreach block $::blocks {
      read_liberty {*}$corner_args $::env(BLOCK_VIEWS)/${block}_$corner.lib
    }
  }
}

# A constraint that names nothing is an error here, because the timer only warns
proc read_constraints {} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $::sdc_file} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error $message
  }
  set misses [regexp -all -line {not found|no valid objects} $log]
  if {$misses > 0} {
    utl::error FLW 1 "$misses constraints in $::sdc_file match nothing"
  }
}

proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {[regexp {(\d+) unconstrained endpoints} $log -> count]} {
    utl::error FLW 2 "$count unconstrained endpoints"
  }
  if {[regexp {Warning: There (is|are) (\d+) (unclocked register|combinational loop)} $log line]} {
    utl::error FLW 3 $line
  }
}

# Every supply pin must be on a net, and once cells are legal, on the grid too
proc check_supplies {{legal 1}} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        utl::warn FLW 4 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        incr open
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 5 "$open supply pins are unconnected"
  }
  if {$legal} {
    foreach net {VDD VSS} {
      check_power_grid -net $net -error_file $::out/reports/grid_$net.rpt
    }
  }
}

proc load_netlist {} {
  read_views slow
  read_verilog $::out/1_synth.v
  link_design $::design
  read_constraints
  source $::platform_dir/setRC.tcl
  # The platform's clock estimate is 51 ohm/um, and the trees run on M4 and up
  set_wire_rc -clock -layer M5
}

# Stages after the clock tree read the constraints with propagated clocks
proc load_stage {stage {corners slow}} {
  read_views $corners
  read_db $::out/$stage.odb
  set ::clock_tree_built [expr {$stage ni {2_floorplan 3_global_place 3_place}}]
  read_constraints
  source $::platform_dir/setRC.tcl
  # The platform's clock estimate is 51 ohm/um, and the trees run on M4 and up
  set_wire_rc -clock -layer M5
}

proc save_stage {stage} {
  write_db $::out/$stage.odb
}

proc lef_size {lef} {
  set file [open $lef]
  regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} [read $file] -> width height
  close $file
  return [list $width $height]
}

proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc std_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" || [$master getType] eq "CORE_WELLTAP"} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

proc row_area {} {
  set area 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  return $area
}

# Macros and partitions must be placed, inside the core and clear of each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      utl::error FLW 6 "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 7 "macro $name lies outside the core"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 8 "macro $name overlaps [$other getName]"
      }
    }
    lappend placed $inst
  }
  utl::info FLW 9 "[llength $placed] macros placed legally"
}
