# One corner a session, because with several loaded every view takes the slow
# clock-to-output. The SDC leaves out port drivers here, because
# write_timing_model would add the clock port's driver to every arc.
set ::env(VIEWS_WITHOUT_DRIVERS) 1
source flow/lib/flow.tcl
set corner $::env(CORNER)
load_stage final $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

write_timing_model -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
  write_sdc -no_timestamp $out/views/$design.sdc
}
