// Behavioural model of the ASAP7 kit's 256-word, 32-bit single-port SRAM.
module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  output reg [31:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [31:0] wd_in;
  input             clk;
  input             ce_in;

  reg [31:0] memory [0:255];

  // A write returns the old word, like a read of the same address.
  // With the chip disabled the output is unknown, so that nothing relies on a held word.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {32{1'bx}};
    end
  end
endmodule
