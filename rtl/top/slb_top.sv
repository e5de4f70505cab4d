// Irtysh-SLB top: four port partitions, the cell buffer, the drain and the registers.
module slb_top (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  // MAC PORT 0
  input  logic         rx_clk0,
  input  logic         rx_rst_n0,
  input  logic         rx_valid0,
  output logic         rx_ready0,
  input  logic         rx_sop0,
  input  logic         rx_eop0,
  input  logic [4:0]   rx_empty0,
  input  logic         rx_error0,
  input  logic [255:0] rx_data0,
  input  logic [63:0]  rx_timestamp0,

  // MAC PORT 1
  input  logic         rx_clk1,
  input  logic         rx_rst_n1,
  input  logic         rx_valid1,
  output logic         rx_ready1,
  input  logic         rx_sop1,
  input  logic         rx_eop1,
  input  logic [4:0]   rx_empty1,
  input  logic         rx_error1,
  input  logic [255:0] rx_data1,
  input  logic [63:0]  rx_timestamp1,

  // MAC PORT 2
  input  logic         rx_clk2,
  input  logic         rx_rst_n2,
  input  logic         rx_valid2,
  output logic         rx_ready2,
  input  logic         rx_sop2,
  input  logic         rx_eop2,
  input  logic [4:0]   rx_empty2,
  input  logic         rx_error2,
  input  logic [255:0] rx_data2,
  input  logic [63:0]  rx_timestamp2,

  // MAC PORT 3
  input  logic         rx_clk3,
  input  logic         rx_rst_n3,
  input  logic         rx_valid3,
  output logic         rx_ready3,
  input  logic         rx_sop3,
  input  logic         rx_eop3,
  input  logic [4:0]   rx_empty3,
  input  logic         rx_error3,
  input  logic [255:0] rx_data3,
  input  logic [63:0]  rx_timestamp3,

  // EGRESS
  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [255:0] eg_data,
  output logic         eg_last,
  output logic [4:0]   eg_empty,

  // AXI4-LITE
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   scan_in,       // bits 9:8 are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]   scan_out
);

  // RESET SYNCHRONISERS
  logic rst_core_sync_n;   // on clk_core
  logic rst_cfg_sync_n;    // on clk_cfg
  logic rst_core_cfg_n;    // core reset on clk_cfg, for the AXI readies
  logic rst_egress_n;      // on clk_core, for eg_valid only

  slb_reset_sync u_rst_core_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_core_sync_n)
  );

  slb_reset_sync u_rst_cfg_sync (
    .clk        (clk_cfg),
    .rst_n      (rst_cfg_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_cfg_sync_n)
  );

  slb_reset_sync u_rst_core_cfg_sync (
    .clk        (clk_cfg),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_core_cfg_n)
  );

  // eg_valid takes the core reset from a synchroniser of its own, so that it
  // can sit at the egress pins, a die width away from the one beside the
  // registers.
  slb_reset_sync u_rst_egress_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_egress_n)
  );

  // PARTITION INTERFACE
  logic [3:0]        cw_valid;
  logic [3:0]        cw_ready;
  logic [3:0][255:0] cw_data;
  logic [3:0][5:0]   cw_fill;
  logic [3:0]        cw_end;
  logic [3:0][4:0]   cw_end_offset;
  logic [3:0][11:0]  cr_freed;
  logic [3:0][11:0]  cr_held;
  logic [3:0]        cfg_enable;
  logic [3:0][8:0]   cfg_snap_len;
  logic [3:0][11:0]  cfg_quota;
  logic [7:0]        cfg_flush_cycles;
  logic [15:0]       cfg_bp_cycles;
  logic              cfg_backpressure;
  logic [3:0]        st_valid;
  logic [2:0]        st_sel;
  logic [3:0]        st_ready;
  logic [3:0]        st_rvalid;
  logic [3:0][31:0]  st_rdata;

  // BUFFER AND DRAIN INTERFACE
  logic              dr_rd_valid;
  logic [10:0]       dr_rd_cell;
  logic [1:0]        dr_rd_port;
  logic              dr_take_valid;
  logic [1:0]        dr_take_port;
  logic              dr_walk_link;
  logic              dr_walk_stay;
  logic              dr_walk_go;
  logic              dr_walk_other;
  logic [10:0]       dr_walk_cell;
  logic              dr_fetch_try;
  logic [10:0]       dr_fetch_cell;
  logic              dr_fetch_valid;
  logic [1:0]        dr_fetch_port;
  logic [255:0]      bm_rd_data;
  logic [31:0]       bm_rd_link;
  logic [255:0]      bm_fetch_data;
  logic [31:0]       bm_fetch_link;
  logic [3:0]        bm_complete;
  logic              bm_len_valid;
  logic [1:0]        bm_len_port;
  logic [11:0]       bm_len;
  logic              bm_busy;
  logic              bm_parity_error;
  logic              drain_eg_valid;
  logic              backpressure;
  logic [31:0]       frames;
  logic              dr_busy;

  // REGIONAL CLOCK GATES
  logic bank_enable;
  logic drain_enable;
  logic clk_bank;
  logic clk_drain;

  // The enable flops sit on the ungated trunk beside their gates, and are set
  // in reset so that both regions see clock edges while their reset is held.
  // eg_ready low also opens the drain gate, because the drain counts low-ready
  // cycles for tool backpressure even when it holds no data.
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      bank_enable <= 1'b1;
      drain_enable <= 1'b1;
    end else begin
      bank_enable <= cw_valid != 4'b0000 || bm_busy;
      drain_enable <= dr_busy || bm_complete != 4'b0000 || !eg_ready;
    end
  end

  // The banks register a read's cell word at the edge after the read. The gate
  // passes it because the buffer manager is busy while it holds any cell.
  logic read_last;                  // the drain read the buffer last cycle

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      read_last <= 1'b0;
    end else begin
      read_last <= dr_rd_valid || dr_fetch_valid;
    end
  end

  always @(posedge clk_core) begin
    if (rst_core_sync_n) begin
      assert (!read_last || bank_enable)
        else $error("bank gate closed at the edge that registers a read's cell word");
    end
  end

  slb_clock_gate u_gate_bank (
    .clk         (clk_core),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_bank)
  );

  slb_clock_gate u_gate_drain (
    .clk         (clk_core),
    .enable      (drain_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_drain)
  );

  // PORT PARTITIONS
  slb_port u_port0 (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .rx_clk           (rx_clk0),
    .rx_rst_n         (rx_rst_n0),
    .rx_valid         (rx_valid0),
    .rx_ready         (rx_ready0),
    .rx_sop           (rx_sop0),
    .rx_eop           (rx_eop0),
    .rx_empty         (rx_empty0),
    .rx_error         (rx_error0),
    .rx_data          (rx_data0),
    .rx_timestamp     (rx_timestamp0),
    .cw_valid         (cw_valid[0]),
    .cw_ready         (cw_ready[0]),
    .cw_data          (cw_data[0]),
    .cw_fill          (cw_fill[0]),
    .cw_end           (cw_end[0]),
    .cw_end_offset    (cw_end_offset[0]),
    .cr_freed         (cr_freed[0]),
    .cr_held          (cr_held[0]),
    .cfg_port         (2'd0),
    .cfg_enable       (cfg_enable[0]),
    .cfg_snap_len     (cfg_snap_len[0]),
    .cfg_quota        (cfg_quota[0]),
    .cfg_flush_cycles (cfg_flush_cycles),
    .cfg_backpressure (cfg_backpressure),
    .st_valid         (st_valid[0]),
    .st_ready         (st_ready[0]),
    .st_sel           (st_sel),
    .st_rvalid        (st_rvalid[0]),
    .st_rdata         (st_rdata[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0])
  );

  slb_port u_port1 (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .rx_clk           (rx_clk1),
    .rx_rst_n         (rx_rst_n1),
    .rx_valid         (rx_valid1),
    .rx_ready         (rx_ready1),
    .rx_sop           (rx_sop1),
    .rx_eop           (rx_eop1),
    .rx_empty         (rx_empty1),
    .rx_error         (rx_error1),
    .rx_data          (rx_data1),
    .rx_timestamp     (rx_timestamp1),
    .cw_valid         (cw_valid[1]),
    .cw_ready         (cw_ready[1]),
    .cw_data          (cw_data[1]),
    .cw_fill          (cw_fill[1]),
    .cw_end           (cw_end[1]),
    .cw_end_offset    (cw_end_offset[1]),
    .cr_freed         (cr_freed[1]),
    .cr_held          (cr_held[1]),
    .cfg_port         (2'd1),
    .cfg_enable       (cfg_enable[1]),
    .cfg_snap_len     (cfg_snap_len[1]),
    .cfg_quota        (cfg_quota[1]),
    .cfg_flush_cycles (cfg_flush_cycles),
    .cfg_backpressure (cfg_backpressure),
    .st_valid         (st_valid[1]),
    .st_ready         (st_ready[1]),
    .st_sel           (st_sel),
    .st_rvalid        (st_rvalid[1]),
    .st_rdata         (st_rdata[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2])
  );

  slb_port u_port2 (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .rx_clk           (rx_clk2),
    .rx_rst_n         (rx_rst_n2),
    .rx_valid         (rx_valid2),
    .rx_ready         (rx_ready2),
    .rx_sop           (rx_sop2),
    .rx_eop           (rx_eop2),
    .rx_empty         (rx_empty2),
    .rx_error         (rx_error2),
    .rx_data          (rx_data2),
    .rx_timestamp     (rx_timestamp2),
    .cw_valid         (cw_valid[2]),
    .cw_ready         (cw_ready[2]),
    .cw_data          (cw_data[2]),
    .cw_fill          (cw_fill[2]),
    .cw_end           (cw_end[2]),
    .cw_end_offset    (cw_end_offset[2]),
    .cr_freed         (cr_freed[2]),
    .cr_held          (cr_held[2]),
    .cfg_port         (2'd2),
    .cfg_enable       (cfg_enable[2]),
    .cfg_snap_len     (cfg_snap_len[2]),
    .cfg_quota        (cfg_quota[2]),
    .cfg_flush_cycles (cfg_flush_cycles),
    .cfg_backpressure (cfg_backpressure),
    .st_valid         (st_valid[2]),
    .st_ready         (st_ready[2]),
    .st_sel           (st_sel),
    .st_rvalid        (st_rvalid[2]),
    .st_rdata         (st_rdata[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4])
  );

  slb_port u_port3 (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .rx_clk           (rx_clk3),
    .rx_rst_n         (rx_rst_n3),
    .rx_valid         (rx_valid3),
    .rx_ready         (rx_ready3),
    .rx_sop           (rx_sop3),
    .rx_eop           (rx_eop3),
    .rx_empty         (rx_empty3),
    .rx_error         (rx_error3),
    .rx_data          (rx_data3),
    .rx_timestamp     (rx_timestamp3),
    .cw_valid         (cw_valid[3]),
    .cw_ready         (cw_ready[3]),
    .cw_data          (cw_data[3]),
    .cw_fill          (cw_fill[3]),
    .cw_end           (cw_end[3]),
    .cw_end_offset    (cw_end_offset[3]),
    .cr_freed         (cr_freed[3]),
    .cr_held          (cr_held[3]),
    .cfg_port         (2'd3),
    .cfg_enable       (cfg_enable[3]),
    .cfg_snap_len     (cfg_snap_len[3]),
    .cfg_quota        (cfg_quota[3]),
    .cfg_flush_cycles (cfg_flush_cycles),
    .cfg_backpressure (cfg_backpressure),
    .st_valid         (st_valid[3]),
    .st_ready         (st_ready[3]),
    .st_sel           (st_sel),
    .st_rvalid        (st_rvalid[3]),
    .st_rdata         (st_rdata[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6])
  );

  // RESET DISTRIBUTION
  // The synchronised core reset reaches some thousand flops across the band,
  // so the buffer and the drain take it through a register of their own. The
  // ports and eg_valid still use the synchroniser output, which falls at once.
  logic rst_buffer_n;
  logic rst_drain_n;

  always_ff @(posedge clk_core) begin
    rst_buffer_n <= rst_core_sync_n;
    rst_drain_n  <= rst_core_sync_n;
  end

  // CELL BUFFER
  slb_buffer u_buffer (
    .clk             (clk_bank),
    .rst_n           (rst_buffer_n),
    .bank_open       (bank_enable),
    .cw_valid        (cw_valid),
    .cw_ready        (cw_ready),
    .cw_data         (cw_data),
    .cw_fill         (cw_fill),
    .cw_end          (cw_end),
    .cw_end_offset   (cw_end_offset),
    .cr_freed        (cr_freed),
    .dr_rd_valid     (dr_rd_valid),
    .dr_rd_cell      (dr_rd_cell),
    .dr_rd_port      (dr_rd_port),
    .dr_take_valid   (dr_take_valid),
    .dr_take_port    (dr_take_port),
    .dr_walk_link    (dr_walk_link),
    .dr_walk_stay    (dr_walk_stay),
    .dr_walk_go      (dr_walk_go),
    .dr_walk_other   (dr_walk_other),
    .dr_walk_cell    (dr_walk_cell),
    .dr_fetch_try    (dr_fetch_try),
    .dr_fetch_cell   (dr_fetch_cell),
    .dr_fetch_valid  (dr_fetch_valid),
    .dr_fetch_port   (dr_fetch_port),
    .bm_rd_data      (bm_rd_data),
    .bm_rd_link      (bm_rd_link),
    .bm_fetch_data   (bm_fetch_data),
    .bm_fetch_link   (bm_fetch_link),
    .bm_complete     (bm_complete),
    .bm_len_valid    (bm_len_valid),
    .bm_len_port     (bm_len_port),
    .bm_len          (bm_len),
    .bm_busy         (bm_busy),
    .bm_parity_error (bm_parity_error)
  );

  // DRAIN AND EGRESS
  slb_drain u_drain (
    .clk           (clk_drain),
    .rst_n         (rst_drain_n),
    .bank_open     (bank_enable),
    .dr_rd_valid   (dr_rd_valid),
    .dr_rd_cell    (dr_rd_cell),
    .dr_rd_port    (dr_rd_port),
    .dr_take_valid (dr_take_valid),
    .dr_take_port  (dr_take_port),
    .dr_walk_link  (dr_walk_link),
    .dr_walk_stay  (dr_walk_stay),
    .dr_walk_go    (dr_walk_go),
    .dr_walk_other (dr_walk_other),
    .dr_walk_cell  (dr_walk_cell),
    .dr_fetch_try  (dr_fetch_try),
    .dr_fetch_cell (dr_fetch_cell),
    .dr_fetch_valid (dr_fetch_valid),
    .dr_fetch_port (dr_fetch_port),
    .bm_rd_data    (bm_rd_data),
    .bm_rd_link    (bm_rd_link),
    .bm_fetch_data (bm_fetch_data),
    .bm_fetch_link (bm_fetch_link),
    .bm_complete   (bm_complete),
    .bm_len_valid  (bm_len_valid),
    .bm_len_port   (bm_len_port),
    .bm_len        (bm_len),
    .eg_valid      (drain_eg_valid),
    .eg_ready      (eg_ready),
    .eg_data       (eg_data),
    .eg_last       (eg_last),
    .eg_empty      (eg_empty),
    .cfg_bp_cycles (cfg_bp_cycles),
    .backpressure  (backpressure),
    .frames        (frames),
    .dr_busy       (dr_busy)
  );

  // eg_valid falls as soon as the core reset asserts, not on the next edge.
  assign eg_valid = drain_eg_valid && rst_egress_n;

  // REGISTERS
  slb_regs u_regs (
    .clk_cfg          (clk_cfg),
    .rst_cfg_n        (rst_cfg_sync_n),
    .rst_core_cfg_n   (rst_core_cfg_n),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_sync_n),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .cfg_enable       (cfg_enable),
    .cfg_snap_len     (cfg_snap_len),
    .cfg_quota        (cfg_quota),
    .cfg_flush_cycles (cfg_flush_cycles),
    .cfg_bp_cycles    (cfg_bp_cycles),
    .cfg_backpressure (cfg_backpressure),
    .st_valid         (st_valid),
    .st_sel           (st_sel),
    .st_ready         (st_ready),
    .st_rvalid        (st_rvalid),
    .st_rdata         (st_rdata),
    .cr_held          (cr_held),
    .frames           (frames),
    .backpressure     (backpressure),
    .bm_parity_error  (bm_parity_error)
  );

  // SCAN
  // Chains 8 and 9 run through the top's own flops. The flow stitches them,
  // and the RTL ties their outputs low.
  assign scan_out[9:8] = 2'b00;

endmodule
