`timescale 1ps / 1fs

module slb_stats_reset_tb;

  localparam real CORE_PERIOD = 888.889;
  localparam int RESET_CYCLES = 6;
  localparam int TAKE_TIMEOUT = 40;          // core cycles
  localparam int EDGE_OFFSETS = 6;           // request from edge 0 to 5 after release
  localparam int RELEASE_PHASES = 4;

  // CLOCKS
  logic clk_core = 1'b0;
  logic rx_clk = 1'b0;

  initial forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #(CORE_PERIOD * 0.37);
    forever #1000.0 rx_clk = ~rx_clk;
  end

  // PARTITION
  logic         rst_core_n = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic         st_valid = 1'b0;
  logic         st_ready;
  logic [2:0]   st_sel = 3'd0;
  logic         st_rvalid;
  logic [31:0]  st_rdata;
  logic         cw_valid;
  logic [11:0]  cr_freed = '0;

  slb_port dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .rx_clk           (rx_clk),
    .rx_rst_n         (rx_rst_n),
    .rx_valid         (1'b0),
    .rx_ready         (),
    .rx_sop           (1'b0),
    .rx_eop           (1'b0),
    .rx_empty         (5'd0),
    .rx_error         (1'b0),
    .rx_data          (256'd0),
    .rx_timestamp     (64'd0),
    .cw_valid         (cw_valid),
    .cw_ready         (1'b1),
    .cw_data          (),
    .cw_fill          (),
    .cw_end           (),
    .cw_end_offset    (),
    .cr_freed         (cr_freed),
    .cr_held          (),
    .cfg_port         (2'd2),
    .cfg_enable       (1'b1),
    .cfg_snap_len     (9'd128),
    .cfg_quota        (12'd512),
    .cfg_flush_cycles (8'd16),
    .cfg_backpressure (1'b0),
    .st_valid         (st_valid),
    .st_ready         (st_ready),
    .st_sel           (st_sel),
    .st_rvalid        (st_rvalid),
    .st_rdata         (st_rdata),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (2'b00),
    .scan_out         ()
  );

  // HANDSHAKE MONITOR
  // Every take must be answered at the next edge, and st_rvalid may rise for
  // nothing else. No take may happen while rst_core_n is low.
  int  takes = 0;
  int  answers = 0;
  int  lost = 0;
  int  stray = 0;
  int  taken_in_reset = 0;
  int  ready_in_reset = 0;
  int  bad_data = 0;
  logic answer_due = 1'b0;

  always @(posedge clk_core) begin
    if (answer_due) begin
      if (st_rvalid) begin
        answers++;
        if (st_rdata !== 32'd0) bad_data++;
      end else begin
        lost++;
      end
    end else if (st_rvalid) begin
      stray++;
    end
    if (!rst_core_n && st_ready) ready_in_reset++;
    if (!rst_core_n && st_valid && st_ready) taken_in_reset++;
    answer_due <= st_valid && st_ready && rst_core_n;
    if (st_valid && st_ready) takes++;
  end

  // REQUESTS
  // A request is raised a fifth of a period after an edge and held until taken.
  task automatic raise_request();
    #(CORE_PERIOD * 0.2);
    st_sel = 3'($urandom_range(6));
    st_valid = 1'b1;
  endtask

  task automatic finish_request(input string what, inout bit timed_out);
    int waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (!st_ready && waited < TAKE_TIMEOUT);
    if (!st_ready) begin
      $display("error: %s: request not taken within %0d core cycles", what, TAKE_TIMEOUT);
      timed_out = 1'b1;
    end
    #(CORE_PERIOD * 0.2);
    st_valid = 1'b0;
    repeat (4) @(posedge clk_core);
  endtask

  // SEQUENCE
  // The core reset is released at a set phase after a clk_core edge. The
  // request is raised two edges before release, or after edge 0 (the first
  // edge after release) to edge 5.
  real release_phases[RELEASE_PHASES] = '{0.1, 0.4, 0.7, 0.95};
  int  lost_before;
  int  trials = 0;
  int  trial_lost[EDGE_OFFSETS + 1];
  bit  timed_out = 1'b0;
  bit  failed;
  string what;

  initial begin
    foreach (trial_lost[k]) trial_lost[k] = 0;
    repeat (4) @(posedge clk_core);
    #(CORE_PERIOD * 0.3);
    rx_rst_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (60) @(posedge clk_core);

    for (int phase = 0; phase < RELEASE_PHASES; phase++) begin
      for (int edges = -1; edges < EDGE_OFFSETS; edges++) begin
        // a request while the partition runs, then the reset
        raise_request();
        finish_request("before reset", timed_out);
        @(posedge clk_core);
        #(CORE_PERIOD * 0.5);
        rst_core_n = 1'b0;
        repeat (RESET_CYCLES - 2) @(posedge clk_core);
        if (edges < 0) raise_request();
        repeat (2) @(posedge clk_core);
        #(CORE_PERIOD * release_phases[phase]);
        rst_core_n = 1'b1;
        lost_before = lost;
        what = $sformatf("release at %.2f of a period, request from edge %0d after release", release_phases[phase],
                         edges);
        if (edges >= 0) begin
          repeat (edges) @(posedge clk_core);
          raise_request();
        end
        finish_request(what, timed_out);
        trials++;
        if (lost != lost_before) begin
          trial_lost[edges + 1]++;
          $display("error: %s: taken, never answered", what);
        end
        repeat (20) @(posedge clk_core);
      end
    end

    $display("request raised before release: %0d of %0d lost", trial_lost[0], RELEASE_PHASES);
    for (int edges = 0; edges < EDGE_OFFSETS; edges++) begin
      $display("request from edge %0d after release: %0d of %0d lost", edges, trial_lost[edges + 1],
               RELEASE_PHASES);
    end
    $display("%0d trials, %0d takes, %0d answered, %0d lost, %0d answers without a take, %0d nonzero counts after reset",
             trials, takes, answers, lost, stray, bad_data);
    $display("st_ready high at %0d clk_core edges with rst_core_n low, %0d takes there", ready_in_reset, taken_in_reset);
    failed = lost != 0 || stray != 0 || bad_data != 0 || ready_in_reset != 0 || timed_out || takes != answers
             || taken_in_reset != 0 || takes != 2 * trials;
    $display("%s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
