kind = "block"
kit = "asap7"
cells = 82000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_256x256 = 3.0, fakeram7_64x256 = 1.5, fakeram7_256x32 = 0.6 }

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.05]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.05]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.05]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rx_valid*", "rx_sop*", "rx_eop*", "rx_empty*", "rx_error*", "rx_data*", "rx_timestamp*"]
modes = ["func"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = ["eg_valid", "eg_data", "eg_last", "eg_empty"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["eg_ready"]
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.98]
output_ns = [0.0, 0.98]

[[goal]]
figure = "bench_drain_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_rx_stall_cycles"
max = 0

[[goal]]
figure = "die_area_um2"
max = 89000
