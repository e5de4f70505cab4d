`timescale 1ns / 1ps

module scan_chain_check #(
  parameter int CHAIN = 0
) (
  input  logic clock,
  input  logic scan_out,
  input  int   length,      // flops on the chain
  output logic scan_in,
  output logic done,
  output int   checked,
  output int   mismatches
);

  localparam int HISTORY = 1 << 16;

  logic [31:0] lfsr;
  logic        history [HISTORY];
  logic        expected;
  int          edges;
  int          first_mismatch;

  initial begin
    lfsr = 32'h1ACE_0000 + CHAIN + 1;
    scan_in = lfsr[0];
    history[0] = lfsr[0];
    edges = 0;
    checked = 0;
    mismatches = 0;
    first_mismatch = -1;
    done = 0;
  end

  // Input is driven and output sampled on the falling edge, half a period
  // away from the capturing edge. After rising edge n the output holds bit
  // n - length of the input, inverted once per flop.
  always @(negedge clock) begin
    if (!done) begin
      edges = edges + 1;
      if (edges >= length) begin
        expected = history[(edges - length) % HISTORY] ^ length[0];
        checked = checked + 1;
        if (scan_out !== expected) begin
          mismatches = mismatches + 1;
          if (first_mismatch < 0) begin
            first_mismatch = edges;
            $display("chain %0d: first mismatch after shift %0d, scan_out %b, expected %b", CHAIN, edges, scan_out, expected);
          end
        end
      end

      lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
      scan_in = lfsr[0];
      history[edges % HISTORY] = lfsr[0];
      if (edges == 2 * length + 64) begin
        done = 1;
      end
    end
  end

endmodule
