// Four-way arbiter whose priority moves past each grant that is used.
module slb_round_robin (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic       advance,      // the grant was used this cycle
  output logic [3:0] grant,
  output logic [1:0] grant_index
);

  logic [1:0] first;               // requester with the highest priority
  logic [1:0] candidate;

  // FIRST REQUESTER AT OR AFTER first
  always_comb begin
    grant_index = first;
    for (int offset = 3; offset >= 0; offset--) begin
      candidate = first + 2'(offset);
      if (request[candidate]) begin
        grant_index = candidate;
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      grant[index] = request[index] && (grant_index == 2'(index));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= 2'd0;
    end else if (advance) begin
      first <= grant_index + 2'd1;
    end
  end

endmodule
