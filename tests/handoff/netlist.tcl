source flow/lib/platform.tcl
set design $::env(LEVEL)
source flow/$design/setup.tcl

proc input {variable} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    error "missing input $variable"
  }
  return $::env($variable)
}

# A view is read with its messages captured, and any warning or error in them
# fails the check, since the timer reads on past most faults
proc read_view {command file} {
  sta::redirect_string_begin
  set failed [catch {$command $file} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "$file: $message"
  }
  if {[regexp -line {^(Warning|Error).*$} $log line]} {
    error "$file: $line"
  }
}

# LIBRARIES
# The top's partitions are linked from the partition's own hand-off view
set corner $::env(CORNER)
suppress_msg 1212
foreach lib [concat [cell_libs $corner] [macro_libs]] {
  read_liberty $lib
}
unsuppress_msg 1212
foreach block $blocks {
  read_view read_liberty [input BLOCK_LIB]
}

# The level's own timing view goes in before its netlist, which then links as
# the design, since a module may share its name with a library cell
if {[info exists ::env(LIB)]} {
  read_view read_liberty [input LIB]
}

# NETLIST
# Tap and end cells have no Liberty view and link as empty boxes
set netlist [input NETLIST]
read_view read_verilog $netlist
suppress_msg 198
link_design $design
unsuppress_msg 198
puts "netlist: $netlist linked, [llength [get_cells *]] cells, [llength [get_ports *]] ports"
