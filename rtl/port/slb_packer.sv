// Byte rotator and accumulator that packs snippets and trailers back to back into 32-byte cells.
module slb_packer (
  input  logic         clk_gated,
  input  logic         core_rst_n,
  input  logic [7:0]   cfg_flush_cycles,

  // CHUNKS FROM THE SLICER
  input  logic         chunk_valid,
  output logic         chunk_ready,
  input  logic [255:0] chunk_data,
  input  logic [5:0]   chunk_count,        // 1 to 32 bytes from byte 0
  input  logic         chunk_end,

  // STATE FOR THE SLICER'S CREDIT
  output logic [4:0]   packed_fill,
  output logic [6:0]   packed_cells,

  // CELLS TO THE QUEUE
  output logic         cell_valid,
  input  logic         cell_ready,
  output logic [255:0] cell_data,
  output logic [5:0]   cell_fill,
  output logic         cell_end,
  output logic [4:0]   cell_end_offset,

  output logic         busy
);

  // PLACEMENT STATE
  logic [4:0] fill;                        // bytes of the open cell, chunks taken so far
  logic       tail;                        // the open cell ends at a snippet end
  logic [7:0] idle_cycles;
  logic [6:0] snippet_cells;               // cells started by the current snippet

  // PLACEMENT STAGE
  logic         place_valid;
  logic         place_flush;
  logic [255:0] place_data;                // chunk rotated by whole 4-byte words
  logic [1:0]   place_shift;               // rotation still to do, in bytes
  logic [31:0]  place_keep;                // bytes taken from the open cell
  logic         place_complete;
  logic         place_end_here;
  logic         place_end_next;
  logic [4:0]   place_end_offset;

  // MERGE STATE
  logic [255:0] open_cell;
  logic         open_end;
  logic [4:0]   open_end_offset;

  // HANDSHAKE
  logic makes_cell;
  logic merge_take;
  logic chunk_take;
  logic flush_take;
  logic flush_due;

  assign makes_cell  = place_flush || place_complete;
  assign merge_take  = place_valid && (!makes_cell || cell_ready);
  assign chunk_ready = !place_valid || merge_take;
  assign chunk_take  = chunk_valid && chunk_ready;

  // The flush time comes from a top register far away, so it is taken into a
  // local register first. A write reaches the compare one cycle later.
  logic [7:0] flush_cycles;

  always_ff @(posedge clk_gated) begin
    flush_cycles <= cfg_flush_cycles;
  end

  // The partial cell is written once no bytes have come for the flush time.
  assign flush_due  = tail && {1'b0, idle_cycles} + 9'd1 >= {1'b0, flush_cycles};
  assign flush_take = !chunk_valid && chunk_ready && flush_due;

  // PLACEMENT
  logic [5:0]   total;
  logic         starts_cell;
  logic [6:0]   used_cells;
  logic [255:0] word_rotated;

  assign total       = {1'b0, fill} + chunk_count;
  assign starts_cell = fill == '0 || total > 6'd32;
  assign used_cells  = snippet_cells + {6'd0, starts_cell};

  // Byte i of the chunk goes to byte fill + i of the cell, modulo 32.
  always_comb begin
    logic [2:0] source;
    for (int index = 0; index < 8; index++) begin
      source = 3'(index) - fill[4:2];
      word_rotated[32*index +: 32] = chunk_data[32*source +: 32];
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!core_rst_n) begin
      place_valid   <= 1'b0;
      fill          <= '0;
      tail          <= 1'b0;
      idle_cycles   <= '0;
      snippet_cells <= '0;
    end else begin
      if (chunk_take || flush_take) begin
        place_valid <= 1'b1;
      end else if (merge_take) begin
        place_valid <= 1'b0;
      end

      if (chunk_take) begin
        fill          <= total[4:0];
        tail          <= chunk_end && total[4:0] != '0;
        idle_cycles   <= '0;
        snippet_cells <= chunk_end ? 7'd0 : used_cells;
      end else if (flush_take) begin
        fill <= '0;
        tail <= 1'b0;
      end else if (tail && idle_cycles != 8'hFF) begin
        idle_cycles <= idle_cycles + 8'd1;
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (chunk_take) begin
      place_flush      <= 1'b0;
      place_data       <= word_rotated;
      place_shift      <= fill[1:0];
      place_keep       <= (32'd1 << fill) - 32'd1;
      place_complete   <= total[5];
      place_end_here   <= chunk_end && total <= 6'd32;
      place_end_next   <= chunk_end && total > 6'd32;
      place_end_offset <= total[4:0] - 5'd1;
    end else if (flush_take) begin
      place_flush    <= 1'b1;
      place_keep     <= '1;
      place_complete <= 1'b0;
      place_end_here <= 1'b0;
      place_end_next <= 1'b0;
    end
  end

  // MERGE
  logic [255:0] rotated;

  always_comb begin
    logic [4:0] source;
    for (int index = 0; index < 32; index++) begin
      source = 5'(index) - {3'd0, place_shift};
      rotated[8*index +: 8]   = place_data[8*source +: 8];
      cell_data[8*index +: 8] = place_keep[index] ? open_cell[8*index +: 8] : rotated[8*index +: 8];
    end
  end

  assign cell_valid      = place_valid && makes_cell;
  assign cell_fill       = place_flush ? {1'b0, open_end_offset} + 6'd1 : 6'd32;
  assign cell_end        = open_end || place_end_here;
  assign cell_end_offset = open_end ? open_end_offset : place_end_offset;

  always_ff @(posedge clk_gated) begin
    if (merge_take && !place_flush) begin
      open_cell <= place_complete ? rotated : cell_data;
    end
    if (merge_take && (place_end_here || place_end_next)) begin
      open_end_offset <= place_end_offset;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!core_rst_n) begin
      open_end <= 1'b0;
    end else if (merge_take) begin
      if (place_flush) begin
        open_end <= 1'b0;
      end else if (place_complete) begin
        open_end <= place_end_next;
      end else if (place_end_here) begin
        open_end <= 1'b1;
      end
    end
  end

  assign packed_fill  = fill;
  assign packed_cells = snippet_cells;

  assign busy = place_valid || fill != '0;

endmodule
