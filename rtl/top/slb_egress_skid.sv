// Egress output register with a two-entry skid buffer behind it.
module slb_egress_skid (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic         in_last,
  input  logic [4:0]   in_empty,
  output logic [1:0]   count,

  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [255:0] eg_data,
  output logic         eg_last,
  output logic [4:0]   eg_empty
);

  // STAGES
  // Stage 0 drives the port. eg_ready reaches only the selects of these registers.
  logic [2:0]   stage_valid;
  logic [255:0] stage_data [3];
  logic [2:0]   stage_last;
  logic [4:0]   stage_empty [3];

  assign eg_valid = stage_valid[0];
  assign eg_data = stage_data[0];
  // The last and empty bits of an empty stage are unknown after reset, so they are gated with
  // its valid bit to keep eg_last and eg_empty at 0 between beats.
  assign eg_last = stage_valid[0] && stage_last[0];
  assign eg_empty = stage_valid[0] ? stage_empty[0] : 5'd0;
  assign count = {1'b0, stage_valid[0]} + {1'b0, stage_valid[1]} + {1'b0, stage_valid[2]};

  // SHIFT AND FILL
  logic         take;
  logic [2:0]   moved_valid;
  logic [2:0]   fill_here;
  logic [2:0]   next_valid;

  assign take = stage_valid[0] && eg_ready;
  assign moved_valid = take ? {1'b0, stage_valid[2:1]} : stage_valid;
  assign fill_here = {moved_valid[1] && !moved_valid[2], moved_valid[0] && !moved_valid[1], !moved_valid[0]}
                     & {3{in_valid}};
  assign next_valid = moved_valid | fill_here;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 3'b000;
    end else begin
      stage_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < 2; stage++) begin
      if (fill_here[stage]) begin
        stage_data[stage] <= in_data;
        stage_last[stage] <= in_last;
        stage_empty[stage] <= in_empty;
      end else if (take) begin
        stage_data[stage] <= stage_data[stage + 1];
        stage_last[stage] <= stage_last[stage + 1];
        stage_empty[stage] <= stage_empty[stage + 1];
      end
    end
    if (fill_here[2]) begin
      stage_data[2] <= in_data;
      stage_last[2] <= in_last;
      stage_empty[2] <= in_empty;
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      no_overflow: assert (!(in_valid && moved_valid[2]))
        else $error("egress skid buffer overflow");
      beat_held: assert (!(eg_valid && !eg_ready) || (next_valid[0] && !fill_here[0]))
        else $error("egress beat changed before it was taken");
    end
  end

endmodule
