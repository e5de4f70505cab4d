# The chains are stitched at global placement by location alone, so a clk_core
# chain at the top wandered between the bank, drain and ungated trees about a
# thousand times, and each hop between two trees missed hold at FF by up to
# 127 ps (R17). Here each chain is stitched again, tree by tree, in the same
# stripes, so that it crosses between trees only where one region ends.

set block [ord::get_db_block]
set stripe [ord::microns_to_dbu 5.4]

proc clock_region {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ~ungated
}

# The chain's ends are the nets behind the port buffers
proc chain_head {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          return [$pin getNet]
        }
      }
    }
  }
  return $net
}
proc chain_tail {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          return $pin
        }
      }
    }
  }
  return $bterm
}

foreach {domain chain} $scan_chains {
  set flops {}
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst scan_domain]
    if {$property eq "NULL" || [$property getValue] ne $domain} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $stripe}]
    lappend flops [list [clock_region $inst] $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set flops [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $flops]]]

  set previous [chain_head [$block findBTerm "scan_in\[$chain\]"]]
  set region ""
  set crossings 0
  foreach entry $flops {
    set inst [lindex $entry 3]
    if {[lindex $entry 0] ne $region} {
      set region [lindex $entry 0]
      incr crossings
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set tail [chain_tail [$block findBTerm "scan_out\[$chain\]"]]
  $tail disconnect
  $tail connect $previous
  utl::info FLW 17 "chain $chain on $domain: [llength $flops] flops in $crossings clock regions"
}
