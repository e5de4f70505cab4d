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
set slang_args [list --top $design --ignore-assertions --threads 1]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design
# A register with a keep attribute is a deliberate copy of another, made to
# split a large fan-out: its flops keep the attribute, so that no pass merges
# equal copies
setattr -set keep 1 w:* a:keep %i %ci1 t:*dff* %i
# No two synchronisers share flops: synthesis merged the top's egress reset
# synchroniser into the core's, since both take one clock and one reset (R24)
setattr -set keep 1 t:*dff* a:src=*slb_reset_sync.sv* %i

# GENERIC
synth -top $design -run :check -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Flops are named inside their own module before flattening, after the register
# they drive, so that equivalence can pair them and scan can tell synchronisers
yosys rename -wire t:\$_*DFF* t:\$_DLATCH*
flatten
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

# OpenROAD links a hardened block by name, and its Verilog reader takes no parameters
foreach module $blackboxes {
  foreach {-> name} [regexp -all -inline {parameter \\(\S+)} [tee -q -s result.string dump t:$module]] {
    setparam -unset $name t:$module
  }
}

hilomap -singleton -hicell [primary_cell TIEHIx1] H -locell [primary_cell TIELOx1] L
insbuf -buf [primary_cell BUFx2] A Y

# REPORTS
tee -o $out/reports/synth_check.txt check
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
