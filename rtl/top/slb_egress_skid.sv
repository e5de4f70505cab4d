// Egress buffer: three entries in a ring, read out through a registered pointer.
//
// eg_ready reaches only the read pointer and its lane copies, the occupancy
// count and the valid flop. An arriving beat is written into the entry at the
// write pointer, whatever eg_ready does, and the port shows the entry at the
// read pointer, so no 256-bit enable or select waits for eg_ready (R22:
// eg_ready into the old output register's 256-bit load select missed setup by
// 198.6 ps after the tree). The ports behave as the output register with its
// two-entry skid buffer did: a first-in first-out queue of three beats.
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

  // ENTRIES
  logic [255:0] entry_data [3];
  logic         entry_last [3];
  logic [4:0]   entry_empty [3];
  logic [2:0]   write_pointer;    // one-hot
  logic [2:0]   read_pointer;     // one-hot
  (* keep *)
  logic [3:0][2:0] read_lane;     // copies of read_pointer, one per 64-bit lane of eg_data
  logic [1:0]   held;             // beats in the entries
  logic         valid;            // held is not zero, as a flop of its own
  logic         pop;
  logic [1:0]   held_next;

  assign pop = valid && eg_ready;
  assign held_next = held + 2'(in_valid) - 2'(pop);
  assign count = held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 2'd0;
      valid <= 1'b0;
      write_pointer <= 3'b001;
      read_pointer <= 3'b001;
    end else begin
      held <= held_next;
      valid <= held_next != 2'd0;
      if (in_valid) begin
        write_pointer <= {write_pointer[1:0], write_pointer[2]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[1:0], read_pointer[2]};
      end
    end
  end

  // Every arriving beat is written at the write pointer. The sender's credit
  // keeps the entry there free.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      if (in_valid && write_pointer[entry]) begin
        entry_data[entry] <= in_data;
        entry_last[entry] <= in_last;
        entry_empty[entry] <= in_empty;
      end
    end
  end

  // OUTPUT
  // The read pointer selects the entry. Each 64-bit lane of eg_data has a copy
  // of the pointer of its own, so that no single flop drives 256 select gates
  // (R23: read_pointer into eg_data missed setup by 115.3 ps at global route);
  // an assertion below holds every copy equal to the pointer. The last and
  // empty bits are gated with the valid flop, to keep eg_last and eg_empty at
  // 0 between beats.
  logic [255:0] out_data;
  logic         out_last;
  logic [4:0]   out_empty;

  // Each lane is a generate block of its own because Icarus rejects a loop
  // variable as the index of the packed read_lane array.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [63:0] lane_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_lane[lane] <= 3'b001;
      end else if (pop) begin
        read_lane[lane] <= {read_lane[lane][1:0], read_lane[lane][2]};
      end
    end

    always_comb begin
      lane_data = '0;
      for (int entry = 0; entry < 3; entry++) begin
        lane_data = lane_data | ({64{read_lane[lane][entry]}} & entry_data[entry][lane * 64 +: 64]);
      end
    end

    assign out_data[lane * 64 +: 64] = lane_data;
  end

  always_comb begin
    out_last = 1'b0;
    out_empty = '0;
    for (int entry = 0; entry < 3; entry++) begin
      out_last = out_last | (read_pointer[entry] && entry_last[entry]);
      out_empty = out_empty | ({5{read_pointer[entry]}} & entry_empty[entry]);
    end
  end

  assign eg_valid = valid;
  assign eg_data = out_data;
  assign eg_last = valid && out_last;
  assign eg_empty = valid ? out_empty : 5'd0;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      no_overflow: assert (!(in_valid && (held == 2'd3)))
        else $error("egress buffer overflow");
      valid_flop: assert (valid == (held != 2'd0))
        else $error("egress valid flop differs from the occupancy");
      read_lane_copies: assert (read_lane == {4{read_pointer}})
        else $error("a lane copy of the egress read pointer differs from the pointer");
    end
  end

endmodule
