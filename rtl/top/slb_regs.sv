// AXI4-Lite register block on clk_cfg with its crossing into clk_core.
module slb_regs (
  input  logic               clk_cfg,
  input  logic               rst_cfg_n,        // synchronised on clk_cfg
  input  logic               rst_core_cfg_n,   // core reset synchronised on clk_cfg
  input  logic               clk_core,
  input  logic               rst_core_n,       // synchronised on clk_core

  // AXI4-LITE
  input  logic               s_axi_awvalid,
  output logic               s_axi_awready,
  input  logic [11:0]        s_axi_awaddr,
  input  logic               s_axi_wvalid,
  output logic               s_axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        s_axi_wdata,      // bits 31:16 hold no register field
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]         s_axi_wstrb,
  output logic               s_axi_bvalid,
  input  logic               s_axi_bready,
  output logic [1:0]         s_axi_bresp,
  input  logic               s_axi_arvalid,
  output logic               s_axi_arready,
  input  logic [11:0]        s_axi_araddr,
  output logic               s_axi_rvalid,
  input  logic               s_axi_rready,
  output logic [31:0]        s_axi_rdata,
  output logic [1:0]         s_axi_rresp,

  // CONFIGURATION LEVELS
  output logic [3:0]         cfg_enable,
  output logic [3:0][8:0]    cfg_snap_len,
  output logic [3:0][11:0]   cfg_quota,
  output logic [7:0]         cfg_flush_cycles,
  output logic [15:0]        cfg_bp_cycles,
  output logic               cfg_backpressure,

  // STATISTICS
  output logic [3:0]         st_valid,
  output logic [2:0]         st_sel,
  input  logic [3:0]         st_ready,
  input  logic [3:0]         st_rvalid,
  input  logic [3:0][31:0]   st_rdata,

  // CORE STATE
  input  logic [3:0][11:0]   cr_held,
  input  logic [31:0]        frames,
  input  logic               backpressure,
  input  logic               bm_parity_error
);

  localparam logic [31:0] BLOCK_ID = 32'h534C_4201;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  // CONFIGURATION REGISTERS (clk_cfg)
  logic [3:0]       enable;
  logic [7:0]       flush_cycles;
  logic [15:0]      bp_cycles;
  logic [3:0][8:0]  snap_len;
  logic [3:0][11:0] quota_staged;

  // WRITE CHANNEL (clk_cfg)
  logic             write_ready;
  logic             write_take;
  logic             write_request;
  logic             write_commit;   // QUOTA_COMMIT, held with the request
  logic             write_clear;    // STATUS parity clear, held with the request
  logic             write_valid;
  logic [1:0]       write_resp;
  logic             response_take;

  // READ CHANNEL (clk_cfg)
  logic             read_ready;
  logic             read_take;
  logic             read_request;
  logic             read_valid;
  logic [31:0]      read_cfg_data;
  logic [31:0]      read_data;
  logic [1:0]       read_resp;
  logic             read_status;
  logic             read_frames;
  logic             read_active;
  logic             read_held;
  logic             read_stat;
  logic [1:0]       read_port;
  logic [2:0]       read_stat_sel;
  logic             data_take;

  // CORE SIDE (clk_core)
  logic             write_ack;
  logic             write_now;
  logic             commit_now;
  logic             clear_now;
  logic             read_ack;
  logic             read_busy;
  logic [31:0]      core_value;
  logic [31:0]      core_rdata;
  logic [3:0]       stat_select;              // one-hot, so that each partition's answer needs one gate
  logic [31:0]      stat_rdata;
  logic             quota_pending;
  logic             parity_error;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_STAT_REQUEST,
    READ_STAT_RESPONSE,
    READ_DONE
  } read_state_t;

  read_state_t read_state;

  // ADDRESS DECODE
  logic       wr_sel_control;
  logic       wr_sel_flush;
  logic       wr_sel_bp;
  logic       wr_sel_commit;
  logic       wr_sel_status;
  logic       wr_sel_snap;
  logic       wr_sel_quota;
  logic [1:0] wr_port;
  logic       wr_writable;

  logic       rd_sel_id;
  logic       rd_sel_control;
  logic       rd_sel_flush;
  logic       rd_sel_bp;
  logic       rd_sel_status;
  logic       rd_sel_frames;
  logic       rd_sel_snap;
  logic       rd_sel_quota;
  logic       rd_sel_active;
  logic       rd_sel_held;
  logic       rd_sel_stat;
  logic [1:0] rd_port;
  logic [2:0] rd_stat_sel;
  logic       rd_readable;

  // Unused decode outputs are left open on purpose.
  /* verilator lint_off PINCONNECTEMPTY */
  slb_regs_decode u_write_decode (
    .address     (s_axi_awaddr),
    .sel_id      (),
    .sel_control (wr_sel_control),
    .sel_flush   (wr_sel_flush),
    .sel_bp      (wr_sel_bp),
    .sel_commit  (wr_sel_commit),
    .sel_status  (wr_sel_status),
    .sel_frames  (),
    .sel_snap    (wr_sel_snap),
    .sel_quota   (wr_sel_quota),
    .sel_active  (),
    .sel_held    (),
    .sel_stat    (),
    .port        (wr_port),
    .stat_sel    (),
    .readable    (),
    .writable    (wr_writable)
  );

  slb_regs_decode u_read_decode (
    .address     (s_axi_araddr),
    .sel_id      (rd_sel_id),
    .sel_control (rd_sel_control),
    .sel_flush   (rd_sel_flush),
    .sel_bp      (rd_sel_bp),
    .sel_commit  (),
    .sel_status  (rd_sel_status),
    .sel_frames  (rd_sel_frames),
    .sel_snap    (rd_sel_snap),
    .sel_quota   (rd_sel_quota),
    .sel_active  (rd_sel_active),
    .sel_held    (rd_sel_held),
    .sel_stat    (rd_sel_stat),
    .port        (rd_port),
    .stat_sel    (rd_stat_sel),
    .readable    (rd_readable),
    .writable    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // AXI OUTPUTS
  // Readies and response valids are cut at once by the asynchronously
  // asserted synchroniser outputs, ahead of the synchronous reset.
  assign s_axi_awready = write_ready && rst_cfg_n && rst_core_cfg_n;
  assign s_axi_wready = write_ready && rst_cfg_n && rst_core_cfg_n;
  assign s_axi_bvalid = write_valid && rst_cfg_n;
  assign s_axi_bresp = write_resp;
  assign s_axi_arready = read_ready && rst_cfg_n && rst_core_cfg_n;
  assign s_axi_rvalid = read_valid && rst_cfg_n;
  assign s_axi_rdata = read_data;
  assign s_axi_rresp = read_resp;

  assign write_take = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
  assign response_take = s_axi_bvalid && s_axi_bready;
  assign read_take = s_axi_arready && s_axi_arvalid;
  assign data_take = s_axi_rvalid && s_axi_rready;

  // WRITE DATA MERGE
  logic [8:0]  snap_old;
  logic [8:0]  snap_merged;
  logic [8:0]  snap_clamped;
  logic [11:0] quota_old;
  logic [11:0] quota_merged;
  logic [7:0]  flush_clamped;

  assign snap_old = snap_len[wr_port];
  assign snap_merged[7:0] = s_axi_wstrb[0] ? s_axi_wdata[7:0] : snap_old[7:0];
  assign snap_merged[8] = s_axi_wstrb[1] ? s_axi_wdata[8] : snap_old[8];
  assign quota_old = quota_staged[wr_port];
  assign quota_merged[7:0] = s_axi_wstrb[0] ? s_axi_wdata[7:0] : quota_old[7:0];
  assign quota_merged[11:8] = s_axi_wstrb[1] ? s_axi_wdata[11:8] : quota_old[11:8];
  assign flush_clamped = (s_axi_wdata[7:3] == 5'd0) ? 8'd8 : s_axi_wdata[7:0];

  always_comb begin
    if (snap_merged < 9'd64) begin
      snap_clamped = 9'd64;
    end else if (snap_merged > 9'd256) begin
      snap_clamped = 9'd256;
    end else begin
      snap_clamped = snap_merged;
    end
  end

  // CONFIGURATION WRITES
  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      enable <= 4'hF;
      flush_cycles <= 8'd16;
      bp_cycles <= 16'd64;
      for (int p = 0; p < 4; p++) begin
        snap_len[p] <= 9'd128;
        quota_staged[p] <= 12'd512;
      end
    end else if (write_take) begin
      if (wr_sel_control && s_axi_wstrb[0]) begin
        enable <= s_axi_wdata[3:0];
      end
      if (wr_sel_flush && s_axi_wstrb[0]) begin
        flush_cycles <= flush_clamped;
      end
      if (wr_sel_bp && s_axi_wstrb[0]) begin
        bp_cycles[7:0] <= s_axi_wdata[7:0];
      end
      if (wr_sel_bp && s_axi_wstrb[1]) begin
        bp_cycles[15:8] <= s_axi_wdata[15:8];
      end
      for (int p = 0; p < 4; p++) begin
        if (wr_sel_snap && wr_port == 2'(p) && s_axi_wstrb[1:0] != 2'b00) begin
          snap_len[p] <= snap_clamped;
        end
        if (wr_sel_quota && wr_port == 2'(p) && s_axi_wstrb[1:0] != 2'b00) begin
          quota_staged[p] <= quota_merged;
        end
      end
    end
  end

  // WRITE HANDSHAKE
  // awready and wready rise together for one cycle. The response waits for the
  // core acknowledge, which also holds it back over a core reset.
  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      write_ready <= 1'b0;
      write_request <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      write_ready <= s_axi_awvalid
                  && s_axi_wvalid
                  && !write_ready
                  && !write_request
                  && !write_valid
                  && !write_ack;
      if (write_take) begin
        write_request <= 1'b1;
      end else if (write_request && write_ack) begin
        write_request <= 1'b0;
        write_valid <= 1'b1;
      end
      if (response_take) begin
        write_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (write_take) begin
      write_commit <= wr_sel_commit && s_axi_wstrb != 4'b0000;
      write_clear <= wr_sel_status && s_axi_wstrb[0] && s_axi_wdata[2];
      write_resp <= wr_writable ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // READ OF CFG REGISTERS
  // Sampled on the accepting edge. A write taken on the same edge is not seen.
  always_comb begin
    read_cfg_data = '0;
    if (rd_sel_id) begin
      read_cfg_data = BLOCK_ID;
    end
    if (rd_sel_control) begin
      read_cfg_data[3:0] = enable;
    end
    if (rd_sel_flush) begin
      read_cfg_data[7:0] = flush_cycles;
    end
    if (rd_sel_bp) begin
      read_cfg_data[15:0] = bp_cycles;
    end
    if (rd_sel_snap) begin
      read_cfg_data[8:0] = snap_len[rd_port];
    end
    if (rd_sel_quota) begin
      read_cfg_data[11:0] = quota_staged[rd_port];
    end
  end

  // READ HANDSHAKE
  // arready rises only while the core side is idle. A new request then never
  // meets the tail of one abandoned by a cfg reset.
  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      read_ready <= !read_busy;
      read_request <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (read_take) begin
        read_ready <= 1'b0;
      end else if (!read_request && (!read_valid || data_take) && !read_busy) begin
        read_ready <= 1'b1;
      end
      if (read_take) begin
        read_request <= 1'b1;
      end else if (read_request && read_ack) begin
        read_request <= 1'b0;
        read_valid <= 1'b1;
      end
      if (data_take) begin
        read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (read_take) begin
      read_status <= rd_sel_status;
      read_frames <= rd_sel_frames;
      read_active <= rd_sel_active;
      read_held <= rd_sel_held;
      read_stat <= rd_sel_stat;
      read_port <= rd_port;
      read_stat_sel <= rd_stat_sel;
      read_resp <= rd_readable ? RESP_OKAY : RESP_SLVERR;
    end
    if (read_take) begin
      read_data <= read_cfg_data;
    end else if (read_request && read_ack) begin
      read_data <= read_data | core_rdata;
    end
  end

  // CORE WRITE REQUESTS
  // The core acts on the first core edge after the accepting cfg edge. A
  // commit or clear accepted just before rst_cfg_n asserts is therefore
  // applied before the synchronous cfg reset drops the request.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_ack <= 1'b0;
    end else begin
      write_ack <= write_request;
    end
  end

  assign write_now = write_request && !write_ack;
  assign commit_now = write_now && write_commit;
  assign clear_now = write_now && write_clear;

  // CORE READ REQUESTS
  always_comb begin
    core_value = '0;
    if (read_status) begin
      core_value[2:0] = {parity_error, cfg_backpressure, quota_pending};
    end
    if (read_frames) begin
      core_value = frames;
    end
    if (read_active) begin
      core_value[11:0] = cfg_quota[read_port];
    end
    if (read_held) begin
      core_value[11:0] = cr_held[read_port];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_state <= READ_IDLE;
      st_valid <= '0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (read_request && read_stat) begin
            st_valid <= 4'b0001 << read_port;
            read_state <= READ_STAT_REQUEST;
          end else if (read_request) begin
            read_state <= READ_DONE;
          end
        end
        READ_STAT_REQUEST: begin
          if ((st_valid & st_ready) != 4'b0000) begin
            st_valid <= '0;
            read_state <= READ_STAT_RESPONSE;
          end
        end
        READ_STAT_RESPONSE: begin
          if ((st_rvalid & stat_select) != 4'b0000) begin
            read_state <= READ_DONE;
          end
        end
        READ_DONE: begin
          if (!read_request) begin
            read_state <= READ_IDLE;
          end
        end
        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  // Port and counter are copied at the start, because a cfg reset may clear
  // the request fields before the partition answers.
  always_comb begin
    stat_rdata = '0;
    for (int port = 0; port < 4; port++) begin
      stat_rdata = stat_rdata | (st_rdata[port] & {32{stat_select[port]}});
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_state == READ_IDLE) begin
      stat_select <= 4'b0001 << read_port;
      st_sel <= read_stat_sel;
      core_rdata <= core_value;
    end else if (read_state == READ_STAT_RESPONSE) begin
      core_rdata <= stat_rdata;
    end
  end

  assign read_ack = read_state == READ_DONE;
  assign read_busy = read_state != READ_IDLE;

  // QUOTA SETS
  slb_regs_quota u_quota (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .post      (commit_now),
    .staged    (quota_staged),
    .cr_held   (cr_held),
    .quota_use (cfg_quota),
    .pending   (quota_pending)
  );

  // STATUS
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      parity_error <= 1'b0;
      cfg_backpressure <= 1'b0;
    end else begin
      parity_error <= bm_parity_error || (parity_error && !clear_now);
      cfg_backpressure <= backpressure;
    end
  end

  // CROSSING INTO CLK_CORE
  // These are plain retiming flops. clk_cfg is clk_core divided by two with
  // aligned edges, and the paths are timed like any other core path.
  always_ff @(posedge clk_core) begin
    cfg_enable <= enable;
    cfg_snap_len <= snap_len;
    cfg_flush_cycles <= flush_cycles;
    cfg_bp_cycles <= bp_cycles;
  end

endmodule
