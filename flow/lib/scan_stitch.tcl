# Stitches one chain per clock domain by location, in stripes of one strap
# pitch walked in alternate directions. The ungated flops beside a clock gate
# go to the tail of their chain, because in shift they are clocked about 200 ps
# before the gated flops and would break hold into one.

set block [ord::get_db_block]
set stripe [ord::microns_to_dbu 5.4]

foreach {domain chain} $scan_chains {
  set flops {}
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst scan_domain]
    if {$property eq "NULL" || [$property getValue] ne $domain} {
      continue
    }
    set gated [[odb::dbIntProperty_find $inst scan_gated] getValue]
    lassign [$inst getLocation] x y
    set row [expr {$y / $stripe}]
    lappend flops [list [expr {1 - $gated}] $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $flops]]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach entry $flops {
    set inst [lindex $entry 3]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties the chain output low, so the port moves to the last flop
  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_output getNet]
  $scan_output disconnect
  $scan_output connect $previous
  if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  utl::info FLW 15 "chain $chain on $domain: [llength $flops] flops"
}
