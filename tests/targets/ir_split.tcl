package require json
source tests/targets/figure.tcl

# Each level's drop is signoff's own figure, read from its last run. That run
# must have judged the layout that is built now.
proc level_drop {level} {
  set file build/signoff/$level/report.json
  if {![file exists $file]} {
    error "missing input $file: run signoff on $level first"
  }
  set channel [open $file]
  set report [json::json2dict [read $channel]]
  close $channel
  if {![dict exists $report figures ir_drop_pct]} {
    error "$file holds no ir_drop_pct, so its ir check has not run"
  }
  set odb build/$level/final.odb
  if {![dict exists $report inputs $odb]} {
    error "$file does not name $odb among its inputs"
  }
  if {[lindex [exec sha256sum $odb] 0] ne [dict get $report inputs $odb]} {
    error "$odb has changed since the run in $file"
  }
  return [dict get $report figures ir_drop_pct]
}

# Each level's share is its locked limit
proc level_limit {level} {
  set channel [open signoff/$level.limits.toml]
  set text [read $channel]
  close $channel
  if {![regexp -line {^ir_drop_pct\s*=\s*([\d.]+)} $text -> limit]} {
    error "signoff/$level.limits.toml sets no ir_drop_pct"
  }
  return $limit
}

set total 0.0
foreach level {slb_port slb_top} {
  set drop [level_drop $level]
  figure ir_drop_${level}_pct $drop <=[level_limit $level] %.2f
  set total [expr {$total + $drop}]
}

# The drops add, since the partition's grid hangs from the top's, and the
# requirements allow 3% per rail in all
figure ir_drop_total_pct $total <=3.0 %.2f

finish "IR SPLIT"
