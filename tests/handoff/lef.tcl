source flow/lib/platform.tcl
set design $::env(LEVEL)
source flow/$design/setup.tcl

foreach variable {LEF ODB} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    error "missing input $variable"
  }
}
set lef_file $::env(LEF)

# ROUTED LEVEL
# Outline and pins to compare with, from the routed database in a database of
# its own
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $::env(ODB)
set block [[$routed_db getChip] getBlock]
set die [$block getDieArea]
set expected [dict create]
foreach bterm [$block getBTerms] {
  dict set expected [$bterm getName] [list [$bterm getSigType] [$bterm getIoType]]
}

# ABSTRACT
# A LEF with errors is discarded by the reader, and any warning fails too
read_lef $tech_lef
utl::redirectStringBegin
set failed [catch {read_lef $lef_file} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$failed} {
  error "$lef_file: $message"
}
if {[regexp -line {^\[(WARNING|ERROR).*$} $log line]} {
  error "$lef_file: $line"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$lef_file has no macro $design"
}

# OUTLINE
set faults 0
if {[$master getType] ne "BLOCK"} {
  puts "class [$master getType], expected BLOCK"
  incr faults
}
set tech_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set routed_dbu [$block getDbUnitsPerMicron]
foreach {name size die_size} [list width [$master getWidth] [$die dx] height [$master getHeight] [$die dy]] {
  set size_um [expr {double($size) / $tech_dbu}]
  set die_um [expr {double($die_size) / $routed_dbu}]
  if {abs($size_um - $die_um) > 0.001} {
    puts [format "%s %.3f um, the routed die %.3f um" $name $size_um $die_um]
    incr faults
  }
}

# PINS
# Every pin of the routed level with its use and direction, each with a shape
proc layers_of {boxes} {
  set layers {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
      lappend layers [$layer getName]
    }
  }
  return [lsort -unique -dictionary $layers]
}
set pin_layers [dict create]
set found [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  dict set found $name 1
  if {![dict exists $expected $name]} {
    puts "pin $name is not on the routed level"
    incr faults
    continue
  }
  if {[list [$mterm getSigType] [$mterm getIoType]] ne [dict get $expected $name]} {
    puts "pin $name is [$mterm getSigType] [$mterm getIoType], expected [dict get $expected $name]"
    incr faults
  }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    set boxes [concat $boxes [$mpin getGeometry]]
  }
  set layers [layers_of $boxes]
  if {[llength $layers] == 0} {
    puts "pin $name has no shape"
    incr faults
  }
  dict lappend pin_layers [expr {[$mterm getSigType] in {POWER GROUND} ? $name : "signal"}] {*}$layers
}
dict for {name use} $expected {
  if {![dict exists $found $name]} {
    puts "pin $name of the routed level is missing"
    incr faults
  }
}
foreach supply {VDD VSS} {
  if {![dict exists $pin_layers $supply]} {
    puts "no supply pin $supply"
    incr faults
  }
}

# OBSTRUCTIONS
# Every routing layer up to the level's top layer must be blocked
set blocked [layers_of [$master getObstructions]]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getRoutingLevel] <= [[[[ord::get_db] getTech] findLayer $max_layer] getRoutingLevel] &&
      [$layer getName] ni $blocked} {
    puts "layer [$layer getName] is not blocked"
    incr faults
  }
}

puts [format "abstract: %s %.3f x %.3f um, %d pins" $design [expr {double([$master getWidth]) / $tech_dbu}] \
  [expr {double([$master getHeight]) / $tech_dbu}] [dict size $found]]
dict for {name layers} $pin_layers {
  puts "  $name on [lsort -unique -dictionary $layers]"
}
puts "  obstructions on $blocked"
if {$faults > 0} {
  error "$lef_file: $faults faults"
}
puts "LEF READBACK $lef_file PASS"
