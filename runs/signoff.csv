name,figure,value
slb_port,bench_drain_beats_per_kcycle,1000
slb_port,bench_rx_stall_cycles,0
slb_port,cell_area_um2,3727.81
slb_port,core_area_um2,6076.89
slb_port,die_area_um2,6418.41
slb_port,excepted_endpoints,23957
slb_port,exceptions,17
slb_port,hold_slack_ns,0.007336
slb_port,max_delays_ns,18.6889
slb_port,period_ns,0.888889
slb_port,power_mw,9.06184
slb_port,setup_slack_ns,0.016094
slb_port,synth_cells,23120
slb_port,timed_endpoints,20370
slb_port,wire_length_um,122809
slb_top,bench_drain_beats_per_kcycle,1000
slb_top,bench_rx_stall_cycles,0
slb_top,cell_area_um2,14798.3
slb_top,core_area_um2,99743
slb_top,die_area_um2,101119
slb_top,excepted_endpoints,1268
slb_top,exceptions,11
slb_top,hold_slack_ns,0.00246
slb_top,max_delays_ns,18.6244
slb_top,period_ns,0.888889
slb_top,power_mw,187.92
slb_top,setup_slack_ns,-0.059995
slb_top,synth_cells,90929
slb_top,timed_endpoints,69867
slb_top,wire_length_um,1.32077e+06
