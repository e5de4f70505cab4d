include = "signoff/slb_port.limits.toml"
design = "designs/slb_port.json"

[files]
synth = "build/slb_port/1_synth.v"
odb = "build/slb_port/final.odb"
gds = "build/slb_port/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/slb_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/slb_port.shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rx_valid", "rx_sop", "rx_eop", "rx_empty", "rx_error", "rx_data", "rx_timestamp"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = ["rx_ready"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["cw_valid", "cw_data", "cw_fill", "cw_end", "cw_end_offset"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["cw_ready", "cr_freed"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["cfg_*", "st_valid", "st_sel", "scan_in"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["cr_held", "st_ready", "st_rvalid", "st_rdata", "scan_out"]
output_ns = [0.0, 0.5]

# INSERTED SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched after synthesis, and scan_out is tied low in the RTL"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_pointer", "u_fifo.read_pointer"]
reason = "Johnson-coded FIFO pointers change one bit per step, and each bit has its own two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.fifo_rst_req", "u_fifo.fifo_rst_ack"]
reason = "the FIFO reset handshake, whose request and acknowledge are levels held until the other side has seen them"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage"]
reason = "FIFO words are read only after the synchronised write pointer shows them written, and stay unchanged until the synchronised read pointer frees them"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rx_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, asserted at once and released through a two-flop reset synchroniser in each clock that uses them"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rx_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers in shift mode, and the tester holds both resets steady while the chains shift"
