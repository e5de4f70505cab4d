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
  logic [3:0] upper;               // requesters at or after first
  logic [3:0] selected;

  // FIRST REQUESTER AT OR AFTER first
  // The lowest request at or above first wins, or else the lowest request of
  // all, so that no chain runs through the four offsets.
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      upper[index] = request[index] && (2'(index) >= first);
    end
    selected = (|upper) ? upper : request;
    grant    = selected & (~selected + 4'd1);
  end

  always_comb begin
    grant_index = first;
    for (int index = 3; index >= 0; index--) begin
      if (grant[index]) begin
        grant_index = 2'(index);
      end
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
