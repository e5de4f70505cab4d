`timescale 1ns / 1ps

module slb_port_scan_tb;

  logic       clk_core = 0;
  logic       rx_clk = 0;
  logic [1:0] scan_in;
  logic [1:0] scan_out;
  logic [1:0] done;
  int         length0;
  int         length1;
  int         checked [2];
  int         mismatches [2];

  // CLOCKS
  // Shift runs every clock at 100 MHz. The receive clock is offset by 3 ns,
  // so that a link between the two chains cannot shift in step.
  always #5 clk_core = ~clk_core;

  initial begin
    #3;
    forever #5 rx_clk = ~rx_clk;
  end

  // DESIGN
  slb_port dut (
    .clk_core         (clk_core),
    .rst_core_n       (1'b1),
    .rx_clk           (rx_clk),
    .rx_rst_n         (1'b1),
    .rx_valid         (1'b0),
    .rx_ready         (),
    .rx_sop           (1'b0),
    .rx_eop           (1'b0),
    .rx_empty         (5'd0),
    .rx_error         (1'b0),
    .rx_data          (256'd0),
    .rx_timestamp     (64'd0),
    .cw_valid         (),
    .cw_ready         (1'b0),
    .cw_data          (),
    .cw_fill          (),
    .cw_end           (),
    .cw_end_offset    (),
    .cr_freed         (12'd0),
    .cr_held          (),
    .cfg_port         (2'd0),
    .cfg_enable       (1'b0),
    .cfg_snap_len     (9'd0),
    .cfg_quota        (12'd0),
    .cfg_flush_cycles (8'd0),
    .cfg_backpressure (1'b0),
    .st_valid         (1'b0),
    .st_ready         (),
    .st_sel           (3'd0),
    .st_rvalid        (),
    .st_rdata         (),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // CHAINS
  scan_chain_check #(.CHAIN(0)) chain0 (
    .clock      (clk_core),
    .scan_out   (scan_out[0]),
    .length     (length0),
    .scan_in    (scan_in[0]),
    .done       (done[0]),
    .checked    (checked[0]),
    .mismatches (mismatches[0])
  );

  scan_chain_check #(.CHAIN(1)) chain1 (
    .clock      (rx_clk),
    .scan_out   (scan_out[1]),
    .length     (length1),
    .scan_in    (scan_in[1]),
    .done       (done[1]),
    .checked    (checked[1]),
    .mismatches (mismatches[1])
  );

  // RESULT
  initial begin
    if (!$value$plusargs("length0=%d", length0) || !$value$plusargs("length1=%d", length1)) begin
      $display("FAIL: chain lengths not given");
      $finish;
    end
    wait (&done);
    $display("chain  clock     length  checked  mismatches");
    $display("0      clk_core  %6d  %7d  %10d", length0, checked[0], mismatches[0]);
    $display("1      rx_clk    %6d  %7d  %10d", length1, checked[1], mismatches[1]);
    if (mismatches[0] == 0 && mismatches[1] == 0 && checked[0] > length0 && checked[1] > length1) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
