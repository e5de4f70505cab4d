include = ["signoff/slb_top.limits.toml", "signoff/slb_top.power.toml"]
design = "design.json"
related_clocks = [["clk_core", "clk_cfg"]]
# The top holds about 100,000 cells, four partitions and 18 SRAMs: each tool
# gets four times its usual time
patience = 4

# The partition's views: the routed ones, or the placed ones for the early check
[vars]
views = "build/slb_port/views"

[files]
synth = "build/slb_top/1_synth.v"
odb = "build/slb_top/final.odb"
gds = "build/slb_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/slb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/slb_top.shift.sdc"]

# POWER SOURCES
# The bump feed points are written by the floorplan stage and copied here
[[rebuilt]]
committed = "signoff/slb_top.power.toml"
built = "build/slb_top/power.toml"

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["model/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.v"]

[[macro]]
name = "slb_port"
lef = "$views/slb_port.lef"
gds = "build/slb_port/final.gds"
lib = { slow = "$views/slb_port_slow.lib", typical = "$views/slb_port_typical.lib", fast = "$views/slb_port_fast.lib" }

# PORT BUDGETS
# The specification gives function-mode budgets only. Shift mode keeps the
# same figures, and the scan ports have theirs in both modes.
[[timing.port]]
name = ["rx_valid*", "rx_sop*", "rx_eop*", "rx_empty*", "rx_error*", "rx_data*", "rx_timestamp*"]
modes = ["shift"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = ["rx_ready*"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["eg_valid", "eg_data", "eg_last", "eg_empty"]
modes = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["eg_ready"]
modes = ["shift"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.98]
output_ns = [0.0, 0.98]

[[timing.port]]
name = ["scan_in"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_out"]
output_ns = [0.0, 0.1]

# INSERTED SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched after synthesis, and scan_out is tied low in the RTL"

# NETLIST STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2) only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no register holds more than 16 bits, so write data bits 31:16 are never stored"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_port0.rst_core_n", "u_port1.rst_core_n", "u_port2.rst_core_n", "u_port3.rst_core_n"]
modes = ["func"]
reason = "the core reset also goes straight to each partition's rst_core_n pin, where slb_port synchronises it in every clock that uses it, which the partition's own run checks"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset pins, asserted at once and released through a two-flop reset synchroniser in each clock that uses them"

[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
modes = ["func"]
reason = "each receive reset goes straight to its partition's rx_rst_n pin, where slb_port synchronises it on rx_clk and passes it to the core side through the FIFO reset handshake, which its own run checks"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n", "rx_rst_n*"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers in shift mode, and the tester holds the resets steady while the chains shift"
