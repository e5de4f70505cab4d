source tests/handoff/netlist.tcl

# CONSTRAINTS
# Any warning, such as an object that matches nothing, fails the check
set sdc_file [input SDC]
read_view read_sdc $sdc_file
set clocks [all_clocks]
if {[llength $clocks] == 0} {
  error "$sdc_file defines no clock"
}
puts "constraints: [llength $clocks] clocks ([lsort [lmap clock $clocks {get_name $clock}]])"
puts "SDC READBACK $sdc_file PASS"
