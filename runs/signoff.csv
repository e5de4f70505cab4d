name,figure,value
slb_port,bench_drain_beats_per_kcycle,1000
slb_port,bench_rx_stall_cycles,0
slb_port,cell_area_um2,3772.04
slb_port,core_area_um2,6184.63
slb_port,die_area_um2,6529.07
slb_port,excepted_endpoints,23807
slb_port,exceptions,17
slb_port,hold_slack_ns,0.007297
slb_port,max_delays_ns,18.6889
slb_port,period_ns,0.888889
slb_port,power_mw,10.1984
slb_port,setup_slack_ns,0.019847
slb_port,synth_cells,24015
slb_port,timed_endpoints,20451
slb_port,wire_length_um,125030
