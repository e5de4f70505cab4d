// Frame builder: packs queue entries into 32-byte beats of the filling frame bank, one beat a cycle.
module slb_drain_build (
  input  logic            clk,
  input  logic            rst_n,

  // QUEUE
  input  logic [2:0]      count,
  input  logic [255:0]    head_data,
  input  logic [1:0]      head_port,
  input  logic            head_prefix,
  input  logic [4:0]      head_start,
  input  logic [5:0]      head_bytes,
  input  logic            head_save,
  input  logic            head_close,
  input  logic            head_break,
  input  logic            head_settled,
  input  logic [255:0]    next_data,
  input  logic [1:0]      next_port,
  input  logic            next_prefix,
  input  logic [4:0]      next_start,
  input  logic [5:0]      next_bytes,
  input  logic            next_save,
  input  logic            next_close,
  input  logic            next_break,
  input  logic            next_bypass,
  input  logic            third_break,
  output logic [1:0]      pop,
  output logic            pop_soon,         // an entry leaves this cycle or the next, from registers only

  // FRAME BANKS
  output logic            write_valid,
  output logic            write_bank,
  output logic [5:0]      write_address,
  output logic [255:0]    write_data,
  output logic [1:0]      frame_full,       // complete frame, not yet read out
  output logic [1:0][5:0] frame_last_beat,
  output logic [1:0][4:0] frame_empty,
  input  logic [1:0]      release_bank,     // last beat of that bank read for sending

  output logic            frame_open
);

  // BUILDER STATE
  logic [255:0] partial;                    // bytes of the unfinished beat, at their frame positions
  logic [4:0]   offset;                     // bytes in partial
  logic         window_done;                // the head's residue and first cell bytes are placed
  logic         close_pending;              // the frame ends with the bytes in partial
  logic         build_bank;
  logic [5:0]   beat_index;

  // RESIDUE STORE
  // The last boundary cell of each port, written from the queue in stream order, so that a
  // residue is always read after it is stored. Byte 0 is never residue.
  logic [255:8] residue [4];

  function automatic logic [255:0] rotate_left(input logic [255:0] data, input logic [4:0] bytes);
    logic [255:0] result;
    result = data;
    for (int level = 0; level < 5; level++) begin
      if (bytes[level]) begin
        result = (result << (8 << level)) | (result >> (256 - (8 << level)));
      end
    end
    return result;
  endfunction

  // WHAT THIS CYCLE PLACES
  // Positions count from byte 0 of the beat being filled. Source a is the head: its residue window
  // (the residue and the first cell bytes, 32 in all) or the rest of its cell. Source b is the rest
  // of the head's cell after its window, or the next entry when the head leaves the beat short.
  logic       head_valid;
  logic       next_valid;
  logic       third_valid;
  logic       window;
  logic       close_first;
  logic       active;
  logic [6:0] end_head;
  logic [6:0] end_a;
  logic [6:0] end_rest;
  logic [6:0] end_next;
  logic       break_after_head;
  logic       break_after_next;
  logic       use_rest;
  logic       use_next;
  logic [6:0] total;
  logic       head_done;
  logic       next_done;
  logic       ends;
  logic       beat_full;
  logic       close_now;
  logic       rest_fits;

  assign head_valid = count != 3'd0;
  assign next_valid = count > 3'd1;
  assign third_valid = count > 3'd2;
  assign window = head_valid && head_prefix && !window_done;
  assign close_first = close_pending || (head_valid && head_break && !window_done && frame_open);
  assign active = head_valid && !close_first && !frame_full[build_bank];

  // Each end is one sum of registers, not a chain of adders.
  assign end_head = {2'b00, offset} + {1'b0, head_bytes};
  assign end_a = window ? {2'b01, offset} : end_head;
  assign end_rest = end_head + 7'd32;
  assign end_next = {2'b00, offset} + {1'b0, head_bytes} + (next_prefix ? 7'd32 : {1'b0, next_bytes});
  assign break_after_head = head_close || (next_valid && next_break);
  assign break_after_next = next_close || (third_valid && third_break);
  assign use_rest = window && rest_fits && !head_save;
  assign use_next = !window && next_valid && (end_a < 7'd32) && !break_after_head;
  assign total = use_rest ? end_rest : (use_next ? end_next : end_a);
  assign head_done = !window || use_rest;
  assign next_done = use_next && !next_prefix;
  assign ends = (head_done && !use_next && break_after_head) || (next_done && break_after_next);
  assign beat_full = total >= 7'd32;

  assign write_valid = (active && (beat_full || (ends && (total != 7'd0)))) || (close_first && (offset != 5'd0));
  assign close_now = close_first || (active && ends && (total <= 7'd32)) || (write_valid && (beat_index == 6'd63));
  assign pop = active ? ({1'b0, head_done} + {1'b0, next_done}) : 2'd0;
  assign rest_fits = end_head < 7'd32;
  // The walk's credit needs a pop within two cycles, since its read lands two edges later. A head
  // whose window alone fills the beat leaves in the following cycle, and so does a head held back
  // by a close when the other bank is free, because it then starts a frame at byte 0, unless it
  // also has to store a residue.
  assign pop_soon = head_valid && !frame_full[build_bank]
                    && ((head_settled && !close_pending)
                        || (!frame_full[!build_bank] && !(head_prefix && !window_done && head_save)));

  // SOURCES
  logic [4:0]   head_low;
  logic [4:0]   next_low;
  logic [4:0]   rotate_a;
  logic [4:0]   rotate_b;
  logic [255:8] residue_read;
  logic [255:8] residue_b;
  logic [255:0] source_a;
  logic [255:0] source_b;
  logic [255:0] rotated_a;
  logic [255:0] rotated_b;

  assign head_low = head_prefix ? head_start : 5'd0;
  assign next_low = next_prefix ? next_start : 5'd0;
  assign rotate_a = offset - head_low;
  assign rotate_b = window ? rotate_a : (end_a[4:0] - next_low);
  assign residue_read = residue[window ? head_port : next_port];
  assign residue_b = (window || next_bypass) ? head_data[255:8] : residue_read;

  always_comb begin
    source_a[7:0] = head_data[7:0];
    source_b[7:0] = window ? head_data[7:0] : next_data[7:0];
    for (int index = 1; index < 32; index++) begin
      if (window && (5'(index) >= head_start)) begin
        source_a[8*index +: 8] = residue_read[8*index +: 8];
      end else begin
        source_a[8*index +: 8] = head_data[8*index +: 8];
      end
      if (window || (next_prefix && (5'(index) >= next_start))) begin
        source_b[8*index +: 8] = residue_b[8*index +: 8];
      end else begin
        source_b[8*index +: 8] = next_data[8*index +: 8];
      end
    end
  end

  assign rotated_a = rotate_left(source_a, rotate_a);
  assign rotated_b = rotate_left(source_b, rotate_b);

  // BEAT ASSEMBLY
  // Bytes past the end of a frame are sent as zero.
  logic [255:0] joined;                     // source a below end_a, source b from there
  logic [255:0] kept;                       // bytes left for partial, the same split one beat on
  logic [6:0]   kept_end;

  assign kept_end = beat_full ? {2'b00, end_a[5] ? end_a[4:0] : 5'd0} : end_a;

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      if (7'(index) < end_a) begin
        joined[8*index +: 8] = rotated_a[8*index +: 8];
      end else begin
        joined[8*index +: 8] = rotated_b[8*index +: 8];
      end
      if (7'(index) < kept_end) begin
        kept[8*index +: 8] = rotated_a[8*index +: 8];
      end else begin
        kept[8*index +: 8] = rotated_b[8*index +: 8];
      end
      if (5'(index) < offset) begin
        write_data[8*index +: 8] = partial[8*index +: 8];
      end else if (active && (7'(index) < total)) begin
        write_data[8*index +: 8] = joined[8*index +: 8];
      end else begin
        write_data[8*index +: 8] = 8'h00;
      end
    end
  end

  assign write_bank = build_bank;
  assign write_address = beat_index;

  // STATE UPDATE
  always_ff @(posedge clk) begin
    for (int index = 0; index < 32; index++) begin
      if (active && (beat_full || (5'(index) >= offset))) begin
        partial[8*index +: 8] <= kept[8*index +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= 5'd0;
      window_done <= 1'b0;
      close_pending <= 1'b0;
      frame_open <= 1'b0;
      build_bank <= 1'b0;
      beat_index <= 6'd0;
    end else begin
      if (active) begin
        window_done <= head_done ? (use_next && next_prefix) : 1'b1;
      end
      if (close_now) begin
        offset <= 5'd0;
        close_pending <= 1'b0;
        frame_open <= 1'b0;
        build_bank <= !build_bank;
        beat_index <= 6'd0;
      end else begin
        if (active) begin
          offset <= total[4:0];
          close_pending <= ends;
          frame_open <= frame_open || (total != 7'd0);
        end
        if (write_valid) begin
          beat_index <= beat_index + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (!rst_n) begin
        frame_full[bank] <= 1'b0;
      end else if (close_now && (build_bank == 1'(bank))) begin
        frame_full[bank] <= 1'b1;
      end else if (release_bank[bank]) begin
        frame_full[bank] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_now) begin
      frame_last_beat[build_bank] <= write_valid ? beat_index : beat_index - 6'd1;
      if (!write_valid || (active && beat_full)) begin
        frame_empty[build_bank] <= 5'd0;
      end else if (active) begin
        frame_empty[build_bank] <= 5'd0 - total[4:0];
      end else begin
        frame_empty[build_bank] <= 5'd0 - offset;
      end
    end
  end

  // RESIDUE UPDATE
  // A boundary cell is copied into the store while it waits in the queue, not when it leaves, so
  // that the enable comes from registers. This is safe because the only older reader of the same
  // port's store is a head that still has to place its window, and that case waits. A head with a
  // window and a boundary therefore never leaves with its window, and stores in the next cycle.
  logic         head_stored;
  logic         next_stored;
  logic [1:0]   store_port;
  logic [255:8] store_data;

  assign head_stored = head_valid && head_save && !window;
  assign next_stored = next_valid && next_save && !next_prefix && !(window && (head_port == next_port));
  assign store_port = head_stored ? head_port : next_port;
  assign store_data = head_stored ? head_data[255:8] : next_data[255:8];

  always_ff @(posedge clk) begin
    if (head_stored || next_stored) begin
      residue[store_port] <= store_data;
    end
  end

  // ASSERTIONS
  logic pop_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_owed <= 1'b0;
    end else begin
      pop_owed <= pop_soon && (pop == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      frame_limit: assert (!(active && (beat_index == 6'd63) && (total > 7'd32)))
        else $error("frame above 2048 bytes");
      build_bank_free: assert (!(write_valid || close_now) || !frame_full[build_bank])
        else $error("frame bank written while it holds a complete frame");
      pop_when_promised: assert (!pop_owed || (pop != 2'd0))
        else $error("builder kept its head after promising a pop");
      residue_kept: assert (!(head_stored && next_save && next_done))
        else $error("a boundary cell left the queue without storing its residue");
    end
  end

endmodule
