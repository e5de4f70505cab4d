set level $::env(LEVEL)
set out $::env(OUT)
source flow/$level/setup.tcl

read_db $::env(ODB)
set block [ord::get_db_block]

# NETLIST
# Filler, tap and decap cells carry no logic and stay out of the simulation
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$level.v

# FLOPS PER DOMAIN
# The swap marks every scan flop with its clock domain, independently of the
# stitching, so these counts are the lengths that the chains must have
array set domain_flops {}
foreach {domain chain} $scan_chains {
  set domain_flops($domain) 0
}
set scan_flops 0
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst scan_domain]
  if {$property eq "NULL"} {
    continue
  }
  incr scan_flops
  incr domain_flops([$property getValue])
}

# Returns the scan inputs that a net reaches, directly or through buffers and
# hold delay cells, and whether it reaches the chain output port
proc links {net end} {
  set scan_inputs {}
  set reached 0
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[$net getId] == [$end getId]} {
      set reached 1
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$pin getMTerm] getName] eq "SI"} {
        lappend scan_inputs $pin
      } elseif {[string match BUF* $master] || [string match HB* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $scan_inputs $reached]
}

# CHAIN TRACE
# Repair, port buffering and hold repair may place buffers and delay cells on
# a chain link, so a link is followed through them. Anything else on a link
# breaks the chain.
set failures 0
set lengths [open $out/$level.chains w]
foreach {domain chain} $scan_chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set end [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops 0
  set fault ""
  array unset visited
  while {1} {
    lassign [links $net $end] scan_inputs reached
    if {[llength $scan_inputs] > 1} {
      set fault "net [$net getName] feeds [llength $scan_inputs] scan inputs"
      break
    }
    if {[llength $scan_inputs] == 0} {
      if {!$reached} {
        set fault "chain stops at net [$net getName]"
      }
      break
    }
    set inst [[lindex $scan_inputs 0] getInst]
    if {[info exists visited([$inst getName])]} {
      set fault "chain closes a loop at [$inst getName]"
      break
    }
    set visited([$inst getName]) 1
    incr flops
    set net [[$inst findITerm QN] getNet]
  }

  set expected $domain_flops($domain)
  if {$fault eq "" && $flops != $expected} {
    set fault "traced $flops flops, $expected scan flops on $domain"
  }
  if {$fault ne ""} {
    incr failures
    puts "FAIL chain $chain on $domain: $fault"
  }
  puts "chain $chain on $domain: $flops flops traced, $expected scan flops in the domain"
  puts $lengths "$chain $domain $expected"
}
close $lengths

set chained 0
foreach {domain chain} $scan_chains {
  incr chained $domain_flops($domain)
}
if {$chained != $scan_flops} {
  incr failures
  puts "FAIL [expr {$scan_flops - $chained}] scan flops belong to no chain domain"
}
if {$failures > 0} {
  exit 1
}
