module slb_tb;
  import slb_ref_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] FLUSH_CYCLES = 12'h008;
  localparam logic [11:0] BP_CYCLES = 12'h00C;
  localparam logic [11:0] QUOTA_COMMIT = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] FRAMES = 12'h018;
  localparam logic [11:0] SNAP_LEN = 12'h00;
  localparam logic [11:0] QUOTA = 12'h04;
  localparam logic [11:0] QUOTA_ACTIVE = 12'h08;
  localparam logic [11:0] CELLS_HELD = 12'h0C;
  localparam logic [11:0] PACKETS = 12'h10;
  localparam logic [11:0] KEPT = 12'h18;
  localparam logic [11:0] CUT = 12'h1C;
  localparam logic [11:0] DROPPED = 12'h20;
  localparam logic [11:0] FIFO_FULL = 12'h28;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // Settings take effect in the core within 8 cycles of the response. A first
  // beat is decided some cycles after it is taken, so expectations switch
  // over a window of SETTLE_CYCLES around every change.
  localparam int SETTLE_CYCLES = 64;
  localparam int RESET_READY_CYCLES = 16;
  localparam int RESET_ASSERT_EDGES = 8;
  localparam realtime WATCHDOG_NS = 150000.0;
  // The registers run carries FRAMES past 65,535 frames, about 290,000 core
  // cycles of short frames, and line_rate holds 16 backlogs of equal frames
  // behind a held egress, so their watchdog is longer.
  localparam realtime WATCHDOG_LONG_NS = 700000.0;

  // CLOCKS AND RESETS
  real period_ns = 0.888889;
  real rx_period_ns[PORTS] = '{2.000, 2.004, 2.010, 2.016};
  real rx_phase_ns[PORTS] = '{0.13, 0.61, 1.07, 1.53};
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rx_clk[PORTS] = '{default: 1'b0};
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rx_rst_n[PORTS] = '{default: 1'b0};
  string test_name = "workload";

  // MAC PORTS
  logic rx_valid[PORTS];
  logic rx_ready[PORTS];
  logic rx_sop[PORTS];
  logic rx_eop[PORTS];
  logic [4:0] rx_empty[PORTS];
  logic rx_error[PORTS];
  logic [255:0] rx_data[PORTS];
  logic [63:0] rx_timestamp[PORTS];

  // EGRESS
  logic eg_valid;
  logic eg_ready;
  logic [255:0] eg_data;
  logic eg_last;
  logic [4:0] eg_empty;

  // AXI4-LITE
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  logic [9:0] scan_out;

  slb_top dut (
    .clk_core        (clk_core),
    .clk_cfg         (clk_cfg),
    .rst_core_n      (rst_core_n),
    .rst_cfg_n       (rst_cfg_n),
    .rx_clk0         (rx_clk[0]),
    .rx_rst_n0       (rx_rst_n[0]),
    .rx_valid0       (rx_valid[0]),
    .rx_ready0       (rx_ready[0]),
    .rx_sop0         (rx_sop[0]),
    .rx_eop0         (rx_eop[0]),
    .rx_empty0       (rx_empty[0]),
    .rx_error0       (rx_error[0]),
    .rx_data0        (rx_data[0]),
    .rx_timestamp0   (rx_timestamp[0]),
    .rx_clk1         (rx_clk[1]),
    .rx_rst_n1       (rx_rst_n[1]),
    .rx_valid1       (rx_valid[1]),
    .rx_ready1       (rx_ready[1]),
    .rx_sop1         (rx_sop[1]),
    .rx_eop1         (rx_eop[1]),
    .rx_empty1       (rx_empty[1]),
    .rx_error1       (rx_error[1]),
    .rx_data1        (rx_data[1]),
    .rx_timestamp1   (rx_timestamp[1]),
    .rx_clk2         (rx_clk[2]),
    .rx_rst_n2       (rx_rst_n[2]),
    .rx_valid2       (rx_valid[2]),
    .rx_ready2       (rx_ready[2]),
    .rx_sop2         (rx_sop[2]),
    .rx_eop2         (rx_eop[2]),
    .rx_empty2       (rx_empty[2]),
    .rx_error2       (rx_error[2]),
    .rx_data2        (rx_data[2]),
    .rx_timestamp2   (rx_timestamp[2]),
    .rx_clk3         (rx_clk[3]),
    .rx_rst_n3       (rx_rst_n[3]),
    .rx_valid3       (rx_valid[3]),
    .rx_ready3       (rx_ready[3]),
    .rx_sop3         (rx_sop[3]),
    .rx_eop3         (rx_eop[3]),
    .rx_empty3       (rx_empty[3]),
    .rx_error3       (rx_error[3]),
    .rx_data3        (rx_data[3]),
    .rx_timestamp3   (rx_timestamp[3]),
    .eg_valid        (eg_valid),
    .eg_ready        (eg_ready),
    .eg_data         (eg_data),
    .eg_last         (eg_last),
    .eg_empty        (eg_empty),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (10'd0),
    .scan_out        (scan_out)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    slb_mac_source #(.PORT(p)) u_source (
      .rx_clk       (rx_clk[p]),
      .rx_rst_n     (rx_rst_n[p]),
      .rx_valid     (rx_valid[p]),
      .rx_ready     (rx_ready[p]),
      .rx_sop       (rx_sop[p]),
      .rx_eop       (rx_eop[p]),
      .rx_empty     (rx_empty[p]),
      .rx_error     (rx_error[p]),
      .rx_data      (rx_data[p]),
      .rx_timestamp (rx_timestamp[p])
    );

    initial begin
      #(rx_phase_ns[p]);
      forever begin
        #(rx_period_ns[p] / 2.0);
        rx_clk[p] = ~rx_clk[p];
      end
    end

    // Receive side: no handshake in reset, ready back within 16 cycles of
    // release, and no stall outside reset.
    int cycles_since_release = 0;
    bit recovering = 1'b0;
    always @(posedge rx_clk[p]) begin
      if (checks_on) begin
        if (!rx_rst_n[p] || !rst_core_n) begin
          if (rx_ready[p]) begin
            report_error($sformatf("rx_ready%0d high while its receive side or the core is in reset", p));
          end
          recovering <= 1'b1;
          cycles_since_release <= 0;
        end else if (recovering) begin
          if (rx_ready[p]) begin
            recovering <= 1'b0;
          end else begin
            cycles_since_release <= cycles_since_release + 1;
            if (cycles_since_release == RESET_READY_CYCLES + 1) begin
              report_error($sformatf("rx_ready%0d still low %0d rx_clk cycles after reset release",
                                     p, RESET_READY_CYCLES));
            end
          end
        end else if (rx_valid[p] && !rx_ready[p] && rx_fast[p]) begin
          fast_stalls[p]++;
        end else if (rx_valid[p] && !rx_ready[p]) begin
          if (port_stalls[p] == 0) first_stall_ns[p] = $realtime;
          port_stalls[p]++;
          total_stalls++;
          if (stall_window) window_stalls++;
          if (!stalls_allowed && total_stalls <= 3) begin
            report_error($sformatf("rx_ready%0d low with a beat offered outside reset", p));
          end
        end
      end
    end
  end

  slb_egress_sink u_sink (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .eg_valid   (eg_valid),
    .eg_ready   (eg_ready),
    .eg_data    (eg_data),
    .eg_last    (eg_last),
    .eg_empty   (eg_empty)
  );

  // clk_cfg is made in the same process as clk_core, so that both rising
  // edges fall in one evaluation and crossings see no delta-cycle race.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // DESIGN ASSERTIONS
  // The design's assertions stay off until every clock has run
  // RESET_ASSERT_EDGES edges in reset. With random initial state, the block
  // reset registers can read 1 at the first two clk_core edges, and the
  // assertions would then judge state that no reset has reached yet.
  bit design_assertions_on = 1'b0;

  initial begin
    $assertoff;
    fork
      repeat (RESET_ASSERT_EDGES) @(posedge clk_core);
      repeat (RESET_ASSERT_EDGES) @(posedge clk_cfg);
      repeat (RESET_ASSERT_EDGES) @(posedge rx_clk[0]);
      repeat (RESET_ASSERT_EDGES) @(posedge rx_clk[1]);
      repeat (RESET_ASSERT_EDGES) @(posedge rx_clk[2]);
      repeat (RESET_ASSERT_EDGES) @(posedge rx_clk[3]);
    join
    $asserton;
    design_assertions_on = 1'b1;
  end

  // RESET MONITORS
  always @(posedge clk_core) begin
    if (checks_on && !rst_core_n && eg_valid) begin
      report_error("eg_valid high during core reset");
    end
  end

  always @(posedge clk_cfg) begin
    if (checks_on) begin
      if ((!rst_cfg_n || !rst_core_n) && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
        report_error("AXI4-Lite ready high during reset");
      end
      if (!rst_cfg_n && (s_axi_bvalid || s_axi_rvalid)) begin
        report_error("AXI4-Lite response valid during rst_cfg_n");
      end
      if (rst_cfg_n && rst_core_n && s_axi_awready != s_axi_wready) begin
        report_error("s_axi_awready and s_axi_wready differ");
      end
      if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid)) begin
        report_error("write taken without both address and data valid");
      end
    end
  end

  // AXI4-LITE MASTER
  realtime write_accept_time = 0.0;
  realtime write_response_time = 0.0;
  realtime read_accept_time = 0.0;
  int axi_timeout_cycles = 1000;

  // Drives on the cycle already running when now is set, so that an access
  // can be offered in the first clk_cfg cycle after a reset release.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit lost, input bit now = 1'b0);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int cycles = 0;
    lost = 1'b0;
    response = 2'bxx;
    if (!now) begin
      @(posedge clk_cfg);
      #(period_ns / 4.0);
    end
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge clk_cfg or negedge rst_cfg_n);
      if (!rst_cfg_n) begin
        lost = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
      if (s_axi_awvalid && s_axi_awready) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready) data_done = 1'b1;
      if (address_done && data_done) write_accept_time = $realtime;
      #(period_ns / 4.0);
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      cycles++;
      if (cycles > axi_timeout_cycles) begin
        report_error($sformatf("write to %h not taken", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        lost = 1'b1;
        return;
      end
    end
    cycles = 0;
    forever begin
      @(posedge clk_cfg or negedge rst_cfg_n);
      if (!rst_cfg_n) begin
        lost = 1'b1;
        return;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        response = s_axi_bresp;
        write_response_time = $realtime;
        return;
      end
      cycles++;
      if (cycles > axi_timeout_cycles) begin
        report_error($sformatf("no write response from %h", address));
        lost = 1'b1;
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit lost, input bit now = 1'b0);
    int cycles = 0;
    lost = 1'b0;
    data = 'x;
    response = 2'bxx;
    if (!now) begin
      @(posedge clk_cfg);
      #(period_ns / 4.0);
    end
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    forever begin
      @(posedge clk_cfg or negedge rst_cfg_n);
      if (!rst_cfg_n) begin
        lost = 1'b1;
        s_axi_arvalid = 1'b0;
        return;
      end
      if (s_axi_arready) break;
      cycles++;
      if (cycles > axi_timeout_cycles) begin
        report_error($sformatf("read of %h not taken", address));
        s_axi_arvalid = 1'b0;
        lost = 1'b1;
        return;
      end
    end
    read_accept_time = $realtime;
    #(period_ns / 4.0);
    s_axi_arvalid = 1'b0;
    cycles = 0;
    forever begin
      @(posedge clk_cfg or negedge rst_cfg_n);
      if (!rst_cfg_n) begin
        lost = 1'b1;
        return;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        return;
      end
      cycles++;
      if (cycles > axi_timeout_cycles) begin
        report_error($sformatf("no read response from %h", address));
        lost = 1'b1;
        return;
      end
    end
  endtask

  // REGISTER HELPERS
  function automatic logic [11:0] port_register(int port, logic [11:0] offset);
    return 12'h100 + 12'(port * 'h40) + offset;
  endfunction

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit lost;
    axi_write(address, data, strobe, response, lost);
    if (!lost && response !== expected) begin
      report_error($sformatf("write %h to %h gave response %0d, expected %0d", data, address, response, expected));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit lost;
    axi_read(address, data, response, lost);
    if (!lost && response !== expected) begin
      report_error($sformatf("read of %h gave response %0d, expected %0d", address, response, expected));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what = "");
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      report_error($sformatf("register %h %s reads %h, expected %h", address, what, data, expected));
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // STIMULUS HELPERS
  task automatic send(input int port, input int length, input int gap = 0, input bit error = 1'b0,
                      input int abort_beats = 0);
    mac_request_t request;
    request.length = length;
    request.gap = gap;
    request.error = error;
    request.abort_beats = abort_beats;
    request.stray = 1'b0;
    mac_queue[port].push_back(request);
  endtask

  task automatic send_stray(input int port, input int gap = 0);
    mac_request_t request;
    request.length = BEAT_BYTES;
    request.gap = gap;
    request.error = 1'b0;
    request.abort_beats = 0;
    request.stray = 1'b1;
    mac_queue[port].push_back(request);
  endtask

  function automatic int beats_of(int length);
    return (length + BEAT_BYTES - 1) / BEAT_BYTES;
  endfunction

  task automatic set_policy(input logic [3:0] ports, input policy_t policy, input bit must_deliver = 1'b0);
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) begin
        port_policy[p] = policy;
        port_must_deliver[p] = must_deliver;
      end
    end
  endtask

  task automatic stream(input logic [3:0] ports, input int low, input int high, input int gap = 0);
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) begin
        stream_min[p] = low;
        stream_max[p] = high;
        stream_gap[p] = gap;
        stream_on[p] = 1'b1;
      end
    end
  endtask

  task automatic stop_streams();
    for (int p = 0; p < PORTS; p++) stream_on[p] = 1'b0;
  endtask

  task automatic wait_sources_idle();
    bit busy;
    stop_streams();
    forever begin
      busy = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (mac_queue[p].size() > 0 || source_busy[p]) busy = 1'b1;
      end
      if (!busy) break;
      wait_core(16);
    end
  endtask

  // SETTINGS WITH THEIR WINDOWS
  task automatic write_snap(input int port, input int value, input int stored);
    port_snap_b[port] = stored;
    wait_core(SETTLE_CYCLES);
    write_register(port_register(port, SNAP_LEN), value);
    wait_core(10);
    port_snap_a[port] = stored;
  endtask

  task automatic write_control(input logic [3:0] enable, input policy_t enabled_policy, input bit must_deliver = 1'b0);
    set_policy(4'hF, POLICY_ANY);
    wait_core(SETTLE_CYCLES);
    write_register(CONTROL, {28'd0, enable});
    wait_core(10);
    set_policy(enable, enabled_policy, must_deliver);
    set_policy(~enable, POLICY_DROP);
  endtask

  task automatic commit_quotas(input int quota[PORTS], input bit wait_active = 1'b1);
    logic [31:0] data;
    for (int p = 0; p < PORTS; p++) begin
      write_register(port_register(p, QUOTA), quota[p]);
    end
    write_register(QUOTA_COMMIT, 32'd1);
    if (!wait_active) return;
    for (int k = 0; k < 400; k++) begin
      wait_core(32);
      read_register(STATUS, data);
      if (!data[0]) break;
    end
    if (data[0]) report_error("quota set still pending");
    for (int p = 0; p < PORTS; p++) begin
      expect_register(port_register(p, QUOTA_ACTIVE), quota[p], "QUOTA_ACTIVE");
    end
  endtask

  task automatic held_cells(output int held[PORTS]);
    logic [31:0] data;
    for (int p = 0; p < PORTS; p++) begin
      read_register(port_register(p, CELLS_HELD), data);
      held[p] = int'(data);
    end
  endtask

  // DRAIN AND ACCOUNT
  task automatic wait_egress_idle(input int quiet_cycles);
    int quiet = 0;
    int cycles = 0;
    while (quiet < quiet_cycles) begin
      @(posedge clk_core);
      quiet = eg_valid ? 0 : quiet + 1;
      cycles++;
      if (cycles > 200000) begin
        report_error("egress never went idle");
        return;
      end
    end
  endtask

  task automatic drain();
    int held[PORTS];
    bit settled;
    egress_ready_percent = 100;
    wait_sources_idle();
    for (int k = 0; k < 200; k++) begin
      wait_egress_idle(100);
      held_cells(held);
      settled = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        if (held[p] != 2) settled = 1'b0;
      end
      if (settled) break;
    end
    if (!settled) begin
      report_error($sformatf("CELLS_HELD not back to 2 after draining: %0d %0d %0d %0d",
                             held[0], held[1], held[2], held[3]));
    end
    wait_egress_idle(200);
  endtask

  task automatic check_accounts();
    logic [31:0] data;
    int unsigned counter[7];
    drain();
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 7; k++) begin
        read_register(port_register(p, PACKETS + 12'(4 * k)), data);
        counter[k] = data;
      end
      scoreboard.check_counters(p, counter);
    end
    read_register(FRAMES, data);
    if (data != 32'(scoreboard.frames_epoch)) begin
      report_error($sformatf("FRAMES %0d, %0d frames seen since the core reset", data, scoreboard.frames_epoch));
    end
    read_register(STATUS, data);
    if (data != 32'd0) begin
      report_error($sformatf("STATUS %h after draining", data));
    end
  endtask

  // LATENCY
  // From the last beat taken to the frame leaving: flush timer, the snippet
  // written and drained, its frame built and sent, plus a fixed allowance.
  localparam int LATENCY_ALLOWANCE = 100;
  int flush_setting = 16;

  function automatic int latency_cycles(slb_packet packet);
    return int'((packet.out_time - packet.eop_time) / period_ns);
  endfunction

  function automatic int latency_bound(slb_packet packet, int frames_ahead);
    int snippet = ((packet.captured < PAYLOAD_MIN) ? PAYLOAD_MIN : packet.captured) + TRAILER_BYTES;
    return flush_setting + (2 + frames_ahead) * beats_of(FRAME_LIMIT) + beats_of(snippet) + LATENCY_ALLOWANCE;
  endfunction

  task automatic check_latency(input slb_packet packet, input string what, input int frames_ahead = 0);
    if (!packet.delivered) begin
      report_error($sformatf("%s: port %0d packet %0d not delivered", what, packet.port, packet.index));
    end else if (latency_cycles(packet) > latency_bound(packet, frames_ahead)) begin
      report_error($sformatf("%s: port %0d packet %0d left %0d core cycles after its last beat, bound %0d",
                             what, packet.port, packet.index, latency_cycles(packet),
                             latency_bound(packet, frames_ahead)));
    end
  endtask

  // RESET DRIVERS
  // Each reset is asserted and released a fraction into a clock period, away
  // from any edge of its own clock.
  task automatic pulse_rx_reset(input int port, input int cycles);
    logic ready_before[PORTS];
    logic clock_before[PORTS];
    logic reset_before[PORTS];
    @(posedge rx_clk[port]);
    #(rx_period_ns[port] * 0.35);
    for (int p = 0; p < PORTS; p++) begin
      ready_before[p] = rx_ready[p];
      clock_before[p] = rx_clk[p];
      reset_before[p] = rx_rst_n[p];
    end
    rx_rst_n[port] = 1'b0;
    #0.01;
    if (rx_ready[port]) report_error($sformatf("rx_ready%0d did not fall at once with rx_rst_n%0d", port, port));

    // Another port's ready may still move in this window at its own clock
    // edge, or with its own reset when two pulses run together.
    for (int p = 0; p < PORTS; p++) begin
      if (p != port && rx_ready[p] !== ready_before[p] && rx_rst_n[p] === reset_before[p]
          && !(rx_clk[p] && !clock_before[p])) begin
        report_error($sformatf("rx_ready%0d moved with rx_rst_n%0d", p, port));
      end
    end
    repeat (cycles) @(posedge rx_clk[port]);
    #(rx_period_ns[port] * 0.6);
    rx_rst_n[port] = 1'b1;
  endtask

  task automatic check_core_reset_outputs(input string when);
    for (int p = 0; p < PORTS; p++) begin
      if (rx_ready[p]) report_error($sformatf("rx_ready%0d high %s", p, when));
    end
    if (eg_valid) report_error($sformatf("eg_valid high %s", when));
    if (s_axi_awready || s_axi_wready || s_axi_arready) report_error($sformatf("AXI4-Lite ready high %s", when));
  endtask

  // WORKLOAD
  // Each port brings 4 cells every 9 core cycles and the drain takes 1 a
  // cycle for all four, so a 512-cell quota is used after about 2,600 cycles.
  // The window opens once every port has counted a cut or a drop.
  localparam int WORKLOAD_WINDOW = 6000;

  task automatic test_workload();
    logic [31:0] data;
    bit filled;
    longint beats;
    longint cycles;
    longint start_cycle;

    set_policy(4'hF, POLICY_ANY);
    stream(4'hF, 112, 112, 0);
    start_cycle = core_cycle;
    for (int k = 0; k < 60; k++) begin
      wait_core(400);
      filled = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        logic [31:0] cut;
        read_register(port_register(p, CUT), cut);
        read_register(port_register(p, DROPPED), data);
        if (cut + data == 0) filled = 1'b0;
      end
      if (filled) break;
    end
    if (!filled) report_error("the buffer never filled under the workload");
    $display("workload: every port cut or dropped after %0d core cycles", core_cycle - start_cycle);
    wait_core(500);

    beats = egress_beats;
    cycles = core_cycle;
    window_stalls = 0;
    stalls_allowed = 1'b1;
    stall_window = 1'b1;
    wait_core(WORKLOAD_WINDOW);
    stall_window = 1'b0;
    beats = egress_beats - beats;
    cycles = core_cycle - cycles;
    $display("FIGURE drain_beats_per_kcycle %0d", (beats * 1000) / cycles);
    $display("FIGURE rx_stall_cycles %0d", window_stalls);

    check_accounts();
    equal_frames();
    backlog_kept();
    backlog_cut();
    backlog_one_port();
  endtask

  // EQUAL FRAMES BACKLOGGED
  // Every port sends one packet length back to back. A snap length of 256
  // keeps these packets whole whatever the decision, so every snippet and
  // every frame has one length, and eg_valid must stay high while frames
  // wait. Four ports bring at least 1.6 cells a core cycle against a drain of
  // one, so the backlog only grows from the start of the window to its end.
  localparam int EQUAL_FILL_CYCLES = 500;
  localparam int EQUAL_WINDOW = 2000;
  localparam int EQUAL_BACKLOG_CELLS = 256;
  int equal_lengths[$] = '{128, 200, 60, 112, 144, 240, 64};

  task automatic equal_frames();
    int held[PORTS];
    int backlog;
    int low;
    int first_frame;
    int frames;
    bit mixed;

    for (int p = 0; p < PORTS; p++) write_snap(p, 256, 256);
    set_policy(4'hF, POLICY_ANY);
    egress_ready_percent = 100;
    foreach (equal_lengths[n]) begin
      drain();
      stream(4'hF, equal_lengths[n], equal_lengths[n], 0);
      wait_core(EQUAL_FILL_CYCLES);
      first_frame = u_sink.frame_bytes.size();
      low = 0;
      repeat (EQUAL_WINDOW) begin
        @(posedge clk_core);
        if (!eg_valid) low++;
      end
      held_cells(held);
      backlog = held[0] + held[1] + held[2] + held[3] - 2 * PORTS;
      frames = u_sink.frame_bytes.size() - first_frame;
      mixed = 1'b0;
      for (int k = first_frame + 1; k < u_sink.frame_bytes.size(); k++) begin
        if (u_sink.frame_bytes[k] != u_sink.frame_bytes[first_frame]) mixed = 1'b1;
      end
      $display("workload: %0d-byte packets, %0d frames of %0d bytes, eg_valid low in %0d of %0d core cycles, %0d cells held after",
               equal_lengths[n], frames, (frames > 0) ? u_sink.frame_bytes[first_frame] : 0, low, EQUAL_WINDOW,
               backlog);
      if (backlog < EQUAL_BACKLOG_CELLS) begin
        report_error($sformatf("%0d-byte packets: %0d cells held after the window, no backlog",
                               equal_lengths[n], backlog));
      end
      if (mixed || frames == 0) begin
        report_error($sformatf("%0d-byte packets: frames of more than one length", equal_lengths[n]));
      end
      if (low != 0) begin
        report_error($sformatf("%0d-byte packets: eg_valid low in %0d of %0d core cycles with equal frames backlogged",
                               equal_lengths[n], low, EQUAL_WINDOW));
      end
    end
    wait_sources_idle();
    for (int p = 0; p < PORTS; p++) write_snap(p, 128, 128);
    check_accounts();
  endtask

  // BACKLOG BEHIND A FULL BUFFER
  // Every port sends packets of one snippet size back to back until the
  // buffer is full and every port drops, so frames of one length stay
  // backlogged while drops go on. The window opens with the first frame that
  // starts after every port has dropped and closes with the frame before the
  // last, since the last one takes whatever snippets remain. eg_valid must be
  // high in every core cycle of the window, and every frame in it must have
  // the expected size, so that a window of mixed frames cannot pass.
  localparam int BACKLOG_MIN_FRAMES = 8;
  localparam int KEPT_PACKETS = 368;
  localparam int CUT_PACKETS = 250;
  localparam int CUT_QUOTA = 66;              // credit at most 64, under a keep

  // The figures of the last judged window, for a caller's own report; frames
  // stays -1 when no window was judged.
  int judged_frames = -1;
  int judged_odd = 0;
  int judged_low = 0;
  int judged_inside = 0;
  int judged_between = 0;
  int judged_boundaries = 0;
  int judged_longest = 0;

  task automatic judge_backlog(input string what, input int first, input int last, input int bytes,
                               input int snippets);
    int beats = beats_of(bytes);
    int odd = 0;
    int low = 0;
    int in_frames = 0;
    int gaps = 0;
    int between = 0;
    int longest = 0;
    int gap;
    longint from_cycle;
    longint to_cycle;

    judged_frames = -1;
    if (frame_log_snippets.size() != u_sink.frame_bytes.size()) begin
      report_error($sformatf("%s: %0d frames parsed of %0d taken", what, frame_log_snippets.size(),
                             u_sink.frame_bytes.size()));
      return;
    end
    if (last - first + 1 < BACKLOG_MIN_FRAMES) begin
      report_error($sformatf("%s: %0d frames in the window, at least %0d wanted", what, last - first + 1,
                             BACKLOG_MIN_FRAMES));
      return;
    end

    for (int k = first; k <= last; k++) begin
      if (u_sink.frame_bytes[k] != bytes || frame_log_snippets[k] != snippets || frame_log_beats[k] != beats) begin
        odd++;
        if (odd <= 4) begin
          $display("%s: frame %0d of %0d in the window has %0d bytes in %0d snippets and %0d beats", what,
                   k - first + 1, last - first + 1, u_sink.frame_bytes[k], frame_log_snippets[k], frame_log_beats[k]);
        end
      end
      in_frames += int'(u_sink.frame_last_cycle[k] - u_sink.frame_first_cycle[k]) + 1 - frame_log_beats[k];
      if (k > first) begin
        gap = int'(u_sink.frame_first_cycle[k] - u_sink.frame_last_cycle[k - 1]) - 1;
        if (gap > 0) gaps++;
        if (gap > 0) between += gap;
        if (gap > longest) longest = gap;
      end
    end
    from_cycle = u_sink.frame_first_cycle[first];
    to_cycle = u_sink.frame_last_cycle[last];
    for (longint c = from_cycle; c <= to_cycle; c++) begin
      if (!egress_valid_log[c - 1]) low++;
    end

    $display("%s: %0d frames judged, %0d not of %0d bytes in %0d snippets and %0d beats, eg_valid low in %0d of %0d core cycles (%0d inside frames, %0d between, at %0d of %0d frame boundaries, longest %0d)",
             what, last - first + 1, odd, bytes, snippets, beats, low, to_cycle - from_cycle + 1, in_frames,
             low - in_frames, gaps, last - first, longest);
    judged_frames = last - first + 1;
    judged_odd = odd;
    judged_low = low;
    judged_inside = in_frames;
    judged_between = between;
    judged_boundaries = gaps;
    judged_longest = longest;
    if (odd > 0) begin
      report_error($sformatf("%s: %0d of %0d frames in the window not of %0d bytes in %0d snippets", what, odd,
                             last - first + 1, bytes, snippets));
    end
    if (low > 0) begin
      report_error($sformatf("%s: eg_valid low in %0d of %0d core cycles with equal frames backlogged (%0d idle cycles between frames at %0d of %0d frame pairs, %0d inside frames)",
                             what, low, to_cycle - from_cycle + 1, between, gaps, last - first, in_frames));
    end
  endtask

  task automatic backlog_case(input string what, input int low_length, input int high_length, input int packets,
                              input int bytes, input int snippets);
    int first_packet[PORTS];
    int first_frame;
    int window_first;
    int unsigned kept_before[PORTS];
    int unsigned cut_before[PORTS];
    int unsigned dropped_before[PORTS];
    int unsigned kept_after[PORTS];
    int unsigned cut_after[PORTS];
    int unsigned dropped_after[PORTS];
    longint drop_cycle;
    longint filled = 0;

    egress_ready_percent = 100;
    drain();
    first_frame = u_sink.frame_bytes.size();
    for (int p = 0; p < PORTS; p++) first_packet[p] = scoreboard.packets[p].size();
    read_decisions(kept_before, cut_before, dropped_before);
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < packets; k++) send(p, low_length + int'($urandom_range(high_length - low_length)), 0);
    end
    wait_sources_idle();
    drain();
    read_decisions(kept_after, cut_after, dropped_after);

    // every port dropped, or the buffer never filled
    for (int p = 0; p < PORTS; p++) begin
      drop_cycle = -1;
      for (int k = first_packet[p]; k < scoreboard.packets[p].size(); k++) begin
        if (!scoreboard.packets[p][k].delivered) begin
          drop_cycle = scoreboard.packets[p][k].sop_cycle;
          break;
        end
      end
      $display("%s: port %0d kept %0d, cut %0d, dropped %0d, first drop %0d core cycles after the first beat", what,
               p, kept_after[p] - kept_before[p], cut_after[p] - cut_before[p], dropped_after[p] - dropped_before[p],
               drop_cycle - scoreboard.packets[p][first_packet[p]].sop_cycle);
      if (dropped_after[p] == dropped_before[p] || drop_cycle < 0) begin
        report_error($sformatf("%s: port %0d dropped no packet, so the buffer never filled", what, p));
      end
      if (drop_cycle > filled) filled = drop_cycle;
    end

    window_first = first_frame;
    while (window_first < u_sink.frame_bytes.size() && u_sink.frame_first_cycle[window_first] <= filled) begin
      window_first++;
    end
    judge_backlog(what, window_first, u_sink.frame_bytes.size() - 2, bytes, snippets);
  endtask

  // 200-byte packets are whole under a cut at 256 too, so every snippet is
  // 216 bytes and every frame 1,944 (9 snippets, 61 beats). Four ports bring
  // 1.7 cells a core cycle against a drain of one.
  task automatic backlog_kept();
    for (int p = 0; p < PORTS; p++) write_snap(p, 256, 256);
    set_policy(4'hF, POLICY_ANY);
    backlog_case("backlog_kept", 200, 200, KEPT_PACKETS, 1944, 9);
    for (int p = 0; p < PORTS; p++) write_snap(p, 128, 128);
    check_accounts();
  endtask

  // Packets of 129 to 160 bytes are cut to 128 or dropped, so every snippet
  // is 144 bytes and every frame 2,016 (14 snippets, 63 beats).
  task automatic backlog_cut();
    int quota[PORTS] = '{CUT_QUOTA, CUT_QUOTA, CUT_QUOTA, CUT_QUOTA};
    commit_quotas(quota);
    set_policy(4'hF, POLICY_NO_KEEP);
    backlog_case("backlog_cut", 129, 160, CUT_PACKETS, 2016, 14);
    set_policy(4'hF, POLICY_ANY);
    quota = '{512, 512, 512, 512};
    drain();
    commit_quotas(quota);
    check_accounts();
  endtask

  // ONE PORT BEHIND A HELD EGRESS
  // Port 0 alone sends 200-byte packets back to back with eg_ready low, fills
  // its quota and drops, and goes on sending once eg_ready rises. Frames
  // closed early in the hold took the few snippets complete then, and the
  // specification does not say how many of them the banks and the egress
  // hold, so the window opens with the first frame of 9 snippets after the
  // rise. It closes two frames after the one that carries the first snippet
  // behind the drops, so that frame is judged with both neighbours. The port
  // brings 0.43 cells a core cycle, which keeps the backlog standing for
  // about 900 cycles after the rise.
  localparam int ONE_PORT_HOLD_CYCLES = 2000;
  localparam int ONE_PORT_RUN_CYCLES = 1500;

  task automatic backlog_one_port();
    int first_packet;
    int first_frame;
    int dropped = -1;
    int behind = -1;
    int gap_frame = -1;
    int window_first;

    for (int p = 0; p < PORTS; p++) write_snap(p, 256, 256);
    set_policy(4'hF, POLICY_ANY);
    drain();
    first_packet = scoreboard.packets[0].size();
    first_frame = u_sink.frame_bytes.size();
    egress_ready_percent = 0;
    stream(4'b0001, 200, 200, 0);
    wait_core(ONE_PORT_HOLD_CYCLES);
    egress_ready_percent = 100;
    wait_core(ONE_PORT_RUN_CYCLES);
    wait_sources_idle();
    drain();

    for (int k = first_packet; k < scoreboard.packets[0].size(); k++) begin
      if (dropped < 0 && !scoreboard.packets[0][k].delivered) dropped = k;
      if (dropped >= 0 && scoreboard.packets[0][k].delivered) begin
        behind = k;
        break;
      end
    end
    if (behind >= 0) begin
      for (int f = first_frame; f < u_sink.frame_bytes.size(); f++) begin
        if (u_sink.frame_end_time[f] == scoreboard.packets[0][behind].out_time) gap_frame = f;
      end
    end
    window_first = first_frame;
    while (window_first < frame_log_snippets.size() && frame_log_snippets[window_first] != 9) window_first++;

    if (behind < 0 || gap_frame < 0) begin
      report_error("backlog_one_port: no snippet left behind a dropped packet");
    end else begin
      $display("backlog_one_port: %0d packets dropped after %0d delivered, the next one left in frame %0d after the rise, the window opens at frame %0d",
               behind - dropped, dropped - first_packet, gap_frame - first_frame + 1, window_first - first_frame + 1);
      if (gap_frame <= window_first) begin
        report_error("backlog_one_port: the window opens after the frame behind the drops");
      end else begin
        judge_backlog("backlog_one_port", window_first, gap_frame + 2, 1944, 9);
      end
    end
    for (int p = 0; p < PORTS; p++) write_snap(p, 128, 128);
    check_accounts();
  endtask

  // ONE PORT WITH FLUSHED SNIPPETS
  // Port 0 alone sends 200-byte packets with eg_ready low, each after an idle
  // gap of three times FLUSH_CYCLES, so the last cell of every snippet is
  // written by the flush and never shared with the next snippet. Keep and cut
  // both give 216-byte snippets at a snap length of 256. The port's quota is
  // raised so that no packet is dropped, and eg_ready rises once the last
  // snippet has been flushed. The frames closed in the hold carry a single
  // snippet each, so the window opens with the first frame of 9 snippets and
  // closes with the frame before the last.
  localparam int SPACED_PACKETS = 96;
  localparam int SPACED_QUOTA = 1024;         // 96 snippets of at most 8 cells, plus a keep
  localparam int SPACED_OTHER_QUOTA = 256;
  localparam int SPACED_SETTLE_CYCLES = 200;

  task automatic backlog_spaced();
    int quota[PORTS] = '{SPACED_QUOTA, SPACED_OTHER_QUOTA, SPACED_OTHER_QUOTA, SPACED_OTHER_QUOTA};
    logic [31:0] flush;
    int gap;
    int held[PORTS];
    int unsigned kept_before[PORTS];
    int unsigned cut_before[PORTS];
    int unsigned dropped_before[PORTS];
    int unsigned kept_after[PORTS];
    int unsigned cut_after[PORTS];
    int unsigned dropped_after[PORTS];
    int first_frame;
    int window_first;
    longint rise_cycle;

    write_snap(0, 256, 256);
    set_policy(4'hF, POLICY_ANY);
    set_policy(4'b0001, POLICY_ANY, 1'b1);
    drain();
    commit_quotas(quota);
    read_register(FLUSH_CYCLES, flush);
    gap = int'($ceil(3.0 * real'(flush) * period_ns / rx_period_ns[0]));
    read_decisions(kept_before, cut_before, dropped_before);
    first_frame = u_sink.frame_bytes.size();

    // spaced packets behind a held egress
    egress_ready_percent = 0;
    for (int k = 0; k < SPACED_PACKETS; k++) send(0, 200, gap);
    wait_sources_idle();
    wait_core(SPACED_SETTLE_CYCLES);
    held_cells(held);
    rise_cycle = core_cycle;
    egress_ready_percent = 100;
    drain();
    read_decisions(kept_after, cut_after, dropped_after);

    $display("backlog_spaced: %0d packets of 200 bytes, %0d idle rx_clk cycles before each (%0.1f core cycles, FLUSH_CYCLES %0d), port 0 kept %0d, cut %0d, dropped %0d, held %0d cells at the rise",
             SPACED_PACKETS, gap, real'(gap) * rx_period_ns[0] / period_ns, flush, kept_after[0] - kept_before[0],
             cut_after[0] - cut_before[0], dropped_after[0] - dropped_before[0], held[0]);
    for (int f = first_frame; f < u_sink.frame_bytes.size(); f++) begin
      $display("backlog_spaced: frame %0d, %0d bytes in %0d snippets and %0d beats, core cycles %0d to %0d after the rise, snippets end at%s",
               f - first_frame + 1, u_sink.frame_bytes[f], frame_log_snippets[f], frame_log_beats[f],
               u_sink.frame_first_cycle[f] - rise_cycle, u_sink.frame_last_cycle[f] - rise_cycle, frame_log_ends[f]);
    end
    if (dropped_after[0] != dropped_before[0]
        || kept_after[0] + cut_after[0] != kept_before[0] + cut_before[0] + SPACED_PACKETS) begin
      report_error($sformatf("backlog_spaced: port 0 kept %0d and cut %0d of %0d packets",
                             kept_after[0] - kept_before[0], cut_after[0] - cut_before[0], SPACED_PACKETS));
    end

    window_first = first_frame;
    while (window_first < frame_log_snippets.size() && frame_log_snippets[window_first] != 9) window_first++;
    if (window_first >= frame_log_snippets.size()) begin
      report_error("backlog_spaced: no frame of 9 snippets");
    end else begin
      $display("backlog_spaced: the window opens at frame %0d of %0d", window_first - first_frame + 1,
               u_sink.frame_bytes.size() - first_frame);
      judge_backlog("backlog_spaced", window_first, u_sink.frame_bytes.size() - 2, 1944, 9);
    end

    set_policy(4'hF, POLICY_ANY);
    quota = '{512, 512, 512, 512};
    commit_quotas(quota);
    write_snap(0, 128, 128);
    check_accounts();
  endtask

  // EQUAL FRAMES BEHIND A HELD EGRESS
  // The idle gap of 14 to 19 rx_clk cycles (at least 31 core cycles) outlasts
  // FLUSH_CYCLES 16, so every snippet ends in a flushed cell and the next one
  // starts a new cell. Frames closed during the hold may be short and the last
  // one takes what remains, so the window runs from the first to the last
  // full-length frame after eg_ready rises.
  localparam int EQUAL_HELD_GAP_LOW = 14;
  localparam int EQUAL_HELD_GAP_HIGH = 19;
  localparam int EQUAL_HELD_EXTRA_PACKETS = 12;
  localparam int EQUAL_HELD_RISE_CYCLES = 430;
  localparam int EQUAL_HELD_SNAP = 256;
  localparam int EQUAL_HELD_OTHER_QUOTA = 2;
  int equal_held_lengths[6] = '{24, 32, 56, 64, 128, 200};
  int equal_held_quotas[PORTS] = '{2042, 1022, 680, 512};  // a chosen port's quota, by port count
  string equal_held_summary[$];

  function automatic int snippet_bytes_of(int length);
    return ((length < PAYLOAD_MIN) ? PAYLOAD_MIN : length) + TRAILER_BYTES;
  endfunction

  task automatic equal_held_case(input string what, input int count, input int length);
    int order[PORTS] = '{0, 1, 2, 3};
    logic [3:0] chosen = 4'd0;
    int quota[PORTS];
    int snippet = snippet_bytes_of(length);
    int cells = beats_of(snippet);             // a snippet that starts a cell
    int spf = FRAME_LIMIT / snippet;           // snippets in a full frame
    int bytes = spf * snippet;
    int beats = beats_of(bytes);
    int packets;
    int first_packet[PORTS];
    int delivered[PORTS];
    int unsigned kept_before[PORTS];
    int unsigned cut_before[PORTS];
    int unsigned dropped_before[PORTS];
    int unsigned kept_after[PORTS];
    int unsigned cut_after[PORTS];
    int unsigned dropped_after[PORTS];
    int held[PORTS];
    int held_total = 0;
    int first_frame;
    int window_first = -1;
    int window_last = -1;
    int before_snippets = 0;
    int after_snippets = 0;
    int all_snippets = 0;
    int errors_before;
    string name;
    string sizes = "";
    string verdict;
    bit busy;
    longint last_beat_cycle;
    longint rise_cycle;

    // N ports at random
    for (int k = PORTS - 1; k > 0; k--) begin
      int j = int'($urandom_range(k));
      int t = order[k];
      order[k] = order[j];
      order[j] = t;
    end
    for (int k = 0; k < count; k++) chosen[order[k]] = 1'b1;
    name = $sformatf("%s, %0d-byte packets on ports %b", what, length, chosen);
    for (int p = 0; p < PORTS; p++) quota[p] = chosen[p] ? equal_held_quotas[count - 1] : EQUAL_HELD_OTHER_QUOTA;
    packets = (equal_held_quotas[count - 1] + cells - 1) / cells + EQUAL_HELD_EXTRA_PACKETS;
    errors_before = error_count;

    drain();
    commit_quotas(quota);
    read_decisions(kept_before, cut_before, dropped_before);
    for (int p = 0; p < PORTS; p++) first_packet[p] = scoreboard.packets[p].size();

    // the hold
    egress_ready_percent = 0;
    wait_core(2);
    first_frame = u_sink.frame_bytes.size();
    for (int p = 0; p < PORTS; p++) begin
      if (!chosen[p]) continue;
      for (int k = 0; k < packets; k++) begin
        send(p, length, EQUAL_HELD_GAP_LOW + int'($urandom_range(EQUAL_HELD_GAP_HIGH - EQUAL_HELD_GAP_LOW)));
      end
    end
    forever begin
      busy = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (mac_queue[p].size() > 0 || source_busy[p]) busy = 1'b1;
      end
      if (!busy) break;
      @(posedge clk_core);
    end
    last_beat_cycle = core_cycle;
    wait_core(EQUAL_HELD_RISE_CYCLES);
    held_cells(held);
    for (int p = 0; p < PORTS; p++) if (chosen[p]) held_total += held[p];
    if (u_sink.frame_bytes.size() != first_frame) begin
      report_error($sformatf("%s: %0d frames taken with eg_ready held low", name,
                             u_sink.frame_bytes.size() - first_frame));
    end

    // the rise
    rise_cycle = core_cycle;
    egress_ready_percent = 100;
    drain();
    read_decisions(kept_after, cut_after, dropped_after);

    // every chosen port filled its quota and dropped, and the others sent nothing
    for (int p = 0; p < PORTS; p++) begin
      delivered[p] = 0;
      for (int k = first_packet[p]; k < scoreboard.packets[p].size(); k++) begin
        if (scoreboard.packets[p][k].delivered) delivered[p]++;
      end
      if (!chosen[p]) begin
        if (scoreboard.packets[p].size() != first_packet[p]) begin
          report_error($sformatf("%s: port %0d sent %0d packets", name, p,
                                 scoreboard.packets[p].size() - first_packet[p]));
        end
        continue;
      end
      $display("%s: port %0d sent %0d, kept %0d, cut %0d, dropped %0d, delivered %0d, quota %0d cells, %0d cells a snippet",
               name, p, scoreboard.packets[p].size() - first_packet[p], kept_after[p] - kept_before[p],
               cut_after[p] - cut_before[p], dropped_after[p] - dropped_before[p], delivered[p], quota[p], cells);
      if (scoreboard.packets[p].size() - first_packet[p] != packets) begin
        report_error($sformatf("%s: port %0d sent %0d packets of %0d", name, p,
                               scoreboard.packets[p].size() - first_packet[p], packets));
      end
      if (dropped_after[p] == dropped_before[p]) begin
        report_error($sformatf("%s: port %0d dropped no packet, so it never filled its quota", name, p));
      end
    end

    // the window: first to last full-length frame after the rise
    if (frame_log_snippets.size() != u_sink.frame_bytes.size() || frame_log_beats.size() != u_sink.frame_bytes.size()) begin
      report_error($sformatf("%s: %0d frames parsed and %0d counted of %0d taken", name, frame_log_snippets.size(),
                             frame_log_beats.size(), u_sink.frame_bytes.size()));
    end else begin
      for (int k = first_frame; k < u_sink.frame_bytes.size(); k++) begin
        all_snippets += frame_log_snippets[k];
        if (u_sink.frame_bytes[k] == bytes && frame_log_snippets[k] == spf && frame_log_beats[k] == beats) begin
          if (window_first < 0) window_first = k;
          window_last = k;
        end
      end
      for (int k = first_frame; k < u_sink.frame_bytes.size(); k++) begin
        if (window_first < 0 || k < window_first) begin
          before_snippets += frame_log_snippets[k];
          sizes = {sizes, $sformatf(" %0d", u_sink.frame_bytes[k])};
        end else if (k > window_last) begin
          after_snippets += frame_log_snippets[k];
        end
      end
      $display("%s: %0d cells held by the chosen ports at the rise, %0d frames after it carry %0d snippets; %0d frames before the window carry %0d snippets (bytes%s), %0d frames after it carry %0d",
               name, held_total, u_sink.frame_bytes.size() - first_frame, all_snippets,
               (window_first < 0) ? u_sink.frame_bytes.size() - first_frame : window_first - first_frame,
               before_snippets, sizes, (window_first < 0) ? 0 : u_sink.frame_bytes.size() - 1 - window_last,
               after_snippets);
      if (all_snippets != delivered[0] + delivered[1] + delivered[2] + delivered[3]) begin
        report_error($sformatf("%s: %0d snippets in the frames after the rise, %0d packets delivered", name,
                               all_snippets, delivered[0] + delivered[1] + delivered[2] + delivered[3]));
      end
      if (window_first < 0) begin
        report_error($sformatf("%s: no frame of %0d bytes in %0d snippets after the rise, so no window", name, bytes,
                               spf));
      end else begin
        if (after_snippets >= spf) begin
          report_error($sformatf("%s: %0d snippets left in frames after the last frame of %0d bytes, a full frame's worth",
                                 name, after_snippets, bytes));
        end
        $display("%s: the window holds frames %0d to %0d of %0d after the rise, first beat %0d core cycles after it",
                 name, window_first - first_frame + 1, window_last - first_frame + 1,
                 u_sink.frame_bytes.size() - first_frame, u_sink.frame_first_cycle[window_first] - rise_cycle);
        judge_backlog(name, window_first, window_last, bytes, spf);
      end
    end

    if (judged_frames < 0) begin
      verdict = "no window";
    end else begin
      verdict = $sformatf("%0d idle core cycles between neighbouring equal frames at %0d of %0d frame pairs (longest %0d), %0d inside frames, %0d odd frames",
                          judged_between, judged_boundaries, judged_frames - 1, judged_longest, judged_inside,
                          judged_odd);
    end
    $display("%s: %s", name, verdict);
    equal_held_summary.push_back($sformatf("%s: %s: %s", (error_count == errors_before) ? "pass" : "FAIL", name,
                                           verdict));
  endtask

  task automatic equal_frames_held(input int count, input string what);
    int quota[PORTS] = '{512, 512, 512, 512};

    set_policy(4'hF, POLICY_ANY);
    drain();
    write_control(4'hF, POLICY_ANY);
    for (int p = 0; p < PORTS; p++) write_snap(p, EQUAL_HELD_SNAP, EQUAL_HELD_SNAP);
    write_register(FLUSH_CYCLES, 32'd16);
    flush_setting = 16;
    write_register(BP_CYCLES, 32'd64);
    equal_held_summary.delete();
    foreach (equal_held_lengths[n]) equal_held_case(what, count, equal_held_lengths[n]);

    drain();
    commit_quotas(quota);
    for (int p = 0; p < PORTS; p++) write_snap(p, 128, 128);
    check_accounts();
    foreach (equal_held_summary[n]) $display("%s summary: %s", what, equal_held_summary[n]);
  endtask

  // SIZES AND LENGTH BOUNDARIES
  int boundary_lengths[$] = '{1, 8, 15, 16, 17, 31, 32, 33, 63, 64, 65, 100, 127, 128, 129, 255, 256,
                              257, 1000, 2031, 2032, 2033, 2047, 2048, 2049, 3000};

  task automatic queue_light(input int port, input int length, input bit error = 1'b0, input int abort_beats = 0);
    send(port, length, 4 * beats_of(length) + int'($urandom_range(8)), error, abort_beats);
  endtask

  task automatic test_sizes();
    int quota[PORTS];
    int snaps[PORTS] = '{64, 77, 200, 256};
    int lengths[$];
    logic [31:0] data;

    // every packet kept while the buffer is nearly empty
    set_policy(4'hF, POLICY_KEEP, 1'b1);
    for (int p = 0; p < PORTS; p++) begin
      lengths = boundary_lengths;
      lengths.shuffle();
      foreach (lengths[k]) begin
        queue_light(p, lengths[k], lengths[k] == 8 || ($urandom_range(7) == 0));
        if (k % 7 == 3) send_stray(p, 3);
        if (k % 9 == 5) begin
          queue_light(p, 300, 1'b0, 3);
          send(p, 40, 0);
        end
      end
      for (int k = 0; k < 12; k++) queue_light(p, 1 + int'($urandom_range(2100)));
    end
    send(3, 65600, 4, 1'b1);
    wait_sources_idle();
    drain();

    // every packet cut: a quota under 65 cells never allows a keep
    quota = '{60, 60, 60, 60};
    commit_quotas(quota);
    for (int p = 0; p < PORTS; p++) write_snap(p, snaps[p], snaps[p]);
    write_snap(1, 30, 64);
    write_snap(1, 77, 77);
    set_policy(4'hF, POLICY_NO_KEEP, 1'b1);
    for (int p = 0; p < PORTS; p++) begin
      lengths = '{1, 8, 16, 17, 2032, 2033, 3000};
      lengths.push_back(snaps[p] - 1);
      lengths.push_back(snaps[p]);
      lengths.push_back(snaps[p] + 1);
      for (int k = 0; k < 8; k++) lengths.push_back(1 + int'($urandom_range(2100)));
      lengths.shuffle();
      foreach (lengths[k]) queue_light(p, lengths[k], $urandom_range(7) == 0);
      queue_light(p, 600, 1'b0, 4);
      queue_light(p, 50);
    end
    wait_sources_idle();
    drain();

    // random sizes at line rate, default quotas and snap lengths
    quota = '{512, 512, 512, 512};
    commit_quotas(quota);
    for (int p = 0; p < PORTS; p++) write_snap(p, 128, 128);
    set_policy(4'hF, POLICY_ANY);
    stream(4'hF, 1, 2100, 0);
    wait_core(6000);
    check_accounts();
  endtask

  // EGRESS BACKPRESSURE
  // Packets taken once eg_ready has been low for BP_CYCLES and a settling
  // window may only be cut or dropped.
  task automatic hold_egress(input int cycles);
    egress_ready_percent = 0;
    wait_core(64 + SETTLE_CYCLES);
    set_policy(4'hF, POLICY_NO_KEEP);
    wait_core(cycles - 64 - 2 * SETTLE_CYCLES);
    set_policy(4'hF, POLICY_ANY);
    wait_core(SETTLE_CYCLES);
  endtask

  task automatic check_held(input int limit[PORTS], input string what);
    int held[PORTS];
    int total = 0;
    held_cells(held);
    $display("%s: CELLS_HELD %0d %0d %0d %0d", what, held[0], held[1], held[2], held[3]);
    for (int p = 0; p < PORTS; p++) begin
      total += held[p];
      if (held[p] > limit[p]) begin
        report_error($sformatf("%s: port %0d holds %0d cells, quota %0d", what, p, held[p], limit[p]));
      end
    end
    if (total > 2048) report_error($sformatf("%s: ports hold %0d cells of 2,048", what, total));
  endtask

  task automatic test_backpressure();
    int quota[PORTS];
    int limit[PORTS] = '{512, 512, 512, 512};
    logic [31:0] data;

    set_policy(4'hF, POLICY_ANY);
    stream(4'hF, 40, 300, 0);

    // credits run out with nothing drained
    egress_ready_percent = 0;
    wait_core(64 + SETTLE_CYCLES);
    set_policy(4'hF, POLICY_NO_KEEP);
    read_register(STATUS, data);
    if (!data[1]) report_error("STATUS backpressure bit clear with eg_ready low");
    for (int k = 0; k < 6; k++) begin
      wait_core(600);
      check_held(limit, "eg_ready low");
    end

    // a raised quota stays pending while the cells are held
    quota = '{1000, 300, 300, 300};
    commit_quotas(quota, 1'b0);
    wait_core(200);
    read_register(STATUS, data);
    if (!data[0]) report_error("quota set that cannot fit became active");
    for (int p = 0; p < PORTS; p++) begin
      read_register(port_register(p, QUOTA_ACTIVE), data);
      if (data != 512 && data != quota[p]) begin
        report_error($sformatf("QUOTA_ACTIVE %0d of port %0d while a set is pending", data, p));
      end
    end
    check_held(limit, "quota pending");
    set_policy(4'hF, POLICY_ANY);
    wait_core(SETTLE_CYCLES);

    // random egress, then free running until the set activates
    egress_ready_percent = 50;
    wait_core(3000);
    egress_ready_percent = 100;
    for (int k = 0; k < 100; k++) begin
      wait_core(100);
      read_register(STATUS, data);
      if (!data[0]) break;
    end
    if (data[0]) report_error("quota set never became active after the buffer drained");
    for (int p = 0; p < PORTS; p++) begin
      expect_register(port_register(p, QUOTA_ACTIVE), quota[p], "QUOTA_ACTIVE");
    end
    limit = quota;
    wait_core(1500);
    check_held(limit, "new quota set");

    // long stretches low again
    hold_egress(3000);
    egress_ready_percent = 30;
    wait_core(2000);
    egress_ready_percent = 100;
    wait_sources_idle();
    quota = '{512, 512, 512, 512};
    drain();
    commit_quotas(quota);
    check_accounts();
  endtask
  // RECEIVE RESET ALONE
  task automatic test_rx_reset();
    // mid-packet on each port in turn, the others running
    set_policy(4'hF, POLICY_KEEP, 1'b1);
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        if (q != p) begin
          for (int k = 0; k < 4; k++) queue_light(q, 1 + int'($urandom_range(700)));
        end
      end
      send(p, 1500, 0);
      for (int k = 0; k < 4; k++) send(p, 64 + int'($urandom_range(400)), 0);
      @(posedge rx_sop[p]);
      repeat (20) @(posedge rx_clk[p]);
      pulse_rx_reset(p, 10);
      wait_sources_idle();
      wait_egress_idle(300);
    end

    // an idle port left at a non-zero pointer, then traffic
    for (int p = 0; p < PORTS; p++) begin
      send(p, 5 * 32, 0);
      send(p, 33, 2);
    end
    wait_sources_idle();
    wait_core(400);
    for (int p = 0; p < PORTS; p++) begin
      pulse_rx_reset(p, 3 + p);
      for (int k = 0; k < 6; k++) send(p, 1 + int'($urandom_range(300)), 1);
    end
    wait_sources_idle();

    // at line rate, with the buffer under load
    set_policy(4'hF, POLICY_ANY);
    stream(4'hF, 1, 600, 0);
    wait_core(1500);
    pulse_rx_reset(2, 6);
    wait_core(500);
    fork
      pulse_rx_reset(0, 4);
      pulse_rx_reset(3, 9);
    join
    wait_core(1500);
    check_accounts();
  endtask

  // CORE RESET ALONE
  task automatic test_core_reset();
    int quota[PORTS];
    logic [31:0] data;
    logic [1:0] response;
    bit lost;
    realtime released;
    logic [1:0] write_response;
    bit write_lost;

    // settings on clk_cfg that must outlive the core reset
    write_snap(1, 80, 80);
    write_register(FLUSH_CYCLES, 24);
    flush_setting = 24;
    quota = '{400, 400, 400, 400};
    commit_quotas(quota);
    quota = '{700, 700, 700, 700};
    commit_quotas(quota, 1'b0);

    set_policy(4'hF, POLICY_ANY);
    stream(4'hF, 1, 1200, 0);
    wait_core(2500);

    // core reset mid-frame after a port read is taken, and a write in the
    // first clk_cfg cycle after release
    fork
      axi_read(port_register(0, PACKETS), data, response, lost);
      begin
        wait (s_axi_arvalid && s_axi_arready);
        @(posedge clk_cfg);
        #(period_ns * 0.3);
        rst_core_n = 1'b0;
        scoreboard.core_reset();
        #0.01;
        check_core_reset_outputs("at once after rst_core_n");
        repeat (20) @(posedge clk_core);
        check_core_reset_outputs("during rst_core_n");
        @(posedge clk_cfg);
        #(period_ns * 0.4);
        rst_core_n = 1'b1;
        released = $realtime;
        axi_write(CONTROL, 32'h0000_000F, 4'hF, write_response, write_lost, 1'b1);
        if (write_lost || write_response !== OKAY) report_error("write right after the core reset failed");
      end
    join
    if (lost || response !== OKAY) begin
      report_error("read accepted before the core reset was not answered with OKAY");
    end else if (read_accept_time > released) begin
      report_error("the read was accepted during the core reset");
    end
    $display("core reset: the read taken before assertion was answered %0.1f ns after release",
             $realtime - released);

    // core registers back at reset, clk_cfg registers kept
    read_register(STATUS, data);
    if (data[0]) report_error("pending quota set survived the core reset");
    for (int p = 0; p < PORTS; p++) begin
      expect_register(port_register(p, QUOTA_ACTIVE), 512, "QUOTA_ACTIVE after core reset");
      expect_register(port_register(p, QUOTA), 700, "staged QUOTA after core reset");
    end
    expect_register(port_register(1, SNAP_LEN), 80, "SNAP_LEN after core reset");
    expect_register(FLUSH_CYCLES, 24, "FLUSH_CYCLES after core reset");

    // disabled port across a core reset, and a read in the first clk_cfg
    // cycle after release
    write_control(4'b1101, POLICY_ANY);
    wait_core(1000);
    set_policy(4'b0010, POLICY_ANY);
    @(posedge clk_cfg);
    #(period_ns * 0.3);
    rst_core_n = 1'b0;
    scoreboard.core_reset();
    #0.01;
    check_core_reset_outputs("at once after rst_core_n");
    repeat (6) @(posedge clk_cfg);
    #(period_ns * 0.55);
    rst_core_n = 1'b1;
    axi_read(port_register(2, QUOTA_ACTIVE), data, response, lost, 1'b1);
    if (lost || response !== OKAY || data != 512) begin
      report_error($sformatf("QUOTA_ACTIVE read right after the core reset gave %0d (response %0d)", data, response));
    end
    wait_core(SETTLE_CYCLES);
    set_policy(4'b0010, POLICY_DROP);
    expect_register(CONTROL, 32'hD, "CONTROL after core reset");
    wait_core(2000);
    write_control(4'b1111, POLICY_ANY);
    wait_core(1000);
    write_register(FLUSH_CYCLES, 16);
    flush_setting = 16;
    check_accounts();
  endtask

  // CONFIGURATION RESET ALONE
  task automatic pulse_cfg_reset(input int cycles);
    @(posedge clk_cfg);
    #(period_ns * 0.45);
    rst_cfg_n = 1'b0;
    #0.01;
    if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
      report_error("AXI4-Lite ready or response still high after rst_cfg_n");
    end
    repeat (cycles) @(posedge clk_cfg);
    #(period_ns * 0.6);
    rst_cfg_n = 1'b1;
  endtask

  task automatic test_cfg_reset();
    int quota[PORTS];
    logic [31:0] data;
    logic [1:0] response;
    bit lost;

    quota = '{300, 300, 300, 300};
    commit_quotas(quota);
    write_snap(0, 200, 200);
    write_snap(2, 64, 64);
    write_register(FLUSH_CYCLES, 40);
    write_register(BP_CYCLES, 100);
    write_control(4'b0111, POLICY_KEEP, 1'b1);
    stream(4'hF, 1, 300, 30);
    wait_core(800);

    // a commit whose address and data were taken is applied, its response lost
    quota = '{250, 250, 250, 250};
    for (int p = 0; p < PORTS; p++) write_register(port_register(p, QUOTA), quota[p]);
    set_policy(4'b1000, POLICY_ANY);
    fork
      begin
        axi_write(QUOTA_COMMIT, 32'd1, 4'hF, response, lost);
        if (!lost) report_error("write response survived rst_cfg_n");
      end
      begin
        wait (s_axi_awvalid && s_axi_awready);
        @(posedge clk_cfg);
        pulse_cfg_reset(6);
      end
    join
    port_snap_b[0] = 128;
    port_snap_b[2] = 128;
    wait_core(SETTLE_CYCLES);
    port_snap_a[0] = 128;
    port_snap_a[2] = 128;
    set_policy(4'b1000, POLICY_KEEP, 1'b1);
    for (int p = 0; p < PORTS; p++) begin
      read_register(port_register(p, QUOTA_ACTIVE), data);
      if (data != 250 && data != 512) begin
        report_error($sformatf("QUOTA_ACTIVE %0d of port %0d: the commit taken before rst_cfg_n was not applied",
                               data, p));
      end
      expect_register(port_register(p, QUOTA), 512, "staged QUOTA after rst_cfg_n");
      expect_register(port_register(p, SNAP_LEN), 128, "SNAP_LEN after rst_cfg_n");
    end
    expect_register(CONTROL, 32'hF, "CONTROL after rst_cfg_n");
    expect_register(FLUSH_CYCLES, 16, "FLUSH_CYCLES after rst_cfg_n");
    expect_register(BP_CYCLES, 64, "BP_CYCLES after rst_cfg_n");

    // a read in flight is lost, the active and pending sets are kept
    quota = '{300, 300, 300, 300};
    commit_quotas(quota);
    quota = '{700, 700, 700, 700};
    commit_quotas(quota, 1'b0);
    wait_core(100);
    fork
      begin
        axi_read(port_register(1, PACKETS), data, response, lost);
        if (!lost) report_error("read response survived rst_cfg_n");
      end
      begin
        wait (s_axi_arvalid && s_axi_arready);
        @(posedge clk_cfg);
        pulse_cfg_reset(3);
      end
    join
    fork
      axi_write(port_register(3, SNAP_LEN), 99, 4'hF, response, lost, 1'b1);
    join
    if (lost || response !== OKAY) report_error("write in the first cycle after rst_cfg_n failed");
    port_snap_a[3] = 99;
    port_snap_b[3] = 128;
    expect_register(port_register(3, SNAP_LEN), 99, "SNAP_LEN written right after rst_cfg_n");
    read_register(STATUS, data);
    if (!data[0]) report_error("pending quota set lost with rst_cfg_n");
    for (int p = 0; p < PORTS; p++) begin
      expect_register(port_register(p, QUOTA_ACTIVE), 300, "QUOTA_ACTIVE after rst_cfg_n");
    end

    // an access in the first cycle after release, then clean up
    pulse_cfg_reset(2);
    fork
      axi_read(ID, data, response, lost, 1'b1);
    join
    if (lost || response !== OKAY || data != 32'h534C_4201) begin
      report_error($sformatf("ID read right after rst_cfg_n gave %h", data));
    end
    wait_core(SETTLE_CYCLES);
    port_snap_a[3] = 128;
    wait_core(500);
    quota = '{512, 512, 512, 512};
    commit_quotas(quota);
    check_accounts();
  endtask
  // FRAMES PAST 16 BITS
  // FRAMES counts every last beat taken since the core reset and wraps only
  // at 32 bits. Short snippets of one port at line rate leave as frames of
  // one or two snippets, about 220 frames a kcycle, until the count is just
  // under 65,536. Lone snippets then step it across 65,535 one frame at a
  // time, and every step must read back exactly as counted at egress.
  localparam int FRAMES_WRAP = 65536;
  localparam int FRAMES_STREAM_STOP = FRAMES_WRAP - 64;

  task automatic expect_frames(input string when);
    logic [31:0] data;
    read_register(FRAMES, data);
    if (data != 32'(scoreboard.frames_epoch)) begin
      report_error($sformatf("FRAMES %h %s, %0d (%h) frames taken at egress", data, when,
                             scoreboard.frames_epoch, 32'(scoreboard.frames_epoch)));
    end
  endtask

  task automatic frames_past_16_bits();
    longint start_cycle = core_cycle;
    int start_frames = scoreboard.frames_epoch;
    set_policy(4'hF, POLICY_KEEP, 1'b1);
    egress_ready_percent = 100;
    stream(4'b0001, 1, 16, 0);
    while (scoreboard.frames_epoch < FRAMES_STREAM_STOP) wait_core(50);
    wait_sources_idle();
    wait_egress_idle(50);
    $display("registers: %0d frames in %0d core cycles, %0d since the core reset", scoreboard.frames_epoch - start_frames,
             core_cycle - start_cycle, scoreboard.frames_epoch);
    expect_frames("below 65,536");
    while (scoreboard.frames_epoch < FRAMES_WRAP + 4) begin
      send(0, 1 + int'($urandom_range(15)), 0);
      wait_sources_idle();
      wait_egress_idle(40);
      if (scoreboard.frames_epoch >= FRAMES_WRAP - 4) expect_frames("across 65,535");
      if (error_count > 0) break;
    end
    if (scoreboard.frames_epoch < FRAMES_WRAP) report_error("the frame count never passed 65,535");
    expect_frames("past 65,535");
  endtask

  // REGISTERS
  task automatic check_field(input logic [11:0] address, input logic [31:0] value, input logic [31:0] stored);
    write_register(address, value);
    expect_register(address, stored, $sformatf("after writing %h", value));
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] previous;
    logic [1:0] response;
    logic [1:0] read_response;
    bit lost;
    bit read_lost;
    int quota[PORTS];
    int same_edge = 0;
    int sent_before;
    int sent_after;
    logic [31:0] last_count;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [11:0] read_only[$];
    logic [11:0] unmapped[$] = '{12'h01C, 12'h020, 12'h0FC, 12'h12C, 12'h13C, 12'h16C, 12'h1FC, 12'h200, 12'h7F0, 12'hFFC};
    int latency_short;
    int latency_long;
    slb_packet packet;

    // values at reset
    expect_register(ID, 32'h534C_4201, "ID");
    expect_register(CONTROL, 32'h0000_000F, "CONTROL");
    expect_register(FLUSH_CYCLES, 16, "FLUSH_CYCLES");
    expect_register(BP_CYCLES, 64, "BP_CYCLES");
    expect_register(QUOTA_COMMIT, 0, "QUOTA_COMMIT");
    expect_register(STATUS, 0, "STATUS");
    expect_register(FRAMES, 0, "FRAMES");
    for (int p = 0; p < PORTS; p++) begin
      expect_register(port_register(p, SNAP_LEN), 128, "SNAP_LEN");
      expect_register(port_register(p, QUOTA), 512, "QUOTA");
      expect_register(port_register(p, QUOTA_ACTIVE), 512, "QUOTA_ACTIVE");
      expect_register(port_register(p, CELLS_HELD), 2, "CELLS_HELD");
      for (int k = 0; k < 7; k++) expect_register(port_register(p, PACKETS + 12'(4 * k)), 0, "counter");
    end

    // fields, clamps and unused bits
    check_field(CONTROL, 32'hFFFF_FFF5, 32'h5);
    check_field(CONTROL, 32'h0000_000F, 32'hF);
    check_field(FLUSH_CYCLES, 5, 8);
    check_field(FLUSH_CYCLES, 8, 8);
    check_field(FLUSH_CYCLES, 9, 9);
    check_field(FLUSH_CYCLES, 32'h0000_0123, 32'h23);
    check_field(FLUSH_CYCLES, 32'hFFFF_FFFF, 255);
    check_field(FLUSH_CYCLES, 16, 16);
    check_field(BP_CYCLES, 32'h0001_2345, 32'h2345);
    check_field(BP_CYCLES, 0, 0);
    check_field(BP_CYCLES, 64, 64);
    for (int p = 0; p < PORTS; p++) begin
      check_field(port_register(p, SNAP_LEN), 0, 64);
      check_field(port_register(p, SNAP_LEN), 63, 64);
      check_field(port_register(p, SNAP_LEN), 100 + p, 100 + p);
      check_field(port_register(p, SNAP_LEN), 257, 256);
      check_field(port_register(p, SNAP_LEN), 32'h0000_0240, 64);
      check_field(port_register(p, SNAP_LEN), 32'hFFFF_FF00, 256);
      check_field(port_register(p, SNAP_LEN), 128, 128);
      check_field(port_register(p, QUOTA), 32'hFFFF_F123, 32'h123);
      check_field(port_register(p, QUOTA), 512, 512);
    end

    // byte strobes
    write_register(BP_CYCLES, 32'h0000_ABCD, 4'b0010);
    expect_register(BP_CYCLES, 32'h0000_AB40, "after a strobe on byte 1");
    write_register(BP_CYCLES, 32'h0000_0012, 4'b0001);
    expect_register(BP_CYCLES, 32'h0000_AB12, "after a strobe on byte 0");
    write_register(BP_CYCLES, 32'h0000_0000, 4'b0000);
    expect_register(BP_CYCLES, 32'h0000_AB12, "after a write without strobes");
    write_register(BP_CYCLES, 64);
    write_register(port_register(1, QUOTA), 32'h0000_0FFF, 4'b0001);
    expect_register(port_register(1, QUOTA), 32'h2FF, "after a strobe on byte 0");
    write_register(port_register(1, QUOTA), 32'h0000_0100, 4'b0010);
    expect_register(port_register(1, QUOTA), 32'h1FF, "after a strobe on byte 1");
    write_register(port_register(1, QUOTA), 512);
    write_register(CONTROL, 32'h0000_0000, 4'b1110);
    expect_register(CONTROL, 32'hF, "after strobes on unused bytes");

    // SLVERR: read-only, unmapped and misaligned
    read_only = '{ID, FRAMES};
    for (int p = 0; p < PORTS; p++) begin
      read_only.push_back(port_register(p, QUOTA_ACTIVE));
      for (int k = 0; k < 8; k++) read_only.push_back(port_register(p, CELLS_HELD + 12'(4 * k)));
    end
    foreach (read_only[k]) begin
      read_register(read_only[k], previous);
      write_register(read_only[k], ~previous, 4'hF, SLVERR);
      read_register(read_only[k], data);
      if (data != previous && read_only[k] != FRAMES) begin
        report_error($sformatf("write to read-only %h changed it from %h to %h", read_only[k], previous, data));
      end
    end
    foreach (unmapped[k]) begin
      read_register(unmapped[k], data, SLVERR);
      if (data != 0) report_error($sformatf("unmapped %h reads %h", unmapped[k], data));
      write_register(unmapped[k], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    read_register(12'h001, data, SLVERR);
    if (data != 0) report_error("misaligned read returned data");
    read_register(12'h106, data, SLVERR);
    write_register(12'h005, 32'h0, 4'hF, SLVERR);
    write_register(12'h107, 32'h0, 4'hF, SLVERR);
    expect_register(CONTROL, 32'hF, "after a misaligned write");
    expect_register(port_register(0, QUOTA), 512, "after a misaligned write");
    write_register(STATUS, 32'hFFFF_FFFF);
    expect_register(STATUS, 0, "after writing ones");

    // write and read of one register accepted together
    for (int k = 0; k < 24; k++) begin
      old_value = 32'(100 + k);
      new_value = 32'(1000 + k);
      write_register(BP_CYCLES, old_value);
      fork
        axi_write(BP_CYCLES, new_value, 4'hF, response, lost);
        begin
          @(posedge clk_cfg);
          repeat (k % 3) @(posedge clk_cfg);
          #(period_ns / 4.0);
          axi_read(BP_CYCLES, data, read_response, read_lost, 1'b1);
        end
      join
      if (read_accept_time == write_accept_time) begin
        same_edge++;
        if (data != old_value) begin
          report_error($sformatf("read taken with the write returned %0d, expected the old %0d", data, old_value));
        end
      end else if (read_accept_time > write_response_time && data != new_value) begin
        report_error($sformatf("read after the write response returned %0d, expected %0d", data, new_value));
      end else if (read_accept_time < write_accept_time && data != old_value) begin
        report_error($sformatf("read before the write returned %0d, expected %0d", data, old_value));
      end
    end
    $display("registers: %0d of 24 write and read pairs were taken on one edge", same_edge);
    if (same_edge == 0) report_error("no write and read pair was taken on one edge");
    write_register(BP_CYCLES, 64);

    // tool backpressure from eg_ready alone, with the buffer empty
    egress_ready_percent = 0;
    wait_core(40);
    expect_register(STATUS, 0, "eg_ready low for under BP_CYCLES");
    wait_core(60);
    expect_register(STATUS, 2, "eg_ready low for over BP_CYCLES");
    egress_ready_percent = 100;
    wait_core(20);
    expect_register(STATUS, 0, "eg_ready back high");
    write_register(BP_CYCLES, 0);
    egress_ready_percent = 0;
    wait_core(300);
    expect_register(STATUS, 0, "eg_ready low with BP_CYCLES 0");
    egress_ready_percent = 100;
    write_register(BP_CYCLES, 64);

    // a packet after eg_ready has been low while idle meets backpressure
    egress_ready_percent = 0;
    wait_core(300);
    set_policy(4'b0001, POLICY_NO_KEEP, 1'b1);
    send(0, 500, 0);
    wait_sources_idle();
    wait_core(100);
    set_policy(4'hF, POLICY_ANY);
    egress_ready_percent = 100;
    wait_egress_idle(100);

    // quota sets: pending, replaced, activated at exactly 2,048
    quota = '{600, 600, 600, 600};
    commit_quotas(quota, 1'b0);
    wait_core(200);
    expect_register(STATUS, 1, "with a set that cannot fit");
    for (int p = 0; p < PORTS; p++) begin
      read_register(port_register(p, QUOTA_ACTIVE), data);
      if (data != 512) report_error($sformatf("QUOTA_ACTIVE %0d of port %0d with 512 active and 600 pending", data, p));
    end
    quota = '{100, 200, 300, 400};
    commit_quotas(quota);
    quota = '{513, 512, 512, 512};
    commit_quotas(quota, 1'b0);
    wait_core(200);
    expect_register(STATUS, 1, "with a set of 2,049 cells");
    quota = '{512, 512, 512, 512};
    commit_quotas(quota);
    for (int p = 0; p < PORTS; p++) write_register(port_register(p, QUOTA), 40);
    write_register(QUOTA_COMMIT, 32'hFFFF_FFFF, 4'b0000);
    wait_core(200);
    expect_register(STATUS, 0, "after a commit without strobes");
    for (int p = 0; p < PORTS; p++) begin
      expect_register(port_register(p, QUOTA_ACTIVE), 512, "after a commit without strobes");
    end
    write_register(QUOTA_COMMIT, 32'h0, 4'b0100);
    wait_core(200);
    for (int p = 0; p < PORTS; p++) begin
      expect_register(port_register(p, QUOTA_ACTIVE), 40, "after a commit with one strobe");
    end
    quota = '{512, 512, 512, 512};
    commit_quotas(quota);

    // counters read while counting
    set_policy(4'hF, POLICY_ANY);
    stream(4'b0001, 64, 64, 0);
    last_count = 0;
    for (int k = 0; k < 10; k++) begin
      wait_core(100 + 37 * k);
      sent_before = scoreboard.sent_count(0);
      read_register(port_register(0, PACKETS), data);
      sent_after = scoreboard.sent_count(0);
      if (int'(data) < sent_before - 4 || int'(data) > sent_after || data < last_count) begin
        report_error($sformatf("PACKETS read %0d while %0d to %0d first beats were taken (last read %0d)",
                               data, sent_before, sent_after, last_count));
      end
      last_count = data;
    end
    wait_sources_idle();
    wait_core(200);

    // FLUSH_CYCLES sets how long a partial cell waits
    set_policy(4'hF, POLICY_KEEP, 1'b1);
    send(1, 100, 0);
    wait_sources_idle();
    wait_egress_idle(400);
    packet = scoreboard.packets[1][scoreboard.packets[1].size() - 1];
    latency_short = latency_cycles(packet);
    write_register(FLUSH_CYCLES, 200);
    flush_setting = 200;
    send(1, 100, 0);
    wait_sources_idle();
    wait_egress_idle(600);
    packet = scoreboard.packets[1][scoreboard.packets[1].size() - 1];
    latency_long = latency_cycles(packet);
    $display("registers: 100-byte packet left %0d cycles after its last beat with FLUSH_CYCLES 16, %0d with 200",
             latency_short, latency_long);
    if (latency_long - latency_short < 184 - 20 || latency_long - latency_short > 184 + 20) begin
      report_error("FLUSH_CYCLES 200 against 16 did not delay the flush by about 184 cycles");
    end
    write_register(FLUSH_CYCLES, 16);
    flush_setting = 16;

    // enable and disable mid-traffic
    stream(4'hF, 40, 400, 20);
    wait_core(800);
    write_control(4'b0101, POLICY_KEEP, 1'b1);
    wait_core(1500);
    write_control(4'b1010, POLICY_KEEP, 1'b1);
    wait_core(1500);
    write_control(4'b1111, POLICY_KEEP, 1'b1);
    wait_core(1000);
    check_accounts();

    // FRAMES past 16 bits, the run's long tail; skipped once the run has failed
    if (error_count == 0) begin
      frames_past_16_bits();
      check_accounts();
    end else begin
      $display("registers: FRAMES past 16 bits skipped, the run has already failed");
    end
  endtask

  // GATES CLOSING AND WAKING
  task automatic isolated_packet(input int port, input int length, input int idle);
    slb_packet packet;
    wait_core(idle);
    send(port, length, 0);
    wait_sources_idle();
    wait_egress_idle(200);
    packet = scoreboard.packets[port][scoreboard.packets[port].size() - 1];
    check_latency(packet, "isolated packet");
    if (packet.delivered) begin
      $display("gating: port %0d, %0d bytes after %0d idle cycles: first beat to frame end %0d cycles, last beat to frame end %0d",
               port, length, idle, int'((packet.out_time - packet.sop_time) / period_ns), latency_cycles(packet));
    end
  endtask

  task automatic test_gating();
    int lengths[4] = '{64, 100, 1, 2032};
    set_policy(4'hF, POLICY_KEEP, 1'b1);
    for (int p = 0; p < PORTS; p++) begin
      foreach (lengths[k]) isolated_packet(p, lengths[k], 300 + 100 * k);
    end

    // every port wakes at once with a long packet at line rate
    wait_core(600);
    for (int p = 0; p < PORTS; p++) send(p, 2032, 0);
    wait_sources_idle();
    wait_egress_idle(200);
    for (int p = 0; p < PORTS; p++) begin
      check_latency(scoreboard.packets[p][scoreboard.packets[p].size() - 1], "simultaneous wake", PORTS - 1);
    end

    // short bursts separated by idle
    for (int k = 0; k < 6; k++) begin
      wait_core(250 + 50 * k);
      for (int p = 0; p < PORTS; p++) begin
        if ((k + p) % 2 == 0) send(p, 1 + int'($urandom_range(300)), 0);
        if ((k + p) % 3 == 0) send(p, 1 + int'($urandom_range(300)), 0);
      end
      wait_sources_idle();
    end
    check_accounts();
  endtask
  // FRAME PACING
  // With two frame banks the longer of two neighbouring frames sets the pace,
  // so a backlog of frames of nearly equal length leaves at one beat a cycle.
  task automatic measure_egress(input int cycles, output int per_kcycle, output int frame_beats);
    longint beats = egress_beats;
    int first_frame = frame_log_beats.size();
    longint total = 0;
    wait_core(cycles);
    beats = egress_beats - beats;
    per_kcycle = int'((beats * 1000) / cycles);
    for (int k = first_frame; k < frame_log_beats.size(); k++) total += frame_log_beats[k];
    frame_beats = (frame_log_beats.size() > first_frame) ? int'(total / (frame_log_beats.size() - first_frame)) : 0;
  endtask

  // FRAMES FROM A BACKLOG
  // With eg_ready low, two short frames take both banks and the first snippet,
  // which must end on a cell boundary and be longer than five cells, fills the
  // drain's cell queue. The others are sent once it is complete, so all of them
  // are complete before the drain reads on, and the frames that follow are set
  // by the packing rule alone. Their sizes are checked exactly.
  task automatic backlog_frames(input int primes[2], input int ports[$], input int lengths[$],
                                input int expected[$], input string what);
    int first;
    bit differ;
    string seen = "";
    string wanted = "";

    egress_ready_percent = 0;
    foreach (primes[k]) begin
      send(primes[k], 100, 0);
      wait_sources_idle();
      wait_core(150);
    end
    send(ports[0], lengths[0], 0);
    wait_sources_idle();
    wait_core(100);
    for (int k = 1; k < ports.size(); k++) send(ports[k], lengths[k], 0);
    wait_sources_idle();
    wait_core(200);
    first = u_sink.frame_bytes.size();
    egress_ready_percent = 100;
    wait_egress_idle(200);

    differ = u_sink.frame_bytes.size() - first != expected.size();
    for (int k = first; k < u_sink.frame_bytes.size(); k++) begin
      seen = {seen, $sformatf(" %0d", u_sink.frame_bytes[k])};
      if (k - first < expected.size() && u_sink.frame_bytes[k] != expected[k - first]) differ = 1'b1;
    end
    foreach (expected[k]) wanted = {wanted, $sformatf(" %0d", expected[k])};
    $display("review: %s: frames of%s bytes", what, seen);
    if (differ) report_error($sformatf("%s: frames of%s bytes, expected%s", what, seen, wanted));
  endtask

  localparam int CHASE_CYCLES = 2000;
  localparam int CHASE_FULL_FRAMES = 10;
  localparam int CHASE_NEAR_BYTES = 80;       // one 64-byte packet's snippet

  task automatic test_review_frames();
    int rate;
    int frame_beats;
    int pairs[$] = '{1200, 1000, 1008, 1008, 1009, 1008, 2032, 16, 2016, 1, 1500, 500, 1504, 512};
    int short_lengths[$];
    int held[PORTS];
    int first_frame;
    int delivered_before;
    int in_banks;
    int in_buffer;
    int expected;
    int ports[$];
    int lengths[$];
    int full_frames;

    // single-cell snippets from every port, held back and then drained
    // From reset the ports step through the slices with strides 1, 3, 5 and 7
    // and meet on one slice at every fourth cell, so the round robin of the
    // drain frees runs of four cells into one slice.
    set_policy(4'hF, POLICY_ANY);
    egress_ready_percent = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 60; k++) send(p, 1 + int'($urandom_range(15)), 0);
    end
    wait_sources_idle();
    wait_core(200);
    egress_ready_percent = 100;
    wait_egress_idle(200);

    // frame ends set by the packing rule
    for (int p = 0; p < PORTS; p++) write_snap(p, 256, 256);

    // A 100-byte snippet ends in a flushed cell, and a one-cell snippet of
    // another port joins its last beat and ends the frame.
    ports = '{2, 0, 1};
    lengths = '{240, 100, 1};
    backlog_frames('{2, 3}, ports, lengths, '{116, 116, 404}, "a one-cell snippet ends the frame");

    // After a frame of 2,032 bytes the next one starts in a residue and fills
    // its last beat with the window of a 32-byte snippet alone, while the
    // snippet after it has a frame break planned. No empty frame may follow.
    ports = {};
    lengths = {};
    for (int k = 0; k < 16; k++) begin
      ports.push_back(0);
      lengths.push_back((k == 7) ? 224 : ((k == 15) ? 208 : 240));
    end
    ports = {ports, 0, 0};
    lengths = {lengths, 8, 100};
    backlog_frames('{1, 1}, ports, lengths, '{116, 116, 2032, 2048, 116}, "a frame full to its last slot");
    for (int p = 0; p < PORTS; p++) write_snap(p, 128, 128);

    // back-to-back 100-byte packets share boundary cells, drain keeping up
    set_policy(4'hF, POLICY_KEEP, 1'b1);
    for (int k = 0; k < 40; k++) send(0, 100, 0);
    for (int k = 0; k < 40; k++) send(1, 100, (k % 5 == 0) ? 3 : 0);
    wait_sources_idle();

    // packets under 16 bytes between others
    for (int k = 0; k < 4; k++) begin
      short_lengths = '{100, 5, 100, 1, 15, 64, 3, 33, 2, 16, 17, 14};
      short_lengths.shuffle();
      foreach (short_lengths[j]) send(2 + k % 2, short_lengths[j], 0);
    end
    wait_sources_idle();
    wait_egress_idle(200);

    // kept snippets around the 2,048-byte frame boundary
    for (int k = 0; k < pairs.size(); k += 2) begin
      send(k % 4, pairs[k], 0);
      send((k + 1) % 4, pairs[k + 1], 0);
      wait_sources_idle();
      wait_egress_idle(100);
    end

    // the same sizes held back behind egress, kept and cut together
    set_policy(4'hF, POLICY_ANY);
    egress_ready_percent = 0;
    for (int k = 0; k < 3; k++) begin
      foreach (pairs[j]) send(j % 4, pairs[j], 2);
    end
    wait_sources_idle();
    egress_ready_percent = 100;
    wait_egress_idle(100);

    // cells per 80-byte snippet, counted while egress is held
    begin
      delivered_before = scoreboard.delivered_count(0);
      egress_ready_percent = 0;
      wait_core(200);
      for (int k = 0; k < 150; k++) send(0, 64, 0);
      wait_sources_idle();
      wait_core(300);
      held_cells(held);
      first_frame = frame_log_snippets.size();
      egress_ready_percent = 100;
      wait_egress_idle(200);
      in_banks = frame_log_snippets[first_frame] + frame_log_snippets[first_frame + 1];
      in_buffer = scoreboard.delivered_count(0) - delivered_before - in_banks;
      expected = 2 + (in_buffer * 80 + BEAT_BYTES - 1) / BEAT_BYTES;
      $display("review: %0d snippets of 80 bytes held in %0d cells, %0d expected when packed",
               in_buffer, held[0], expected);
      if (held[0] > expected + 1) begin
        report_error($sformatf("%0d snippets of 80 bytes hold %0d cells, packed they take %0d",
                               in_buffer, held[0], expected));
      end
    end

    // short snippets chased by the drain beside a busy neighbour
    // Two-beat packets one idle cycle apart let the drain read a start cell
    // while that snippet's length rewrite is still queued, and the length
    // then reaches the drain as a pulse. The neighbour's 64-byte packets fill
    // frames to the packing limit, so a lost length overfills a frame.
    set_policy(4'hF, POLICY_KEEP, 1'b1);
    for (int p = 0; p < PORTS; p++) begin
      first_frame = u_sink.frame_bytes.size();
      stream(4'(1 << p), 33, 40, 1);
      stream(4'(1 << ((p + 1) % PORTS)), 64, 64, 0);
      wait_core(CHASE_CYCLES);
      wait_sources_idle();
      wait_egress_idle(100);
      full_frames = 0;
      for (int k = first_frame; k < u_sink.frame_bytes.size(); k++) begin
        if (u_sink.frame_bytes[k] > FRAME_LIMIT - CHASE_NEAR_BYTES) full_frames++;
      end
      $display("review: port %0d chased beside port %0d: %0d frames, %0d closed within %0d bytes of the limit",
               p, (p + 1) % PORTS, u_sink.frame_bytes.size() - first_frame, full_frames, CHASE_NEAR_BYTES);
      if (full_frames < CHASE_FULL_FRAMES) begin
        report_error($sformatf("port %0d chased: %0d frames closed within %0d bytes of the limit, at least %0d wanted",
                               p, full_frames, CHASE_NEAR_BYTES, CHASE_FULL_FRAMES));
      end
    end
    set_policy(4'hF, POLICY_ANY);

    // one heavy port backlogged, one light port
    egress_ready_percent = 0;
    stream(4'b0001, 64, 64, 0);
    stream(4'b0010, 100, 100, 200);
    wait_core(1500);
    egress_ready_percent = 100;
    wait_core(100);
    measure_egress(700, rate, frame_beats);
    $display("review: heavy and light port backlog drained at %0d beats per kcycle, frames of %0d beats",
             rate, frame_beats);
    if (rate < 900) report_error($sformatf("egress at %0d beats per kcycle with frames of %0d beats", rate, frame_beats));
    wait_sources_idle();
    wait_egress_idle(100);

    // 64-byte packets at line rate on every port
    stream(4'hF, 64, 64, 0);
    wait_core(3000);
    measure_egress(2000, rate, frame_beats);
    $display("review: 64-byte packets at line rate drained at %0d beats per kcycle, frames of %0d beats",
             rate, frame_beats);
    if (rate < 900) report_error($sformatf("egress at %0d beats per kcycle with frames of %0d beats", rate, frame_beats));

    // mixed sizes, efficiency reported
    stream(4'hF, 40, 1500, 0);
    wait_core(2000);
    measure_egress(3000, rate, frame_beats);
    $display("review: mixed sizes at line rate drained at %0d beats per kcycle, frames of %0d beats",
             rate, frame_beats);
    check_accounts();
  endtask

  // QUOTA AND CONTROL CHANGES UNDER LOAD
  task automatic test_review_quota();
    int quota[PORTS];
    int limit[PORTS];
    int held[PORTS];
    logic [31:0] data;
    bit settled;
    slb_packet packet;
    int last_kept;

    // quota lowered while a 2,032-byte packet holds its reservation
    set_policy(4'hF, POLICY_KEEP, 1'b1);
    send(0, 2032, 0);
    @(posedge rx_sop[0]);
    repeat (10) @(posedge rx_clk[0]);
    quota = '{60, 512, 512, 512};
    commit_quotas(quota);
    set_policy(4'b0001, POLICY_NO_KEEP, 1'b1);
    wait_sources_idle();
    for (int k = 0; k < 3; k++) send(0, 2032, 40);
    wait_sources_idle();
    wait_egress_idle(200);
    packet = scoreboard.packets[0][scoreboard.packets[0].size() - 4];
    if (!packet.delivered || packet.captured != KEEP_LIMIT) begin
      report_error("the 2,032-byte packet reserved before the quota change was not kept whole");
    end
    quota = '{512, 512, 512, 512};
    commit_quotas(quota);

    // quota reduction with every port overloaded
    set_policy(4'hF, POLICY_ANY);
    stream(4'hF, 112, 112, 0);
    wait_core(4000);
    quota = '{128, 128, 128, 128};
    commit_quotas(quota);
    limit = quota;
    settled = 1'b0;
    for (int k = 0; k < 40 && !settled; k++) begin
      wait_core(100);
      held_cells(held);
      settled = 1'b1;
      for (int p = 0; p < PORTS; p++) if (held[p] > limit[p]) settled = 1'b0;
    end
    if (!settled) report_error("cells held never fell under the lowered quota");
    for (int k = 0; k < 5; k++) begin
      wait_core(300);
      check_held(limit, "lowered quota under load");
    end
    quota = '{512, 512, 512, 512};
    commit_quotas(quota);
    wait_sources_idle();
    wait_egress_idle(200);

    // port disabled after a kept packet while its line keeps sending
    set_policy(4'hF, POLICY_KEEP, 1'b1);
    stream(4'b0100, 100, 100, 0);
    wait_core(600);
    write_control(4'b1011, POLICY_KEEP, 1'b1);
    wait_core(3000);
    last_kept = -1;
    foreach (scoreboard.packets[2][k]) begin
      if (scoreboard.packets[2][k].delivered) last_kept = k;
    end
    if (last_kept < 0) begin
      report_error("no packet of port 2 was delivered");
    end else begin
      packet = scoreboard.packets[2][last_kept];
      $display("review: last kept snippet of the disabled port left %0d cycles after its last beat",
               latency_cycles(packet));
      if (latency_cycles(packet) > flush_setting + LATENCY_ALLOWANCE) begin
        report_error($sformatf("last kept snippet of disabled port 2 left %0d cycles after its last beat",
                               latency_cycles(packet)));
      end
    end
    write_control(4'b1111, POLICY_KEEP, 1'b1);
    wait_core(500);
    check_accounts();

    decisions_behind_keep();
    decisions_in_bursts();
    check_accounts();
  endtask

  // DECISIONS RIGHT BEHIND A PACKET
  // A quota of 67 cells leaves a credit of 65 on an idle port, so a 100-byte
  // packet is kept. Its snippet ends in its fourth cell and gives back 61 of
  // its 65 cells, so the 300-byte packet behind it meets a credit of 61 and is
  // cut, whatever the idle time between the two.
  localparam int BEHIND_QUOTA = 67;
  int behind_gaps[$] = '{0, 1, 2, 3, 4, 8};

  task automatic port_counts(input int port, output int unsigned count[3]);
    logic [31:0] data;
    for (int k = 0; k < 3; k++) begin
      read_register(port_register(port, KEPT + 12'(4 * k)), data);
      count[k] = data;
    end
  endtask

  task automatic wait_port_idle(input int port);
    logic [31:0] data;
    for (int k = 0; k < 50; k++) begin
      wait_egress_idle(50);
      read_register(port_register(port, CELLS_HELD), data);
      if (data == 2) begin
        // A cell is freed when the drain reads it into a frame bank, before
        // its frame leaves, so the last frames may still be on their way.
        wait_egress_idle(50);
        return;
      end
    end
    report_error($sformatf("port %0d: CELLS_HELD %0d, not back to 2", port, data));
  endtask

  task automatic decisions_behind_keep();
    int quota[PORTS];
    int unsigned count_before[3];
    int unsigned count_after[3];
    int last;
    slb_packet first;
    slb_packet second;

    set_policy(4'hF, POLICY_ANY);
    egress_ready_percent = 100;
    for (int p = 0; p < PORTS; p++) begin
      quota = '{512, 512, 512, 512};
      quota[p] = BEHIND_QUOTA;
      commit_quotas(quota);
      foreach (behind_gaps[g]) begin
        wait_port_idle(p);
        port_counts(p, count_before);
        send(p, 100, 0);
        send(p, 300, behind_gaps[g]);
        wait_sources_idle();
        wait_port_idle(p);
        port_counts(p, count_after);
        last = scoreboard.packets[p].size() - 1;
        first = scoreboard.packets[p][last - 1];
        second = scoreboard.packets[p][last];
        $display("review: port %0d, 300 bytes %0d rx_clk cycles behind 100 bytes on a quota of %0d: KEPT +%0d CUT +%0d DROPPED +%0d, second %s",
                 p, behind_gaps[g], BEHIND_QUOTA, count_after[0] - count_before[0], count_after[1] - count_before[1], count_after[2] - count_before[2],
                 second.delivered ? $sformatf("captured %0d, flags %h", second.captured, second.flags) : "not delivered");
        if (!first.delivered || first.captured != 100 || first.flags != 0) begin
          report_error($sformatf("port %0d, gap %0d: the 100-byte packet on a credit of 65 was not kept whole",
                                 p, behind_gaps[g]));
        end
        if (!second.delivered || second.captured != 128 || !second.flags[0]) begin
          report_error($sformatf("port %0d, gap %0d: the 300-byte packet behind it was not cut to 128 bytes",
                                 p, behind_gaps[g]));
        end
        if (count_after[0] - count_before[0] != 1 || count_after[1] - count_before[1] != 1 || count_after[2] != count_before[2]) begin
          report_error($sformatf("port %0d, gap %0d: KEPT +%0d CUT +%0d DROPPED +%0d, expected one keep and one cut",
                                 p, behind_gaps[g], count_after[0] - count_before[0], count_after[1] - count_before[1],
                                 count_after[2] - count_before[2]));
        end
      end
    end
    quota = '{512, 512, 512, 512};
    commit_quotas(quota);
  endtask

  // DECISIONS IN SHORT BURSTS
  // A burst of two to four back-to-back packets starts on an idle port. Cells
  // freed during the burst only raise the credit, so the credit with every
  // finished snippet's give-back counted and nothing freed is a floor, and no
  // decision may fall below the one that the floor gives. Each snippet is
  // counted as if it started on a cell boundary, which keeps the floor low
  // whether or not a partial cell was flushed in between. Lengths over the
  // snap length show the decision in the trailer.
  localparam int BURSTS = 48;

  task automatic decisions_in_bursts();
    int quota[PORTS];
    int port;
    int count;
    int first;
    int cells;
    int credit;
    int snippet;
    int below = 0;
    int cut_cells = cut_cells_of(128);
    decision_t lowest;
    decision_t seen;
    slb_packet packet;

    set_policy(4'hF, POLICY_ANY);
    egress_ready_percent = 100;
    for (int b = 0; b < BURSTS; b++) begin
      port = b % PORTS;
      quota = '{512, 512, 512, 512};
      quota[port] = BEHIND_QUOTA + int'($urandom_range(63));
      commit_quotas(quota);
      wait_port_idle(port);
      first = scoreboard.packets[port].size();
      count = 2 + int'($urandom_range(2));
      for (int k = 0; k < count; k++) send(port, 129 + int'($urandom_range(570)), int'($urandom_range(3)));
      wait_sources_idle();
      wait_port_idle(port);

      cells = 0;
      for (int k = first; k < first + count; k++) begin
        packet = scoreboard.packets[port][k];
        credit = quota[port] - 2 - cells;
        lowest = decide((credit < 0) ? 0 : credit, cut_cells, 1'b0);
        seen = !packet.delivered ? DECIDE_DROP : (packet.flags[0] ? DECIDE_CUT : DECIDE_KEEP);
        if (seen < lowest && !(seen == DECIDE_CUT && egress_busy(packet.sop_cycle - DECISION_BEFORE,
                                                                 packet.sop_cycle + DECISION_AFTER))) begin
          below++;
          report_error($sformatf("port %0d packet %0d (%0d bytes, %0d of %0d in its burst): %s on a credit of at least %0d (quota %0d), expected %s",
                                 port, k, packet.length, k - first + 1, count, seen.name(), credit, quota[port],
                                 lowest.name()));
        end
        if (packet.delivered) begin
          snippet = ((packet.captured < PAYLOAD_MIN) ? PAYLOAD_MIN : packet.captured) + TRAILER_BYTES;
          cells += (snippet + BEAT_BYTES - 1) / BEAT_BYTES;
        end
      end
    end
    $display("review: %0d bursts of back-to-back packets, %0d decisions below the credit floor", BURSTS, below);
    quota = '{512, 512, 512, 512};
    commit_quotas(quota);
  endtask

  // CUT ON A SMALL QUOTA
  // A quota of 8 cells leaves a credit of 6 on an idle port: too little for a
  // keep, enough for a cut at a 64-byte snap length.
  function automatic int cut_cells_of(int snap);
    return 1 + (snap + TRAILER_BYTES - 1 + BEAT_BYTES - 1) / BEAT_BYTES;
  endfunction

  task automatic wait_first_beat(input int port, input int count_before);
    while (scoreboard.sent_count(port) == count_before) wait_core(1);
  endtask

  task automatic small_quota_cuts();
    int quota[PORTS] = '{8, 8, 8, 8};
    int held_open = 2 + cut_cells_of(64);
    int count_before;
    logic [31:0] data;
    slb_packet packet;

    commit_quotas(quota);
    for (int p = 0; p < PORTS; p++) write_snap(p, 64, 64);
    egress_ready_percent = 0;
    set_policy(4'hF, POLICY_NO_KEEP, 1'b1);

    // The reservation is read while the packet is still arriving.
    for (int p = 0; p < PORTS; p++) begin
      count_before = scoreboard.sent_count(p);
      send(p, 3000, 0);
      wait_first_beat(p, count_before);
      wait_core(30);
      read_register(port_register(p, CELLS_HELD), data);
      $display("limits: port %0d holds %0d cells while a cut packet arrives on a quota of 8", p, data);
      if (data != 32'(held_open)) begin
        report_error($sformatf("port %0d: CELLS_HELD %0d while a cut packet arrives, expected %0d", p, data,
                               held_open));
      end
      if (data > 32'(quota[p])) begin
        report_error($sformatf("port %0d: CELLS_HELD %0d above its quota of %0d", p, data, quota[p]));
      end
      wait_sources_idle();
      wait_core(100);
    end

    egress_ready_percent = 100;
    wait_egress_idle(200);
    for (int p = 0; p < PORTS; p++) begin
      packet = scoreboard.packets[p][scoreboard.packets[p].size() - 1];
      if (!packet.delivered || !packet.flags[0] || packet.captured != 64) begin
        report_error($sformatf("port %0d: a 3,000-byte packet on a quota of 8 cells was not cut to 64 bytes", p));
      end
    end

    set_policy(4'hF, POLICY_ANY);
    quota = '{512, 512, 512, 512};
    drain();
    commit_quotas(quota);
    for (int p = 0; p < PORTS; p++) write_snap(p, 128, 128);
  endtask

  // FLUSH TIME
  // A lone 100-byte packet ends in a partial cell, so the time from its last
  // beat to the end of its frame follows FLUSH_CYCLES. The shortest of three
  // tries is kept to take out the clock crossing.
  task automatic flush_steps();
    int settings[4] = '{8, 12, 16, 20};
    int latency[4];
    int step;
    int expected;
    slb_packet packet;

    set_policy(4'hF, POLICY_KEEP, 1'b1);
    for (int p = 0; p < PORTS; p++) begin
      foreach (settings[k]) begin
        write_register(FLUSH_CYCLES, settings[k]);
        flush_setting = settings[k];
        latency[k] = 1 << 30;
        for (int n = 0; n < 3; n++) begin
          wait_core(100);
          send(p, 100, 0);
          wait_sources_idle();
          wait_egress_idle(150);
          packet = scoreboard.packets[p][scoreboard.packets[p].size() - 1];
          check_latency(packet, "flush time");
          if (packet.delivered && latency_cycles(packet) < latency[k]) latency[k] = latency_cycles(packet);
        end
      end
      $display("limits: port %0d, last beat to frame end at FLUSH_CYCLES 8, 12, 16 and 20: %0d %0d %0d %0d cycles",
               p, latency[0], latency[1], latency[2], latency[3]);
      for (int k = 1; k < 4; k++) begin
        step = latency[k] - latency[k - 1];
        expected = settings[k] - settings[k - 1];
        if (step < expected - 2 || step > expected + 2) begin
          report_error($sformatf("port %0d: FLUSH_CYCLES %0d to %0d moved the latency by %0d cycles, expected %0d",
                                 p, settings[k - 1], settings[k], step, expected));
        end
      end
    end
    write_register(FLUSH_CYCLES, 16);
    flush_setting = 16;
  endtask

  // FAST MAC CLOCK
  // rx_clk at 0.8 ns brings 1.11 beats a core cycle against a read of at most
  // one, so the receive FIFO fills and rx_ready must fall. Long and short
  // packets both run, and every beat taken is checked at egress.
  task automatic fast_mac(input int port);
    real nominal = rx_period_ns[port];
    longint stalls_before = fast_stalls[port];
    logic [31:0] full_before;
    logic [31:0] full_after;

    read_register(port_register(port, FIFO_FULL), full_before);
    set_policy(4'hF, POLICY_ANY);
    rx_fast[port] = 1'b1;
    rx_overrun[port] = 1'b1;
    rx_period_ns[port] = 0.8;
    stream(4'(1 << port), 300, 2000, 0);
    wait_core(1500);
    stream(4'(1 << port), 40, 90, 0);
    wait_core(1500);
    wait_sources_idle();
    rx_period_ns[port] = nominal;
    wait_core(20);
    rx_fast[port] = 1'b0;
    read_register(port_register(port, FIFO_FULL), full_after);

    $display("limits: port %0d with rx_clk at 0.8 ns: rx_ready low in %0d offered cycles, FIFO_FULL %0d",
             port, fast_stalls[port] - stalls_before, full_after - full_before);
    if (fast_stalls[port] == stalls_before) begin
      report_error($sformatf("rx_ready%0d never fell while its MAC clock ran faster than clk_core", port));
    end
  endtask

  // SNIPPET ENDS INSIDE A BEAT
  // Back-to-back packets share boundary cells, so snippets start in a port's
  // residue and frames join ports at any byte of a beat.
  task automatic mixed_offsets();
    set_policy(4'hF, POLICY_ANY);
    egress_ready_percent = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 30; k++) send(p, 17 + int'($urandom_range(200)), 0);
    end
    wait_sources_idle();
    egress_ready_percent = 100;
    wait_egress_idle(100);

    stream(4'hF, 17, 250, 0);
    wait_core(3000);
    egress_ready_percent = 60;
    wait_core(3000);
    wait_sources_idle();
    egress_ready_percent = 100;
    wait_egress_idle(100);
  endtask

  task automatic test_limits();
    small_quota_cuts();
    flush_steps();
    mixed_offsets();
    for (int p = 0; p < PORTS; p++) fast_mac(p);
    check_accounts();
  endtask

  // LINE RATE WITH SHORT PACKETS
  // Every port at one beat every rx_clk cycle with 64-byte packets brings 2.2
  // cells a core cycle against a drain of one, so the buffer fills in about
  // 1,700 cycles and stays full. rx_ready must stay high throughout, while the
  // buffer fills and once the slicers drop.
  localparam int SHORT_FILL_CYCLES = 4000;
  localparam int SHORT_HOLD_CYCLES = 3000;
  localparam int SHORT_MIXED_CYCLES = 4000;

  function automatic longint beats_taken(int port, longint from_cycle, longint to_cycle);
    longint beats = 0;
    foreach (scoreboard.packets[port][k]) begin
      slb_packet packet = scoreboard.packets[port][k];
      if (packet.sop_cycle >= from_cycle && packet.sop_cycle < to_cycle) beats += beats_of(packet.length);
    end
    return beats;
  endfunction

  task automatic read_decisions(output int unsigned kept[PORTS], output int unsigned cut[PORTS],
                                output int unsigned dropped[PORTS]);
    logic [31:0] data;
    for (int p = 0; p < PORTS; p++) begin
      read_register(port_register(p, KEPT), data);
      kept[p] = data;
      read_register(port_register(p, CUT), data);
      cut[p] = data;
      read_register(port_register(p, DROPPED), data);
      dropped[p] = data;
    end
  endtask

  // A packet across a window edge counts in one window only, hence the 3%.
  task automatic check_line_rate(input int phase, input longint from_cycle, input longint to_cycle,
                                 input longint stalls_before[PORTS], input logic [3:0] ports = 4'hF,
                                 input string what = "line_rate_short");
    longint offered;
    longint taken;
    for (int p = 0; p < PORTS; p++) begin
      if (!ports[p]) continue;
      offered = longint'(real'(to_cycle - from_cycle) * period_ns / rx_period_ns[p]);
      taken = beats_taken(p, from_cycle, to_cycle);
      $display("%s: phase %0d, port %0d took %0d beats of %0d rx_clk cycles, rx_ready low in %0d",
               what, phase, p, taken, offered, port_stalls[p] - stalls_before[p]);
      if (port_stalls[p] != stalls_before[p]) begin
        report_error($sformatf("phase %0d: rx_ready%0d low with a beat offered in %0d rx_clk cycles",
                               phase, p, port_stalls[p] - stalls_before[p]));
      end
      if (taken * 100 < offered * 97) begin
        report_error($sformatf("phase %0d: port %0d took %0d beats in %0d rx_clk cycles, short of line rate",
                               phase, p, taken, offered));
      end
    end
  endtask

  task automatic test_line_rate_short();
    longint phase_start[4];
    longint stalls[PORTS];
    int unsigned kept_before[PORTS];
    int unsigned cut_before[PORTS];
    int unsigned dropped_before[PORTS];
    int unsigned kept_after[PORTS];
    int unsigned cut_after[PORTS];
    int unsigned dropped_after[PORTS];
    int delivered[3][PORTS];
    int lost[3][PORTS];
    int phase;

    // egress free running: the buffer fills and stays full
    set_policy(4'hF, POLICY_ANY);
    egress_ready_percent = 100;
    stream(4'hF, 64, 64, 0);
    for (int p = 0; p < PORTS; p++) stalls[p] = port_stalls[p];
    phase_start[0] = core_cycle;
    wait_core(SHORT_FILL_CYCLES);
    check_line_rate(1, phase_start[0], core_cycle, stalls);

    // egress held: backpressure leaves only cuts and drops
    for (int p = 0; p < PORTS; p++) stalls[p] = port_stalls[p];
    phase_start[1] = core_cycle;
    egress_ready_percent = 0;
    wait_core(64 + SETTLE_CYCLES);
    set_policy(4'hF, POLICY_NO_KEEP);
    read_decisions(kept_before, cut_before, dropped_before);
    wait_core(SHORT_HOLD_CYCLES - 64 - 2 * SETTLE_CYCLES);
    read_decisions(kept_after, cut_after, dropped_after);
    for (int p = 0; p < PORTS; p++) begin
      $display("line_rate_short: eg_ready low, port %0d decided %0d keep, %0d cut, %0d drop",
               p, kept_after[p] - kept_before[p], cut_after[p] - cut_before[p],
               dropped_after[p] - dropped_before[p]);
      if (kept_after[p] != kept_before[p]) begin
        report_error($sformatf("port %0d: %0d keep decisions under backpressure", p,
                               kept_after[p] - kept_before[p]));
      end
      if (cut_after[p] + dropped_after[p] == cut_before[p] + dropped_before[p]) begin
        report_error($sformatf("port %0d: no cut or drop with eg_ready held low", p));
      end
    end
    set_policy(4'hF, POLICY_ANY);
    wait_core(SETTLE_CYCLES);
    check_line_rate(2, phase_start[1], core_cycle, stalls);

    // egress free again, lengths of 64 to 127 bytes
    for (int p = 0; p < PORTS; p++) stalls[p] = port_stalls[p];
    phase_start[2] = core_cycle;
    egress_ready_percent = 100;
    stream(4'hF, 64, 127, 0);
    wait_core(SHORT_MIXED_CYCLES);
    phase_start[3] = core_cycle;
    check_line_rate(3, phase_start[2], phase_start[3], stalls);

    check_accounts();

    // Every phase delivers, and the first loses packets once the buffer is
    // full. Phase 2 delivers only what was taken before the frame banks
    // filled behind the held egress.
    foreach (delivered[k, p]) begin
      delivered[k][p] = 0;
      lost[k][p] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      foreach (scoreboard.packets[p][k]) begin
        slb_packet packet = scoreboard.packets[p][k];
        phase = -1;
        for (int n = 0; n < 3; n++) begin
          if (packet.sop_cycle >= phase_start[n] && packet.sop_cycle < phase_start[n + 1]) phase = n;
        end
        if (phase < 0) continue;
        if (packet.delivered) delivered[phase][p]++;
        else lost[phase][p]++;
      end
    end
    for (int n = 0; n < 3; n++) begin
      for (int p = 0; p < PORTS; p++) begin
        $display("line_rate_short: phase %0d, port %0d: %0d packets delivered, %0d lost", n + 1, p,
                 delivered[n][p], lost[n][p]);
        if (delivered[n][p] == 0) begin
          report_error($sformatf("phase %0d: no packet of port %0d delivered", n + 1, p));
        end
        if (n == 0 && lost[n][p] == 0) begin
          report_error($sformatf("phase 1: port %0d lost no packet, so the buffer never filled", p));
        end
      end
    end
  endtask

  // LINE RATE WITH ONE-BEAT PACKETS
  // A packet of 17 to 32 bytes ends a snippet on every beat. At one beat every
  // rx_clk cycle four ports bring 1.8 to 2.7 cells a core cycle against a
  // drain of one, so the buffer fills within 2,500 cycles and then turns over
  // about every 2,048. Two ports follow alone, first with one-beat packets
  // and then with 64-byte packets as a control, since the interface already
  // guarantees two-beat packets. Last, one port alone runs 17-byte packets,
  // whose 33-byte snippets each end in the cell where the next one starts,
  // and then one-beat packets of 1 to 32 bytes. rx_ready must stay high in
  // every phase.
  localparam int ONE_BEAT_FOUR_PORT_CYCLES = 8000;
  localparam int ONE_BEAT_TURNS = 3;
  localparam int ONE_BEAT_PAIR_CYCLES = 6000;
  localparam int ONE_BEAT_CONTROL_CYCLES = 2000;
  localparam int ONE_BEAT_SINGLE_CYCLES = 3200;
  localparam int BUFFER_CELLS = 2048;
  localparam logic [3:0] ONE_BEAT_PAIR = 4'b0011;

  // phase windows, judged once the traffic has drained
  longint one_beat_start[$];
  longint one_beat_end[$];
  logic [3:0] one_beat_ports[$];
  int one_beat_turns[$];

  task automatic one_beat_phase(input int phase, input logic [3:0] ports, input int low, input int high,
                                input int cycles, input int turns);
    longint stalls[PORTS];
    longint start_cycle;
    longint beats;

    // Once the buffer is full most packets are dropped and write nothing, so
    // every phase starts from an empty buffer.
    drain();
    stream(ports, low, high, 0);
    for (int p = 0; p < PORTS; p++) stalls[p] = port_stalls[p];
    start_cycle = core_cycle;
    beats = egress_beats;
    wait_core(cycles);
    beats = egress_beats - beats;
    check_line_rate(phase, start_cycle, core_cycle, stalls, ports, "line_rate_one_beat");
    $display("line_rate_one_beat: phase %0d, %0d to %0d bytes on ports %b, %0d egress beats in %0d core cycles",
             phase, low, high, ports, beats, cycles);
    if (beats < turns * BUFFER_CELLS) begin
      report_error($sformatf("phase %0d: %0d egress beats, the buffer did not turn over %0d times",
                             phase, beats, turns));
    end
    one_beat_start.push_back(start_cycle);
    one_beat_end.push_back(core_cycle);
    one_beat_ports.push_back(ports);
    one_beat_turns.push_back(turns);
  endtask

  task automatic test_line_rate_one_beat();
    int delivered;
    int lost;

    set_policy(4'hF, POLICY_ANY);
    egress_ready_percent = 100;
    one_beat_phase(1, 4'hF, 17, 32, ONE_BEAT_FOUR_PORT_CYCLES, ONE_BEAT_TURNS);
    one_beat_phase(2, 4'hF, 17, 17, ONE_BEAT_FOUR_PORT_CYCLES, ONE_BEAT_TURNS);
    one_beat_phase(3, 4'hF, 32, 32, ONE_BEAT_FOUR_PORT_CYCLES, ONE_BEAT_TURNS);
    one_beat_phase(4, ONE_BEAT_PAIR, 17, 32, ONE_BEAT_PAIR_CYCLES, 0);
    one_beat_phase(5, ONE_BEAT_PAIR, 64, 64, ONE_BEAT_CONTROL_CYCLES, 0);
    one_beat_phase(6, 4'b0001, 17, 17, ONE_BEAT_SINGLE_CYCLES, 0);
    one_beat_phase(7, 4'b0100, 1, 32, ONE_BEAT_SINGLE_CYCLES, 0);
    check_accounts();

    // every phase delivers on its ports, the four-port phases also drop
    foreach (one_beat_start[n]) begin
      for (int p = 0; p < PORTS; p++) begin
        if (!one_beat_ports[n][p]) continue;
        delivered = 0;
        lost = 0;
        foreach (scoreboard.packets[p][k]) begin
          slb_packet packet = scoreboard.packets[p][k];
          if (packet.sop_cycle < one_beat_start[n] || packet.sop_cycle >= one_beat_end[n]) continue;
          if (packet.delivered) delivered++;
          else lost++;
        end
        $display("line_rate_one_beat: phase %0d, port %0d: %0d packets delivered, %0d lost", n + 1, p,
                 delivered, lost);
        if (delivered == 0) begin
          report_error($sformatf("phase %0d: no packet of port %0d delivered", n + 1, p));
        end
        if (one_beat_turns[n] > 0 && lost == 0) begin
          report_error($sformatf("phase %0d: port %0d lost no packet, so the buffer never filled", n + 1, p));
        end
      end
    end
  endtask

  // RUN
  initial begin
    realtime watchdog_ns;
    void'($value$plusargs("test=%s", test_name));
    watchdog_ns = (test_name == "registers" || test_name == "line_rate") ? WATCHDOG_LONG_NS : WATCHDOG_NS;
    #(watchdog_ns);
    report_error($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int seed;
    realtime started;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    for (int p = 0; p < PORTS; p++) rx_rst_n[p] = 1'b0;
    #40.3;
    if (!design_assertions_on) report_error("design assertions still off at the first reset release");
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    for (int p = 0; p < PORTS; p++) rx_rst_n[p] = 1'b1;
    wait_core(40);
    checks_on = 1'b1;
    started = $realtime;

    case (test_name)
      "workload": test_workload();
      "sizes": test_sizes();
      "backpressure": test_backpressure();
      "rx_reset": test_rx_reset();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "registers": test_registers();
      "gating": test_gating();
      "review_frames": test_review_frames();
      "review_quota": test_review_quota();
      "limits": test_limits();
      "line_rate_short": test_line_rate_short();
      "line_rate_one_beat": test_line_rate_one_beat();
      "backlog_kept": backlog_kept();
      "backlog_cut": backlog_cut();
      "backlog_one_port": backlog_one_port();
      "backlog_spaced": backlog_spaced();
      "equal_frames_one": equal_frames_held(1, "equal_frames_one");
      "equal_frames_two": equal_frames_held(2, "equal_frames_two");
      "equal_frames_three": equal_frames_held(3, "equal_frames_three");
      "equal_frames_four": equal_frames_held(4, "equal_frames_four");
      "line_rate": begin
        test_line_rate_short();
        test_line_rate_one_beat();
        backlog_spaced();
        equal_frames_held(1, "equal_frames_one");
        equal_frames_held(2, "equal_frames_two");
        equal_frames_held(3, "equal_frames_three");
        equal_frames_held(4, "equal_frames_four");
      end
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    $display("run %s: %0d packets sent, %0d snippets in %0d frames, %0d cut beside a busy egress, %0d stalled rx cycles, %0.1f us, %0d errors",
             test_name, scoreboard.sent_count(0) + scoreboard.sent_count(1) + scoreboard.sent_count(2)
             + scoreboard.sent_count(3), scoreboard.snippets_total, scoreboard.frames_total,
             scoreboard.cuts_beside_frames, total_stalls, ($realtime - started) / 1000.0, error_count);
    for (int p = 0; p < PORTS; p++) begin
      if (port_stalls[p] > 0) begin
        $display("port %0d: rx_ready low with a beat offered in %0d rx_clk cycles outside reset, first at %0.3f ns",
                 p, port_stalls[p], first_stall_ns[p]);
      end
    end
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
