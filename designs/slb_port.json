{
  "top": "slb_port",
  "files": [
    "rtl/common/slb_sync.sv",
    "rtl/common/slb_reset_sync.sv",
    "rtl/common/slb_clock_gate.sv",
    "rtl/port/slb_rx_fifo.sv",
    "rtl/port/slb_credit.sv",
    "rtl/port/slb_slicer.sv",
    "rtl/port/slb_packer.sv",
    "rtl/port/slb_cell_queue.sv",
    "rtl/port/slb_port_stats.sv",
    "rtl/port/slb_port.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "rx_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "slb_tb",
    "files": [
      "rtl/top/slb_round_robin.sv",
      "rtl/top/slb_ram_cell.sv",
      "rtl/top/slb_ram_link.sv",
      "rtl/top/slb_slice.sv",
      "rtl/top/slb_free_pool.sv",
      "rtl/top/slb_list_mgr.sv",
      "rtl/top/slb_xbar.sv",
      "rtl/top/slb_buffer.sv",
      "rtl/top/slb_ram_frame.sv",
      "rtl/top/slb_drain_queue.sv",
      "rtl/top/slb_drain_walk.sv",
      "rtl/top/slb_drain_build.sv",
      "rtl/top/slb_drain_send.sv",
      "rtl/top/slb_egress_skid.sv",
      "rtl/top/slb_drain.sv",
      "rtl/top/slb_regs_decode.sv",
      "rtl/top/slb_regs_quota.sv",
      "rtl/top/slb_regs.sv",
      "rtl/top/slb_top.sv",
      "model/slb_ref_pkg.sv",
      "tb/slb_mac_source.sv",
      "tb/slb_egress_sink.sv",
      "tb/slb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=backpressure",
      "+test=rx_reset",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=registers",
      "+test=gating",
      "+test=review_frames",
      "+test=review_quota",
      "+test=limits",
      "+test=line_rate"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/slb_ref_pkg.sv",
  "macros": [
    {
      "name": "fakeram7_256x256",
      "model": ["model/fakeram7_256x256.v"]
    },
    {
      "name": "fakeram7_256x32",
      "model": ["model/fakeram7_256x32.v"]
    },
    {
      "name": "fakeram7_64x256",
      "model": ["model/fakeram7_64x256.v"]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slb_port/setup.tcl",
    "sdc": [
      "flow/constraints/slb_port.func.sdc",
      "flow/constraints/slb_port.shift.sdc"
    ]
  },
  "goal": {"figure": "bench_drain_beats_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
