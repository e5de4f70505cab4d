source flow/lib/flow.tcl
set mode $::env(MODE)
set sdc_file flow/constraints/$design.$mode.sdc

# The constraints are read once the slow corner's extracted wires are in,
# because each port budget counts from the register nearest the mean clock
# arrival, which the SDC picks as it is read
read_views slow
read_db $out/final.odb
read_spef $out/views/${design}_slow.spef
set ::clock_tree_built 1
read_constraints

# The written file names that register as the reference pin, so it no longer
# needs the sign-off command's sdc.tcl
write_sdc -no_timestamp $out/views/$design.$mode.sdc
