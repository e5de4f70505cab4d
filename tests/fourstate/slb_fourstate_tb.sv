`timescale 1ps / 1fs

module slb_fourstate_tb;

  localparam real CORE_PERIOD = 888.889;
  localparam int PORTS = 4;
  localparam int IDLE_CYCLES = 400;
  localparam int PULSE_CYCLES = 20;
  localparam int RECOVER_CYCLES = 300;
  localparam int TRAFFIC_TIMEOUT = 20000;
  localparam real WATCHDOG = 40000.0 * CORE_PERIOD;
  localparam logic [31:0] BLOCK_ID = 32'h534C4201;

  // CLOCKS
  // clk_cfg toggles on every clk_core rising edge in the same time step, so
  // its rising edges are aligned with clk_core as in the chip clock block.
  logic   clk_core = 1'b0;
  logic   clk_cfg = 1'b0;
  longint core_edges = 0;

  initial begin
    forever begin
      #((core_edges + 1) * CORE_PERIOD - $realtime);
      clk_core = 1'b1;
      clk_cfg = !clk_cfg;
      core_edges++;
      #(core_edges * CORE_PERIOD + CORE_PERIOD / 2.0 - $realtime);
      clk_core = 1'b0;
    end
  end

  real  rx_period[PORTS] = '{2000.0, 2003.0, 1997.0, 2006.0};
  real  rx_phase[PORTS] = '{170.0, 655.0, 1210.0, 1730.0};
  logic rx_clk[PORTS];

  for (genvar port = 0; port < PORTS; port++) begin : g_rx_clock
    initial begin
      rx_clk[port] = 1'b0;
      #(rx_phase[port]);
      forever begin
        rx_clk[port] = 1'b1;
        #(rx_period[port] / 2.0);
        rx_clk[port] = 1'b0;
        #(rx_period[port] / 2.0);
      end
    end
  end

  // INPUTS
  logic         rst_core_n = 1'b1;
  logic         rst_cfg_n = 1'b1;
  logic         rx_rst_n[PORTS];
  logic         rx_valid[PORTS];
  logic         rx_sop[PORTS];
  logic         rx_eop[PORTS];
  logic [4:0]   rx_empty[PORTS];
  logic [255:0] rx_data[PORTS];
  logic [63:0]  rx_timestamp[PORTS];
  logic         eg_ready = 1'b1;
  logic         s_axi_awvalid = 1'b0;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bready = 1'b1;
  logic         s_axi_arvalid = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rready = 1'b1;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      rx_rst_n[port] = 1'b1;
      rx_valid[port] = 1'b0;
      rx_sop[port] = 1'b0;
      rx_eop[port] = 1'b0;
      rx_empty[port] = '0;
      rx_data[port] = '0;
      rx_timestamp[port] = '0;
    end
  end

  // OUTPUTS
  logic         rx_ready[PORTS];
  logic         eg_valid;
  logic [255:0] eg_data;
  logic         eg_last;
  logic [4:0]   eg_empty;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  slb_top dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .rx_clk0       (rx_clk[0]),
    .rx_rst_n0     (rx_rst_n[0]),
    .rx_valid0     (rx_valid[0]),
    .rx_ready0     (rx_ready[0]),
    .rx_sop0       (rx_sop[0]),
    .rx_eop0       (rx_eop[0]),
    .rx_empty0     (rx_empty[0]),
    .rx_error0     (1'b0),
    .rx_data0      (rx_data[0]),
    .rx_timestamp0 (rx_timestamp[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_rst_n1     (rx_rst_n[1]),
    .rx_valid1     (rx_valid[1]),
    .rx_ready1     (rx_ready[1]),
    .rx_sop1       (rx_sop[1]),
    .rx_eop1       (rx_eop[1]),
    .rx_empty1     (rx_empty[1]),
    .rx_error1     (1'b0),
    .rx_data1      (rx_data[1]),
    .rx_timestamp1 (rx_timestamp[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_rst_n2     (rx_rst_n[2]),
    .rx_valid2     (rx_valid[2]),
    .rx_ready2     (rx_ready[2]),
    .rx_sop2       (rx_sop[2]),
    .rx_eop2       (rx_eop[2]),
    .rx_empty2     (rx_empty[2]),
    .rx_error2     (1'b0),
    .rx_data2      (rx_data[2]),
    .rx_timestamp2 (rx_timestamp[2]),
    .rx_clk3       (rx_clk[3]),
    .rx_rst_n3     (rx_rst_n[3]),
    .rx_valid3     (rx_valid[3]),
    .rx_ready3     (rx_ready[3]),
    .rx_sop3       (rx_sop[3]),
    .rx_eop3       (rx_eop[3]),
    .rx_empty3     (rx_empty[3]),
    .rx_error3     (1'b0),
    .rx_data3      (rx_data[3]),
    .rx_timestamp3 (rx_timestamp[3]),
    .eg_valid      (eg_valid),
    .eg_ready      (eg_ready),
    .eg_data       (eg_data),
    .eg_last       (eg_last),
    .eg_empty      (eg_empty),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (10'd0),
    .scan_out      ()
  );

  // CONTROL OUTPUTS
  // The first ten are readies and valids, which must be 0 while resets are held.
  localparam int CONTROLS = 14;
  localparam int HANDSHAKES = 10;
  localparam int DOMAINS = PORTS + 2;
  localparam int CORE = PORTS;
  localparam int CFG = PORTS + 1;

  string control_name[CONTROLS] = '{"rx_ready0", "rx_ready1", "rx_ready2", "rx_ready3", "eg_valid",
                                    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
                                    "s_axi_rvalid", "eg_last", "eg_empty", "s_axi_bresp", "s_axi_rresp"};
  int    control_domain[CONTROLS] = '{0, 1, 2, 3, CORE, CFG, CFG, CFG, CFG, CFG, CORE, CORE, CFG, CFG};
  string domain_name[DOMAINS] = '{"rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "clk_core", "clk_cfg"};
  logic [4:0] control_value[CONTROLS];

  // bresp and rresp count only while their valid is not 0
  always_comb begin
    control_value[0] = 5'(rx_ready[0]);
    control_value[1] = 5'(rx_ready[1]);
    control_value[2] = 5'(rx_ready[2]);
    control_value[3] = 5'(rx_ready[3]);
    control_value[4] = 5'(eg_valid);
    control_value[5] = 5'(s_axi_awready);
    control_value[6] = 5'(s_axi_wready);
    control_value[7] = 5'(s_axi_bvalid);
    control_value[8] = 5'(s_axi_arready);
    control_value[9] = 5'(s_axi_rvalid);
    control_value[10] = 5'(eg_last);
    control_value[11] = eg_empty;
    control_value[12] = s_axi_bvalid === 1'b0 ? 5'd0 : 5'(s_axi_bresp);
    control_value[13] = s_axi_rvalid === 1'b0 ? 5'd0 : 5'(s_axi_rresp);
  end

  // RELEASES
  // Step 0 is power-up with the resets held. Each release starts a step: five
  // staggered releases at power-on and then each reset alone.
  localparam int STEPS = 12;

  string   step_name[STEPS];
  realtime step_time[STEPS];
  int      step = 0;
  int      edges_since[DOMAINS];     // rising edges since the step began
  int      ready_wait[PORTS];        // rx_clk edges waited for rx_ready, -1 once risen
  int      ready_step[PORTS];
  int      ready_cycles[STEPS][PORTS];

  task automatic note_release(input string name, input logic [PORTS-1:0] ports);
    step++;
    step_name[step] = name;
    step_time[step] = $realtime;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      edges_since[domain] = 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      if (ports[port]) begin
        ready_wait[port] = 0;
        ready_step[port] = step;
      end
    end
  endtask

  // UNKNOWN COUNT
  // From the first release on, every rising edge of an output's own clock is
  // judged on the value that edge captures, to the end of the run.
  int      judged_samples = 0;
  int      judged_unknowns = 0;
  realtime last_unknown_time = -1.0;
  int      unknown_count[STEPS][CONTROLS];
  int      first_edge[STEPS][CONTROLS];
  int      last_edge[STEPS][CONTROLS];

  initial begin
    step_name[0] = "power-up, resets held";
    for (int row = 0; row < STEPS; row++) begin
      for (int index = 0; index < CONTROLS; index++) begin
        unknown_count[row][index] = 0;
      end
      for (int port = 0; port < PORTS; port++) begin
        ready_cycles[row][port] = -1;
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      ready_wait[port] = -1;
    end
  end

  task automatic sample_domain(input int domain);
    edges_since[domain]++;
    for (int index = 0; index < CONTROLS; index++) begin
      if (control_domain[index] == domain) begin
        if (step != 0) begin
          judged_samples++;
        end
        if ($isunknown(control_value[index])) begin
          last_unknown_time = $realtime;
          if (step != 0) begin
            judged_unknowns++;
          end
          if (unknown_count[step][index] == 0) begin
            first_edge[step][index] = edges_since[domain];
          end
          unknown_count[step][index]++;
          last_edge[step][index] = edges_since[domain];
        end
      end
    end

    if (domain < PORTS && ready_wait[domain] >= 0) begin
      ready_wait[domain]++;
      if (rx_ready[domain] === 1'b1) begin
        ready_cycles[ready_step[domain]][domain] = ready_wait[domain];
        ready_wait[domain] = -1;
      end
    end
  endtask

  for (genvar port = 0; port < PORTS; port++) begin : g_rx_sample
    always @(posedge rx_clk[port]) sample_domain(port);
  end

  always @(posedge clk_core) sample_domain(CORE);
  always @(posedge clk_cfg) sample_domain(CFG);

  // Unknowns at power-up are printed and not judged.
  task automatic report_unknown();
    for (int row = 0; row <= step; row++) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if (unknown_count[row][index] != 0) begin
          $display("%s%s unknown on %0d %s edges, edges %0d to %0d of %s", row == 0 ? "" : "error: ",
                   control_name[index], unknown_count[row][index], domain_name[control_domain[index]],
                   first_edge[row][index], last_edge[row][index], step_name[row]);
        end
      end
    end
  endtask

  // Readies and valids must read 0, not merely known, while every reset is held.
  int reset_samples = 0;
  int reset_violations = 0;

  task automatic check_in_reset();
    reset_samples++;
    for (int index = 0; index < HANDSHAKES; index++) begin
      if (control_value[index] !== 5'd0) begin
        reset_violations++;
        if (reset_violations <= 20) begin
          $display("error: %s is %b at %.3f ns with resets asserted", control_name[index], control_value[index][0],
                   $realtime / 1000.0);
        end
      end
    end
  endtask

  // AXI4-LITE MASTER
  // A request is driven at the call, so that a call made between edges is
  // offered on the next clk_cfg edge.
  int axi_errors = 0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= address;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    do @(posedge clk_cfg); while (!(s_axi_awready && s_axi_wready));
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    do @(posedge clk_cfg); while (s_axi_bvalid !== 1'b1);
    if (s_axi_bresp !== expected) begin
      axi_errors++;
      $display("error: write of 0x%h got bresp %b", address, s_axi_bresp);
    end
  endtask

  task automatic axi_read(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= address;
    do @(posedge clk_cfg); while (!s_axi_arready);
    s_axi_arvalid <= 1'b0;
    do @(posedge clk_cfg); while (s_axi_rvalid !== 1'b1);
    if (s_axi_rresp !== expected || s_axi_rdata !== data) begin
      axi_errors++;
      $display("error: read of 0x%h got %h, rresp %b", address, s_axi_rdata, s_axi_rresp);
    end
  endtask

  // MAC SOURCE
  task automatic send_packet(input int port, input int beats);
    for (int beat = 0; beat < beats; beat++) begin
      rx_valid[port] <= 1'b1;
      rx_sop[port] <= beat == 0;
      rx_eop[port] <= beat == beats - 1;
      rx_data[port] <= {8{8'(port), 8'(beat), 16'hA5C3}};
      rx_timestamp[port] <= 64'(beat);
      do @(posedge rx_clk[port]); while (!rx_ready[port]);
    end
    rx_valid[port] <= 1'b0;
    rx_sop[port] <= 1'b0;
    rx_eop[port] <= 1'b0;
  endtask

  // EGRESS COUNT
  int egress_beats = 0;
  int egress_frames = 0;

  always @(posedge clk_core) begin
    if (eg_valid === 1'b1 && eg_ready) begin
      egress_beats++;
      if (eg_last === 1'b1) begin
        egress_frames++;
      end
    end
  end

  // SINGLE RESETS
  // 0 is rst_cfg_n, 1 is rst_core_n and 2 + p is rx_rst_n{p}.
  function automatic string reset_name(input int which);
    if (which == 0) begin
      return "rst_cfg_n";
    end
    if (which == 1) begin
      return "rst_core_n";
    end
    return $sformatf("rx_rst_n%0d", which - 2);
  endfunction

  function automatic logic [PORTS-1:0] reset_ports(input int which);
    if (which == 0) begin
      return '0;
    end
    if (which == 1) begin
      return '1;
    end
    return PORTS'(1) << (which - 2);
  endfunction

  task automatic drive_reset(input int which, input logic value);
    if (which == 0) begin
      rst_cfg_n = value;
    end else if (which == 1) begin
      rst_core_n = value;
    end else begin
      rx_rst_n[which - 2] = value;
    end
  endtask

  // SEQUENCE
  initial begin
    #(WATCHDOG);
    report_unknown();
    $display("FAIL: watchdog, a handshake never completed");
    $finish;
  end

  int  idle_unknowns;
  int  traffic_unknowns;
  int  single_unknowns;
  int  single_frames;
  logic [PORTS-1:0] held_ports;
  int  cycles;
  bit  failed;

  initial begin
    // Assert every reset from power-up, ahead of the first clock edge
    #(CORE_PERIOD * 0.31);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      rx_rst_n[port] = 1'b0;
    end
    #1.0;
    check_in_reset();
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(negedge clk_core);
      check_in_reset();
    end

    // Release in a staggered order, away from any clock edge
    #(CORE_PERIOD * 0.17);
    rst_cfg_n = 1'b1;
    note_release("rst_cfg_n at power-on", 4'b0000);
    #(CORE_PERIOD * 2.4);
    rx_rst_n[2] = 1'b1;
    note_release("rx_rst_n2 at power-on", 4'b0100);
    #(CORE_PERIOD * 3.1);
    rst_core_n = 1'b1;
    note_release("rst_core_n at power-on", 4'b1111);
    #(CORE_PERIOD * 1.3);
    rx_rst_n[0] = 1'b1;
    rx_rst_n[3] = 1'b1;
    note_release("rx_rst_n0 and rx_rst_n3 at power-on", 4'b1001);
    #(CORE_PERIOD * 4.6);
    rx_rst_n[1] = 1'b1;
    note_release("rx_rst_n1 at power-on", 4'b0010);

    // Idle
    repeat (IDLE_CYCLES) @(negedge clk_core);
    idle_unknowns = judged_unknowns;

    // Short traffic
    fork
      begin
        axi_read(12'h000, BLOCK_ID, 2'b00);
        axi_write(12'h008, 32'd8, 2'b00);
        axi_read(12'h008, 32'd8, 2'b00);
        axi_write(12'h000, 32'd0, 2'b10);
        axi_read(12'h0FC, 32'd0, 2'b10);
      end
      for (int port = 0; port < PORTS; port++) begin
        repeat (2) send_packet(port, 2 + port);
      end
      begin
        cycles = 0;
        while (egress_frames == 0 && cycles < TRAFFIC_TIMEOUT) begin
          @(negedge clk_core);
          cycles++;
        end
      end
    join
    repeat (200) @(negedge clk_core);
    traffic_unknowns = judged_unknowns - idle_unknowns;

    // Each reset alone, with a read and a packet on every port it holds
    // offered from the first edge after its release
    single_frames = egress_frames;
    for (int which = 0; which < PORTS + 2; which++) begin
      @(negedge clk_core);
      #(CORE_PERIOD * 0.21);
      drive_reset(which, 1'b0);
      repeat (PULSE_CYCLES) @(negedge clk_core);
      #(CORE_PERIOD * 0.29);
      drive_reset(which, 1'b1);
      note_release({reset_name(which), " alone"}, reset_ports(which));
      held_ports = reset_ports(which);
      fork
        if (held_ports[0]) send_packet(0, 2);
        if (held_ports[1]) send_packet(1, 2);
        if (held_ports[2]) send_packet(2, 2);
        if (held_ports[3]) send_packet(3, 2);
        axi_read(12'h000, BLOCK_ID, 2'b00);
      join
      repeat (RECOVER_CYCLES) @(negedge clk_core);
    end
    single_frames = egress_frames - single_frames;
    single_unknowns = judged_unknowns - idle_unknowns - traffic_unknowns;

    report_unknown();
    $display("before the second reset: rx_ready %b%b%b%b, s_axi_awready %b, s_axi_arready %b", rx_ready[3],
             rx_ready[2], rx_ready[1], rx_ready[0], s_axi_awready, s_axi_arready);

    // Second reset of all from a running state, readies checked 1 ps after assertion
    #(CORE_PERIOD * 0.43);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      rx_rst_n[port] = 1'b0;
    end
    #1.0;
    check_in_reset();
    repeat (10) begin
      @(negedge clk_core);
      check_in_reset();
    end

    // Results
    $display("resets asserted: %0d samples of readies and valids, %0d not 0", reset_samples, reset_violations);
    if (last_unknown_time < 0.0) begin
      $display("no unknown control output from reset assertion on");
    end else begin
      $display("last unknown control output at %.3f ns, the first release at %.3f ns", last_unknown_time / 1000.0,
               step_time[1] / 1000.0);
    end
    for (int row = 1; row <= step; row++) begin
      $display("release of %s at %.3f ns: rx_ready after %0d %0d %0d %0d rx_clk edges (ports 0 to 3, -1 none)",
               step_name[row], step_time[row] / 1000.0, ready_cycles[row][0], ready_cycles[row][1],
               ready_cycles[row][2], ready_cycles[row][3]);
    end
    $display("idle, the first %0d core cycles after the last power-on release: %0d unknown control samples",
             IDLE_CYCLES, idle_unknowns);
    $display("traffic: %0d egress beats, %0d frames, %0d unknown control samples, %0d AXI errors", egress_beats,
             egress_frames, traffic_unknowns, axi_errors);
    $display("single resets: %0d frames, %0d unknown control samples", single_frames, single_unknowns);
    $display("judged: %0d samples from the first release, %0d unknown", judged_samples, judged_unknowns);

    failed = reset_violations != 0 || judged_unknowns != 0 || axi_errors != 0 || egress_frames == 0;
    $display("%s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
