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

  // OUTPUT REGISTER
  logic         out_valid;
  logic [255:0] out_data;
  logic         out_last;
  logic [4:0]   out_empty;

  assign eg_valid = out_valid;
  assign eg_data = out_data;
  // The last and empty bits of an empty register are unknown after reset, so they are gated
  // with its valid bit to keep eg_last and eg_empty at 0 between beats.
  assign eg_last = out_valid && out_last;
  assign eg_empty = out_valid ? out_empty : 5'd0;

  // SKID ENTRIES
  logic [255:0] slot_data [2];
  logic         slot_last [2];
  logic [4:0]   slot_empty [2];
  logic [1:0]   slot_count;
  logic         slot_read;
  logic         slot_write;

  assign count = {1'b0, out_valid} + slot_count;

  // LOAD
  // eg_ready selects only whether the output register loads. The word that it would load, the
  // oldest entry or else the arriving beat, is chosen from registers and the bank output.
  logic         load;
  logic         from_slot;
  logic         direct;
  logic         keep;
  logic         pop;
  logic [255:0] load_data;
  logic         load_last;
  logic [4:0]   load_empty;

  assign load = !out_valid || eg_ready;
  assign from_slot = slot_count != 2'd0;
  assign direct = load && !from_slot;
  assign keep = in_valid && !direct;
  assign pop = load && from_slot;
  assign load_data = from_slot ? slot_data[slot_read] : in_data;
  assign load_last = from_slot ? slot_last[slot_read] : in_last;
  assign load_empty = from_slot ? slot_empty[slot_read] : in_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      slot_count <= 2'd0;
      slot_read <= 1'b0;
      slot_write <= 1'b0;
    end else begin
      if (load) begin
        out_valid <= from_slot || in_valid;
      end
      slot_count <= slot_count + 2'(keep) - 2'(pop);
      slot_read <= slot_read ^ pop;
      slot_write <= slot_write ^ keep;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= load_data;
      out_last <= load_last;
      out_empty <= load_empty;
    end
  end

  // Every arriving beat is written into the free entry, and counts there only when the output
  // register does not take it at once. The sender's credit leaves an entry free for it.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      slot_data[slot_write] <= in_data;
      slot_last[slot_write] <= in_last;
      slot_empty[slot_write] <= in_empty;
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      no_overflow: assert (!(in_valid && (slot_count == 2'd2)))
        else $error("egress skid buffer overflow");
      empty_output: assert (out_valid || (slot_count == 2'd0))
        else $error("egress skid entry held behind an empty output register");
    end
  end

endmodule
