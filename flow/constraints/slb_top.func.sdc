# CLOCKS
create_clock -name clk_core -period 888.889 [get_ports clk_core]
# clk_cfg is clk_core divided by two in the chip clock block, rising edges
# aligned at the pins, so every path between the two is timed.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 [get_ports clk_cfg]
foreach port {0 1 2 3} {
  create_clock -name rx_clk$port -period 2000 [get_ports rx_clk$port]
}

set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -setup 50 [get_clocks {clk_cfg rx_clk*}]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram Liberty files are one typical view used at every corner, so the
# buffer, link and frame macros take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# TEST CONTROLS
# Scan shifting and the reset bypass are off in function mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Time the clear and preset arcs of the reset synchronisers. Their outputs pull
# the AXI4-Lite readies and valids, rx_ready and eg_valid low without a clock
# edge, and those paths are bounded under RESETS.
sta::set_preset_clr_arcs_enabled 1

# DRIVERS AND LOADS
# The timing views are written with no port drivers, because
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
set config_clock [at_mean_arrival clk_cfg]
foreach port {0 1 2 3} {
  set receive_clock($port) [at_mean_arrival rx_clk$port]
}

# MAC RECEIVE
foreach port {0 1 2 3} {
  set mac_inputs [get_ports "rx_valid$port rx_sop$port rx_eop$port rx_empty$port* rx_error$port rx_data$port* rx_timestamp$port*"]
  set_input_delay {*}$receive_clock($port) -max 800 $mac_inputs
  set_input_delay {*}$receive_clock($port) -min 0 $mac_inputs
  set_output_delay {*}$receive_clock($port) -max 800 [get_ports rx_ready$port]
  set_output_delay {*}$receive_clock($port) -min 0 [get_ports rx_ready$port]
}

# EGRESS
set egress_outputs [get_ports {eg_valid eg_data* eg_last eg_empty*}]
set_output_delay {*}$core_clock -max 400 $egress_outputs
set_output_delay {*}$core_clock -min 0 $egress_outputs
set_input_delay {*}$core_clock -max 445 [get_ports eg_ready]
set_input_delay {*}$core_clock -min 0 [get_ports eg_ready]

# AXI4-LITE
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$config_clock -max 980 $axi_inputs
set_input_delay {*}$config_clock -min 0 $axi_inputs
set_output_delay {*}$config_clock -max 980 $axi_outputs
set_output_delay {*}$config_clock -min 0 $axi_outputs

# SCAN
foreach port {0 1 2 3} {
  set core_chain [expr {2 * $port}]
  set receive_chain [expr {2 * $port + 1}]
  set_input_delay {*}$core_clock -max 100 [get_ports "scan_in\[$core_chain\]"]
  set_input_delay {*}$core_clock -min 0 [get_ports "scan_in\[$core_chain\]"]
  set_output_delay {*}$core_clock -max 100 [get_ports "scan_out\[$core_chain\]"]
  set_output_delay {*}$core_clock -min 0 [get_ports "scan_out\[$core_chain\]"]
  set_input_delay {*}$receive_clock($port) -max 100 [get_ports "scan_in\[$receive_chain\]"]
  set_input_delay {*}$receive_clock($port) -min 0 [get_ports "scan_in\[$receive_chain\]"]
  set_output_delay {*}$receive_clock($port) -max 100 [get_ports "scan_out\[$receive_chain\]"]
  set_output_delay {*}$receive_clock($port) -min 0 [get_ports "scan_out\[$receive_chain\]"]
}
set_input_delay {*}$core_clock -max 100 [get_ports {scan_in[8]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$core_clock -max 100 [get_ports {scan_out[8]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[8]}]
set_input_delay {*}$config_clock -max 100 [get_ports {scan_in[9]}]
set_input_delay {*}$config_clock -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$config_clock -max 100 [get_ports {scan_out[9]}]
set_output_delay {*}$config_clock -min 0 [get_ports {scan_out[9]}]

# RESETS
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_cfg 0 [get_ports rst_cfg_n]
foreach port {0 1 2 3} {
  set_input_delay -clock rx_clk$port 0 [get_ports rx_rst_n$port]
}
set resets [get_ports {rst_core_n rst_cfg_n rx_rst_n*}]

# Resets assert and release at any time. The reset pins are at the southwest
# corner, up to 430 um from the partitions and the egress pins, so every path
# from them, through the clear arcs too, gets two clk_core periods.
set_max_delay 1777.778 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The partitions keep up to 1000 ps of that for their own reset paths. Their
# timing views carry it as a setup time at the reset pins, so the two-period
# bound above already covers the top's wire plus the partition's share.

# The ready and valid outputs that a reset pulls low without a clock edge fall
# within one period of their own clock, pin to pin. OpenSTA takes the output
# delay off each bound, so it is added here.
set_max_delay 2800 -ignore_clock_latency -from [get_ports {rst_core_n rx_rst_n*}] -to [get_ports rx_ready*]
set_max_delay 2757.778 -ignore_clock_latency -from [get_ports {rst_cfg_n rst_core_n}] -to [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid}]
set_max_delay 1288.889 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_ports eg_valid]
