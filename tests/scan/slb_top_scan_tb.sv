`timescale 1ns / 1ps

module slb_top_scan_tb;

  logic       clk_core = 0;
  logic       clk_cfg = 0;
  logic       rx_clk = 0;
  logic [9:0] scan_in;
  logic [9:0] scan_out;
  logic [1:0] done;
  int         length8;
  int         length9;
  int         checked [2];
  int         mismatches [2];

  // CLOCKS
  // Shift runs every clock at 100 MHz. The configuration clock is offset by
  // 3 ns, so that a link between the two chains cannot shift in step.
  always #5 clk_core = ~clk_core;

  initial begin
    #3;
    forever #5 clk_cfg = ~clk_cfg;
  end

  initial begin
    #1;
    forever #5 rx_clk = ~rx_clk;
  end

  // Chains 0 to 7 end in the partitions, which are black boxes here
  assign scan_in[7:0] = '0;

  // DESIGN
  slb_top dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (1'b1),
    .rst_cfg_n     (1'b1),
    .rx_clk0       (rx_clk),
    .rx_clk1       (rx_clk),
    .rx_clk2       (rx_clk),
    .rx_clk3       (rx_clk),
    .rx_rst_n0     (1'b1),
    .rx_rst_n1     (1'b1),
    .rx_rst_n2     (1'b1),
    .rx_rst_n3     (1'b1),
    .rx_valid0     (1'b0),
    .rx_valid1     (1'b0),
    .rx_valid2     (1'b0),
    .rx_valid3     (1'b0),
    .rx_ready0     (),
    .rx_ready1     (),
    .rx_ready2     (),
    .rx_ready3     (),
    .rx_sop0       (1'b0),
    .rx_sop1       (1'b0),
    .rx_sop2       (1'b0),
    .rx_sop3       (1'b0),
    .rx_eop0       (1'b0),
    .rx_eop1       (1'b0),
    .rx_eop2       (1'b0),
    .rx_eop3       (1'b0),
    .rx_empty0     (5'd0),
    .rx_empty1     (5'd0),
    .rx_empty2     (5'd0),
    .rx_empty3     (5'd0),
    .rx_error0     (1'b0),
    .rx_error1     (1'b0),
    .rx_error2     (1'b0),
    .rx_error3     (1'b0),
    .rx_data0      (256'd0),
    .rx_data1      (256'd0),
    .rx_data2      (256'd0),
    .rx_data3      (256'd0),
    .rx_timestamp0 (64'd0),
    .rx_timestamp1 (64'd0),
    .rx_timestamp2 (64'd0),
    .rx_timestamp3 (64'd0),
    .eg_valid      (),
    .eg_ready      (1'b0),
    .eg_data       (),
    .eg_last       (),
    .eg_empty      (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHAINS
  scan_chain_check #(.CHAIN(8)) chain8 (
    .clock      (clk_core),
    .scan_out   (scan_out[8]),
    .length     (length8),
    .scan_in    (scan_in[8]),
    .done       (done[0]),
    .checked    (checked[0]),
    .mismatches (mismatches[0])
  );

  scan_chain_check #(.CHAIN(9)) chain9 (
    .clock      (clk_cfg),
    .scan_out   (scan_out[9]),
    .length     (length9),
    .scan_in    (scan_in[9]),
    .done       (done[1]),
    .checked    (checked[1]),
    .mismatches (mismatches[1])
  );

  // RESULT
  initial begin
    if (!$value$plusargs("length8=%d", length8) || !$value$plusargs("length9=%d", length9)) begin
      $display("FAIL: chain lengths not given");
      $finish;
    end
    wait (&done);
    $display("chain  clock     length  checked  mismatches");
    $display("8      clk_core  %6d  %7d  %10d", length8, checked[0], mismatches[0]);
    $display("9      clk_cfg   %6d  %7d  %10d", length9, checked[1], mismatches[1]);
    if (mismatches[0] == 0 && mismatches[1] == 0 && checked[0] > length8 && checked[1] > length9) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
