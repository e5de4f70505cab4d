source tests/handoff/netlist.tcl

set faults 0

# CELL
set library ${design}_$corner
set cell [get_lib_cells -quiet $library/$design]
if {[llength $cell] != 1} {
  error "$::env(LIB) holds no cell $library/$design"
}

# CORNER
# The view's nominal voltage and temperature must be the kit's for its corner
proc nominal {file} {
  set stream [open $file]
  set head [read $stream 4096]
  close $stream
  if {![regexp {nom_temperature\s*:\s*([-\d.]+)} $head -> temperature] ||
      ![regexp {nom_voltage\s*:\s*([\d.]+)} $head -> voltage]} {
    error "$file gives no nominal voltage and temperature"
  }
  return [format "%.2f V, %.0f C" $voltage $temperature]
}
set view_corner [nominal $::env(LIB)]
set kit_corner [nominal [flop_lib $corner]]
if {$view_corner ne $kit_corner} {
  error "$::env(LIB) is at $view_corner, the kit's $corner corner at $kit_corner"
}

# PINS AGAINST THE NETLIST'S PORTS
# Bus members only, by name and direction. write_timing_model writes the
# supplies as plain inputs, which the netlist has no port for.
set view_pins [dict create]
set supplies {}
foreach pin [get_lib_pins $library/$design/*] {
  set name [get_name $pin]
  if {$name in {VDD VSS}} {
    lappend supplies $name
  } elseif {![$pin is_bus]} {
    dict set view_pins $name [get_property $pin direction]
  }
}
if {[lsort $supplies] ne {VDD VSS}} {
  puts "supply pins $supplies, expected VDD and VSS"
  incr faults
}
set netlist_ports [dict create]
foreach port [get_ports *] {
  dict set netlist_ports [get_name $port] [get_property $port direction]
}
dict for {name direction} $netlist_ports {
  if {![dict exists $view_pins $name]} {
    puts "port $name is not in the view"
    incr faults
  } elseif {[dict get $view_pins $name] ne $direction} {
    puts "port $name is $direction in the netlist and [dict get $view_pins $name] in the view"
    incr faults
  }
}
dict for {name direction} $view_pins {
  if {![dict exists $netlist_ports $name]} {
    puts "view pin $name is not in the netlist"
    incr faults
  }
}

# ARCS
# Every output has an arc into it, except one that the netlist ties to a
# constant
set driven [dict create]
foreach arc_set [$cell timing_arc_sets] {
  dict set driven [get_name [$arc_set to]] 1
}
set tied 0
dict for {name direction} $netlist_ports {
  if {$direction ne "output" || [dict exists $driven $name]} {
    continue
  }
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_ports $name]] -filter "direction == output"]
  if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
    incr tied
    continue
  }
  puts "output $name has no timing arc"
  incr faults
}
set arcs [llength [$cell timing_arc_sets]]
puts "view: $library/$design at $view_corner, [dict size $view_pins] signal pins, $arcs arc sets, $tied outputs tied to a constant"
if {$faults > 0 || $arcs == 0} {
  error "$::env(LIB): $faults pins differ from the netlist or lack an arc"
}
puts "LIBERTY READBACK $library PASS"
