source tests/handoff/netlist.tcl

# PARASITICS
set spef_file [input SPEF]
read_view read_spef $spef_file

# A driver without parasitics counts only if its net has a load. CTS dummy
# loads and unused inputs drive nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}
set partial 0
regexp {Found (\d+) partially unannotated} $annotation -> partial
puts "parasitics: [llength $unannotated] loaded nets without parasitics, $partial partly annotated"
if {[llength $unannotated] > 0 || $partial > 0} {
  error "$spef_file: [llength $unannotated] loaded nets without parasitics (first: [lrange $unannotated 0 4])"
}
puts "SPEF READBACK $spef_file PASS"
