// Item queue between the list walk and the frame builder, three entries.
module slb_drain_queue (
  input  logic         clk,
  input  logic         rst_n,

  // LIST WALK
  input  logic         item_valid,
  input  logic         item_read,
  input  logic         item_residue,
  input  logic         item_marker,
  input  logic [1:0]   item_port,
  input  logic         item_first,
  input  logic [4:0]   item_residue_start,
  input  logic [11:0]  item_residue_length,
  input  logic [255:0] bm_rd_data,
  input  logic         link_end,
  input  logic [4:0]   link_offset,
  input  logic [11:0]  link_length,

  // FRAME BUILDER
  input  logic         pop,
  output logic [1:0]   count,
  output logic         head_valid,
  output logic         head_marker,
  output logic         head_first,
  output logic [5:0]   head_bytes,          // 1 to 32, from byte 0
  output logic [11:0]  head_length,         // snippet length, with head_first
  output logic [255:0] head_data
);

  // RESIDUE CELLS
  // The last cell read of each port is kept, because a port reads no other cell before the
  // snippet that starts in its residue is taken. Byte 0 is never residue.
  logic [255:8] residue_cell [4];
  logic [255:0] residue_item;

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (item_read && (item_port == 2'(port))) begin
        residue_cell[port] <= bm_rd_data[255:8];
      end
    end
  end

  assign residue_item = {residue_cell[item_port], 8'h00} >> {item_residue_start, 3'b000};

  // NEW ENTRY
  logic [255:0] new_data;
  logic [5:0]   new_bytes;
  logic [11:0]  new_length;

  assign new_data = item_residue ? residue_item : bm_rd_data;
  assign new_length = item_residue ? item_residue_length : link_length;

  always_comb begin
    if (item_residue) begin
      new_bytes = 6'd32 - {1'b0, item_residue_start};
    end else if (link_end) begin
      new_bytes = {1'b0, link_offset} + 6'd1;
    end else begin
      new_bytes = 6'd32;
    end
  end

  // ENTRIES
  logic [255:0] entry_data [3];
  logic [5:0]   entry_bytes [3];
  logic [11:0]  entry_length [3];
  logic [2:0]   entry_first;
  logic [2:0]   entry_marker;
  logic [1:0]   write_slot;
  logic [1:0]   read_slot;

  always_ff @(posedge clk) begin
    if (item_valid) begin
      entry_data[write_slot] <= new_data;
      entry_bytes[write_slot] <= new_bytes;
      entry_length[write_slot] <= new_length;
      entry_first[write_slot] <= item_first;
      entry_marker[write_slot] <= item_marker;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 2'd0;
      read_slot <= 2'd0;
      count <= 2'd0;
    end else begin
      if (item_valid) begin
        write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
      end
      if (pop) begin
        read_slot <= (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;
      end
      count <= count + {1'b0, item_valid} - {1'b0, pop};
    end
  end

  // HEAD
  assign head_valid = count != 2'd0;
  assign head_marker = entry_marker[read_slot];
  assign head_first = entry_first[read_slot];
  assign head_bytes = entry_bytes[read_slot];
  assign head_length = entry_length[read_slot];
  assign head_data = entry_data[read_slot];

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      no_overflow: assert (!(item_valid && count == 2'd3 && !pop))
        else $error("drain item queue overflow");
      no_underflow: assert (!(pop && count == 2'd0))
        else $error("drain item queue popped while empty");
    end
  end

endmodule
