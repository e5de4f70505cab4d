source flow/lib/flow.tcl
load_stage 3_global_place
set_dont_use $dont_use
estimate_parasitics -placement

# REPAIR
# The test controls are constant in function mode, which would hide their
# nets (scan enable reaches every scan flop) from repair_design
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The top repairs its worst paths only. Some 9,000 endpoints fail by up to
# 0.9 ns on the buffer write and address paths, which need RTL changes, and a
# repair of all of them had not finished its first pass after 7 minutes.
repair_timing -setup -repair_tns 0
report_wns
report_tns

# LEGALISATION
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
save_stage 3_place
