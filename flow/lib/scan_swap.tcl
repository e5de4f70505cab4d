# Replaces plain flops by ASAP7 scan flops in place. SE joins scan_en. Until the
# chains are stitched by location, SI loops back to the flop's own QN, so that
# every scan input is driven and timed. Each swapped flop keeps its clock domain
# and whether it sits behind a clock gate in properties, so that stitching builds
# one chain per domain with the ungated flops at its tail.

set block [ord::get_db_block]
set db [ord::get_db]
array set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Follows a clock pin back through clock gates and buffers to its port, and
# tells whether a clock gate lies on the way
proc clock_source {iterm} {
  set gated 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [[lindex $bterms 0] getName] $gated]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  return [list "" $gated]
}

set scan_enable [[$block findBTerm scan_en] getNet]
array set excluded_count {}
foreach pattern $scan_excluded {
  set excluded_count($pattern) 0
}
array set domain_count {}
foreach domain [dict keys $scan_chains] {
  set domain_count($domain) 0
}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  set name [$inst getName]
  set matched ""
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} {
      set matched $pattern
      break
    }
  }
  if {$matched ne ""} {
    incr excluded_count($matched)
    continue
  }
  if {![regexp {^(DFFHQNx\d)_(ASAP7_75t_\w+)$} $master_name -> base suffix]} {
    utl::error FLW 14 "$name ($master_name) has no scan twin"
  }

  lassign [clock_source [$inst findITerm CLK]] domain gated
  if {![info exists domain_count($domain)]} {
    utl::error FLW 10 "$name is clocked from '$domain', which is no scan domain of $design"
  }
  incr domain_count($domain)

  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster $scan_twin($base)_$suffix] $name]
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  [$twin findITerm SI] connect [dict get $nets QN]
  odb::dbStringProperty_create $twin scan_domain $domain
  odb::dbIntProperty_create $twin scan_gated $gated
}

foreach pattern $scan_excluded {
  if {$excluded_count($pattern) == 0} {
    utl::error FLW 11 "scan exclusion '$pattern' matches no flop"
  }
  utl::info FLW 12 "kept off the chains by '$pattern': $excluded_count($pattern) flops"
}
foreach domain [dict keys $scan_chains] {
  utl::info FLW 13 "scan flops on $domain: $domain_count($domain)"
}
