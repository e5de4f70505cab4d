source flow/lib/flow.tcl
read_db $out/final.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
