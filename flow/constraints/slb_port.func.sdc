# CLOCKS
create_clock -name clk_core -period 888.889 [get_ports clk_core]
create_clock -name rx_clk -period 2000 [get_ports rx_clk]

set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -setup 50 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Scan shifting and the reset bypass are off in function mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Time the clear and preset arcs of the reset synchronisers. Their outputs pull
# rx_ready low without a clock edge, and that path is bounded under RESETS.
sta::set_preset_clr_arcs_enabled 1

# DRIVERS AND LOADS
# The views for the top are written with no port drivers, because
# write_timing_model would add the driver of the clock port to every arc.
if {![info exists ::env(VIEWS_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# MEAN CLOCK ARRIVAL
if {[llength [info commands at_mean_arrival]] == 0} {
  set signoff_command [lindex [auto_execok signoff] 0]
  if {$signoff_command eq ""} {
    error "signoff is not on PATH, and its sdc.tcl gives at_mean_arrival"
  }
  while {[file type $signoff_command] eq "link"} {
    set signoff_command [file join [file dirname $signoff_command] [file readlink $signoff_command]]
  }
  source [file join [file dirname [file dirname $signoff_command]] sdc.tcl]
}
set core_clock [at_mean_arrival clk_core]
set receive_clock [at_mean_arrival rx_clk]

# MAC RECEIVE
set mac_inputs [get_ports {rx_valid rx_sop rx_eop rx_empty* rx_error rx_data* rx_timestamp*}]
set_input_delay {*}$receive_clock -max 800 $mac_inputs
set_input_delay {*}$receive_clock -min 0 $mac_inputs
set_output_delay {*}$receive_clock -max 800 [get_ports rx_ready]
set_output_delay {*}$receive_clock -min 0 [get_ports rx_ready]

# CELL WRITE
set cell_outputs [get_ports {cw_valid cw_data* cw_fill* cw_end cw_end_offset*}]
set_output_delay {*}$core_clock -max 450 $cell_outputs
set_output_delay {*}$core_clock -min 0 $cell_outputs
set_input_delay {*}$core_clock -max 350 [get_ports cw_ready]
set_input_delay {*}$core_clock -min 0 [get_ports cw_ready]

# CREDIT
set_input_delay {*}$core_clock -max 350 [get_ports cr_freed*]
set_input_delay {*}$core_clock -min 0 [get_ports cr_freed*]
set_output_delay {*}$core_clock -max 500 [get_ports cr_held*]
set_output_delay {*}$core_clock -min 0 [get_ports cr_held*]

# CONFIGURATION
set_input_delay {*}$core_clock -max 500 [get_ports cfg_*]
set_input_delay {*}$core_clock -min 0 [get_ports cfg_*]

# STATISTICS
set_input_delay {*}$core_clock -max 500 [get_ports {st_valid st_sel*}]
set_input_delay {*}$core_clock -min 0 [get_ports {st_valid st_sel*}]
set_output_delay {*}$core_clock -max 500 [get_ports {st_ready st_rvalid st_rdata*}]
set_output_delay {*}$core_clock -min 0 [get_ports {st_ready st_rvalid st_rdata*}]

# SCAN
set_input_delay {*}$core_clock -max 500 [get_ports {scan_in[0]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_clock -max 500 [get_ports {scan_out[0]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$receive_clock -max 500 [get_ports {scan_in[1]}]
set_input_delay {*}$receive_clock -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$receive_clock -max 500 [get_ports {scan_out[1]}]
set_output_delay {*}$receive_clock -min 0 [get_ports {scan_out[1]}]

# RESETS
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock rx_clk 0 [get_ports rx_rst_n]

# Both resets assert and release at any time. Every path from them, through
# the clear arcs too, is bounded to 1000 ps. The top bounds the whole path from
# its own pins to two clk_core periods, 1777.778 ps, and its timing view of
# this block carries these 1000 ps as a setup time at the reset pins.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rx_rst_n}]
set_false_path -hold -from [get_ports {rst_core_n rx_rst_n}]

# Either reset pulls rx_ready low through the clear arc of its synchroniser.
# The block keeps 1000 ps pin to pin, and OpenSTA takes the 800 ps output
# delay off the bound.
set_max_delay 1800 -ignore_clock_latency -from [get_ports {rst_core_n rx_rst_n}] -to [get_ports rx_ready]

# RECEIVE FIFO CROSSINGS
# rx_clk is asynchronous to clk_core. The FIFO pointers, FIFO words and the
# FIFO reset handshake are bounded to one clk_core period, so that pointer bits
# that may change every clk_core cycle never arrive out of order.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk_core]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk]
