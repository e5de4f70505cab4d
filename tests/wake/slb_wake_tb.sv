`timescale 1ps / 1fs

module slb_wake_tb;

  localparam real CORE_PERIOD = 888.889;
  localparam int DEPTH = 8;                  // RX_FIFO_DEPTH default
  localparam int LATENCY_LIMIT = 7;
  localparam int READ_TIMEOUT = 64;          // core cycles
  localparam int SLEEP_TIMEOUT = 2000;       // core cycles
  localparam int SLEEP_CYCLES = 4;
  localparam int PHASE_STEPS = 111;
  localparam int STREAM_PHASES = 12;
  localparam int STREAM_PACKETS = 100;

  // CLOCKS
  // Core edges are placed at exact multiples of the period so that the phase
  // of any rx_clk edge can be computed from the simulation time alone.
  logic    clk_core = 1'b0;
  longint  core_edges = 0;
  logic    rx_clk = 1'b0;
  real     rx_period = 2000.0;
  real     rx_stretch = 0.0;

  initial begin
    forever begin
      #((core_edges + 1) * CORE_PERIOD - $realtime);
      clk_core = 1'b1;
      core_edges++;
      #(core_edges * CORE_PERIOD + CORE_PERIOD / 2.0 - $realtime);
      clk_core = 1'b0;
    end
  end

  // The low phase takes the stretch that moves the next rising edge.
  initial begin
    #(CORE_PERIOD * 0.37);
    forever begin
      #(rx_period / 2.0 + rx_stretch);
      rx_stretch = 0.0;
      rx_clk = 1'b1;
      #(rx_period / 2.0);
      rx_clk = 1'b0;
    end
  end

  // PARTITION
  logic         rst_core_n = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic         rx_valid = 1'b0;
  logic         rx_ready;
  logic         rx_sop = 1'b0;
  logic         rx_eop = 1'b0;
  logic [4:0]   rx_empty = '0;
  logic [255:0] rx_data = '0;
  logic [63:0]  rx_timestamp = '0;
  logic         cw_valid;
  logic [255:0] cw_data;
  logic [11:0]  cr_freed = '0;

  slb_port dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .rx_clk           (rx_clk),
    .rx_rst_n         (rx_rst_n),
    .rx_valid         (rx_valid),
    .rx_ready         (rx_ready),
    .rx_sop           (rx_sop),
    .rx_eop           (rx_eop),
    .rx_empty         (rx_empty),
    .rx_error         (1'b0),
    .rx_data          (rx_data),
    .rx_timestamp     (rx_timestamp),
    .cw_valid         (cw_valid),
    .cw_ready         (1'b1),
    .cw_data          (cw_data),
    .cw_fill          (),
    .cw_end           (),
    .cw_end_offset    (),
    .cr_freed         (cr_freed),
    .cr_held          (),
    .cfg_port         (2'd1),
    .cfg_enable       (1'b1),
    .cfg_snap_len     (9'd128),
    .cfg_quota        (12'd512),
    .cfg_flush_cycles (8'd8),
    .cfg_backpressure (1'b0),
    .st_valid         (1'b0),
    .st_ready         (),
    .st_sel           (3'd0),
    .st_rvalid        (),
    .st_rdata         (),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (2'b00),
    .scan_out         ()
  );

  // CELL SINK
  // Every cell is freed as soon as it is taken, so the port returns to two
  // held cells and its gate can close between trials.
  logic         check_cell = 1'b0;
  logic [255:0] first_beat_data;
  int           cell_errors = 0;

  always @(posedge dut.clk_gated) begin
    if (cw_valid) begin
      if (check_cell && cw_data !== first_beat_data) begin
        cell_errors++;
        $display("error: first cell %h does not carry first beat %h", cw_data, first_beat_data);
      end
      check_cell <= 1'b0;
      cr_freed <= cr_freed + 12'd1;
    end
  end

  // POINTER POSITIONS
  // Johnson code: the position is the count of ones while the top bit is 0,
  // and 2 * DEPTH less that count once it is 1.
  function automatic int position(input logic [DEPTH-1:0] pointer);
    return pointer[DEPTH-1] ? 2 * DEPTH - $countones(pointer) : $countones(pointer);
  endfunction

  // LATENCY MEASUREMENT
  // Both pointers change in the update region of their edge, so the time of a
  // change is the time of the write or read edge itself.
  logic    wait_write = 1'b0;
  logic    pending = 1'b0;
  logic    read_seen = 1'b0;
  int      edges_after_write;
  realtime write_time;
  int      latency;
  real     latency_periods;

  always @(dut.u_fifo.write_pointer) begin
    if (wait_write) begin
      wait_write = 1'b0;
      write_time = $realtime;
      edges_after_write = 0;
      pending = 1'b1;
    end
  end

  always @(posedge clk_core) begin
    if (pending) begin
      edges_after_write++;
    end
  end

  always @(dut.u_fifo.read_pointer) begin
    if (pending) begin
      pending = 1'b0;
      latency = edges_after_write;
      latency_periods = ($realtime - write_time) / CORE_PERIOD;
      read_seen = 1'b1;
    end
  end

  // LATE CAPTURES
  // A metastable first flop is modelled as one that settles to the old value
  // and takes the new one an edge later. The force is released in the low
  // phase, so the flop keeps the old value until its next edge.
  logic             late_write_armed = 1'b0;
  logic             late_read_armed = 1'b0;
  logic             read_moved = 1'b0;
  logic [DEPTH-1:0] write_pointer_before;
  logic [DEPTH-1:0] read_pointer_before;
  int               late_write_count = 0;
  int               late_read_count = 0;

  always @(posedge clk_core) begin
    if (late_write_armed && pending) begin
      late_write_armed = 1'b0;
      force dut.u_fifo.u_write_pointer_sync.stage1 = write_pointer_before;
      late_write_count++;
      @(negedge clk_core);
      release dut.u_fifo.u_write_pointer_sync.stage1;
    end
  end

  always @(dut.u_fifo.read_pointer) begin
    if (late_read_armed) begin
      read_moved = 1'b1;
    end
  end

  always @(posedge rx_clk) begin
    if (late_read_armed && read_moved) begin
      late_read_armed = 1'b0;
      read_moved = 1'b0;
      force dut.u_fifo.u_read_pointer_sync.stage1 = read_pointer_before;
      late_read_count++;
      @(negedge rx_clk);
      release dut.u_fifo.u_read_pointer_sync.stage1;
    end
  end

  // WRITER VIEW
  logic streaming = 1'b0;
  int   stream_late = 0;
  int   occupancy;
  int   peak_occupancy[2];
  int   stall_cycles = 0;
  int   stream_stalls[2];
  int   stream_beats[2];

  always @(negedge rx_clk) begin
    if (streaming) begin
      occupancy = (position(dut.u_fifo.write_pointer) - position(dut.u_fifo.read_pointer_rx) + 2 * DEPTH) % (2 * DEPTH);
      if (occupancy > peak_occupancy[stream_late]) begin
        peak_occupancy[stream_late] = occupancy;
      end
    end
  end

  // MAC DRIVER
  // Beats are offered back to back. A beat that meets rx_ready low is held
  // and the cycle is counted as a stall.
  int trial_number = 0;

  task automatic send_packets(input int packets, input int beats, input int last_bytes);
    for (int packet = 0; packet < packets; packet++) begin
      for (int beat = 0; beat < beats; beat++) begin
        rx_valid <= 1'b1;
        rx_sop <= beat == 0;
        rx_eop <= beat == beats - 1;
        rx_empty <= beat == beats - 1 ? 5'(32 - last_bytes) : 5'd0;
        rx_data <= {8{trial_number[15:0], 8'(packet), 8'(beat)}};
        rx_timestamp <= $time;
        do begin
          @(posedge rx_clk);
          if (!rx_ready) begin
            stall_cycles++;
            if (streaming) begin
              stream_stalls[stream_late]++;
            end
          end
        end while (!rx_ready);
        if (streaming) begin
          stream_beats[stream_late]++;
        end
      end
    end
    rx_valid <= 1'b0;
    rx_sop <= 1'b0;
    rx_eop <= 1'b0;
  endtask

  // SLEEP
  task automatic wait_asleep();
    int quiet = 0;
    int cycles = 0;
    while (quiet < SLEEP_CYCLES) begin
      @(posedge clk_core);
      cycles++;
      quiet = dut.gate_enable ? 0 : quiet + 1;
      if (cycles > SLEEP_TIMEOUT) begin
        $display("FAIL: port gate did not close within %0d core cycles", SLEEP_TIMEOUT);
        $finish;
      end
    end
  endtask

  // Stretch the coming rx_clk cycle so that the next rising edge falls the
  // given phase after a core edge.
  task automatic align_next_edge(input real phase);
    real next_edge;
    real offset;
    @(posedge rx_clk);
    next_edge = $realtime + rx_period;
    offset = next_edge - $floor(next_edge / CORE_PERIOD) * CORE_PERIOD;
    rx_stretch = phase - offset;
    if (rx_stretch < 0.0) begin
      rx_stretch = rx_stretch + CORE_PERIOD;
    end
  endtask

  // WAKE TRIAL
  int  trials[2];
  int  latency_sum[2];
  int  worst_latency[2];
  real shortest_periods[2];
  real longest_periods[2];
  int  histogram[2][READ_TIMEOUT+1];
  int  gate_open_at_write = 0;

  task automatic wake_trial(input real phase, input int late);
    int waited;
    trial_number++;
    wait_asleep();
    align_next_edge(phase);
    write_pointer_before = dut.u_fifo.write_pointer;
    late_write_armed = late != 0;
    wait_write = 1'b1;
    read_seen = 1'b0;
    check_cell <= 1'b1;
    first_beat_data = {8{trial_number[15:0], 8'd0, 8'd0}};
    fork
      send_packets(1, 2, 32);
      begin
        @(posedge rx_clk);
        if (dut.gate_enable || dut.u_gate.u_icg.enable_latch) begin
          gate_open_at_write++;
        end
      end
    join_none
    waited = 0;
    while (!read_seen && waited < READ_TIMEOUT + 2) begin
      @(posedge clk_core);
      waited++;
    end
    wait fork;
    if (!read_seen) begin
      $display("FAIL: no read within %0d core cycles of the write (period %.1f ps, phase %.3f ps, late %0d)",
               READ_TIMEOUT, rx_period, phase, late);
      $finish;
    end
    trials[late]++;
    latency_sum[late] += latency;
    histogram[late][latency > READ_TIMEOUT ? READ_TIMEOUT : latency]++;
    if (latency > worst_latency[late]) begin
      worst_latency[late] = latency;
    end
    if (trials[late] == 1 || latency_periods < shortest_periods[late]) begin
      shortest_periods[late] = latency_periods;
    end
    if (latency_periods > longest_periods[late]) begin
      longest_periods[late] = latency_periods;
    end
  endtask

  // SUSTAINED RUN
  task automatic stream_run(input real phase, input int late);
    trial_number++;
    wait_asleep();
    align_next_edge(phase);
    write_pointer_before = dut.u_fifo.write_pointer;
    read_pointer_before = dut.u_fifo.read_pointer;
    late_write_armed = late != 0;
    late_read_armed = late != 0;
    read_moved = 1'b0;
    wait_write = 1'b1;
    stream_late = late;
    streaming = 1'b1;
    send_packets(STREAM_PACKETS, 4, 16);
    @(negedge rx_clk);
    streaming = 1'b0;
    pending = 1'b0;
    late_write_armed = 1'b0;
    late_read_armed = 1'b0;
  endtask

  // SEQUENCE
  real rx_periods[3] = '{1990.0, 2000.0, 2010.0};
  real edge_phases[6] = '{0.2, 1.0, 3.0, CORE_PERIOD - 3.0, CORE_PERIOD - 1.0, CORE_PERIOD - 0.2};
  int    trial_stalls;
  bit    failed;
  string variant[2] = '{"clean", "late"};

  initial begin
    if ($bits(dut.u_fifo.write_pointer) != DEPTH) begin
      $display("FAIL: bench expects RX_FIFO_DEPTH %0d", DEPTH);
      $finish;
    end

    // Reset release
    repeat (4) @(posedge clk_core);
    rst_core_n = 1'b1;
    #(CORE_PERIOD * 1.3);
    rx_rst_n = 1'b1;
    repeat (40) @(posedge clk_core);

    // Wake trials
    for (int late = 0; late < 2; late++) begin
      for (int period = 0; period < 3; period++) begin
        rx_period = rx_periods[period];
        for (int step = 0; step < PHASE_STEPS; step++) begin
          wake_trial((step + 0.5 + period / 3.0) * CORE_PERIOD / PHASE_STEPS, late);
        end
        for (int near = 0; near < 6; near++) begin
          wake_trial(edge_phases[near], late);
        end
      end
    end

    // Sustained runs
    trial_stalls = stall_cycles;
    for (int late = 0; late < 2; late++) begin
      for (int period = 0; period < 3; period++) begin
        rx_period = rx_periods[period];
        for (int step = 0; step < STREAM_PHASES; step++) begin
          stream_run((step + 0.25) * CORE_PERIOD / STREAM_PHASES, late);
        end
      end
    end
    wait_asleep();

    // Results
    for (int late = 0; late < 2; late++) begin
      $display("wake %s capture: %0d trials, worst %0d, mean %.2f core cycles; write to read %.3f to %.3f core periods",
               variant[late], trials[late], worst_latency[late],
               real'(latency_sum[late]) / trials[late], shortest_periods[late], longest_periods[late]);
      for (int cycles = 0; cycles <= READ_TIMEOUT; cycles++) begin
        if (histogram[late][cycles] != 0) begin
          $display("  %0d core cycles: %0d trials", cycles, histogram[late][cycles]);
        end
      end
    end
    $display("wake all: %0d trials, worst %0d, mean %.2f core cycles, limit %0d",
             trials[0] + trials[1], worst_latency[0] > worst_latency[1] ? worst_latency[0] : worst_latency[1],
             real'(latency_sum[0] + latency_sum[1]) / (trials[0] + trials[1]), LATENCY_LIMIT);
    $display("late captures forced: %0d write pointer, %0d read pointer", late_write_count, late_read_count);
    for (int late = 0; late < 2; late++) begin
      $display("sustained %s capture: %0d runs, %0d beats, stall cycles %0d, peak occupancy seen by the writer %0d of %0d",
               variant[late], 3 * STREAM_PHASES, stream_beats[late], stream_stalls[late], peak_occupancy[late], DEPTH);
    end
    $display("stall cycles in wake trials %0d, gate open at a trial write %0d, cell mismatches %0d",
             trial_stalls, gate_open_at_write, cell_errors);

    failed = worst_latency[0] > LATENCY_LIMIT || worst_latency[1] > LATENCY_LIMIT || stall_cycles != 0
             || gate_open_at_write != 0 || cell_errors != 0 || late_write_count != trials[1] + 3 * STREAM_PHASES
             || late_read_count != 3 * STREAM_PHASES;
    $display("%s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
