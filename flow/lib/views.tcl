# One corner a session, because with several loaded every view takes the slow
# clock-to-output. The SDC leaves out port drivers here, because
# write_timing_model would add the clock port's driver to every arc.
set ::env(VIEWS_WITHOUT_DRIVERS) 1
source flow/lib/flow.tcl
set corner $::env(CORNER)

# The hand-off views come from the routed database. Views of the placed
# partition serve only the top's early check in CI.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$out/views"}]
load_stage $stage $corner
# extract_parasitics alone leaves the timer without the wires: it reads them
# only from a SPEF. Views written so (up to R25) gave the partition's
# clock-to-output arcs about 116 ps short at SS, the internal clock tree's
# wires missing. The SPEF is kept as the corner's hand-off parasitics.
if {$stage eq "final"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views_dir/${design}_$corner.spef
  read_spef $views_dir/${design}_$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  write_sdc -no_timestamp $views_dir/$design.sdc
}
