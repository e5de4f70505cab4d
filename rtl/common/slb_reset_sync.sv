// Reset synchroniser: asserts at once, releases on the second clock edge.
module slb_reset_sync (
  input  logic clk,
  input  logic rst_n,      // raw pin reset, active low
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan test drives every reset straight from its pin.
  assign rst_n_sync = test_mode ? rst_n : stage2;

endmodule
