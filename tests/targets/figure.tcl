set failures 0

# Prints FIGURE name value limit PASS|FAIL. A limit is <=N, >=N or LOW..HIGH,
# and LIMIT_name in the environment replaces it.
proc figure {name value limit {format %.1f}} {
  global failures
  if {[info exists ::env(LIMIT_$name)]} {
    set limit $::env(LIMIT_$name)
  }
  if {[regexp {^<=(.+)$} $limit -> bound]} {
    set pass [expr {$value <= $bound}]
  } elseif {[regexp {^>=(.+)$} $limit -> bound]} {
    set pass [expr {$value >= $bound}]
  } elseif {[regexp {^(.+)\.\.(.+)$} $limit -> low high]} {
    set pass [expr {$value >= $low && $value <= $high}]
  } else {
    error "limit $limit of $name is not <=N, >=N or LOW..HIGH"
  }
  if {!$pass} {
    incr failures
  }
  puts "FIGURE $name [format $format $value] $limit [expr {$pass ? "PASS" : "FAIL"}]"
}

proc finish {what} {
  global failures
  if {$failures > 0} {
    puts "$what FAIL, $failures missed"
    exit 1
  }
  puts "$what PASS"
}
