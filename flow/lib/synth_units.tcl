yosys -import
set root [pwd]
source flow/$::env(DESIGN)/setup.tcl
source flow/lib/platform.tcl
set out $::env(OUT)

set liberty_args {}
foreach lib [concat [cell_libs slow] [macro_libs]] {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern [concat $dont_use SDF*] {
  lappend dont_use_args -dont_use $pattern
}

# READ
read_liberty -overwrite -setattr liberty_cell -lib {*}[cell_libs slow] {*}[macro_libs]
# Every instance becomes a module of its own, named by its path
set slang_args [list --top $design --ignore-assertions --threads 1 --keep-hierarchy]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design
setattr -set keep 1 w:* a:keep %i %ci1 t:*dff* %i
setattr -set keep 1 t:*dff* a:src=*slb_reset_sync.sv* %i

# GENERIC
# As in the flow's synthesis, but nothing is flattened, so that every module is
# mapped and counted on its own
synth -top $design -run :check -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# MAPPING
techmap -map $platform_dir/yoSys/cells_latch_[vt_tag [lindex $vt_list 0]].v
dfflibmap -liberty [flop_lib slow] {*}$dont_use_args
opt
setundef -zero

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell [primary_cell BUFx2]"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $out/abc.constr -D $clock_period

splitnets
opt_clean -purge
hilomap -singleton -hicell [primary_cell TIEHIx1] H -locell [primary_cell TIELOx1] L
insbuf -buf [primary_cell BUFx2] A Y
check -assert -mapped

# REPORTS
tee -q -o $out/reports/stat.json stat -json -top $design {*}$liberty_args
tee -q -o $out/reports/stat.txt stat -top $design {*}$liberty_args
