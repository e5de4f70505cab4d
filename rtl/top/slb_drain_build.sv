// Frame builder: decides each beat from the queue, then places its bytes into the frame bank a cycle later.
module slb_drain_build (
  input  logic            clk,
  input  logic            rst_n,

  // QUEUE
  input  logic [2:0]      count,
  input  logic [255:0]    place_head_data,
  input  logic [1:0]      head_port,
  input  logic            head_prefix,
  input  logic [4:0]      head_start,
  input  logic [5:0]      head_bytes,
  input  logic            head_save,
  input  logic            head_close,
  input  logic            head_break,
  input  logic [255:0]    place_next_data,
  input  logic [1:0]      next_port,
  input  logic            next_prefix,
  input  logic [4:0]      next_start,
  input  logic [5:0]      next_pair,        // head bytes plus the bytes the next entry adds after them
  input  logic            next_save,
  input  logic            next_close,
  input  logic            next_break,
  input  logic            next_bypass,
  input  logic            third_break,
  output logic [1:0]      pop,

  // FRAME BANKS
  output logic            write_valid,
  output logic            write_bank,
  output logic [5:0]      write_address,
  output logic [255:0]    write_data,
  output logic [1:0]      frame_full,       // complete frame written, not yet read out
  output logic [1:0][5:0] frame_last_beat,
  output logic [1:0][4:0] frame_empty,
  input  logic [1:0]      release_bank,     // last beat of that bank read for sending this cycle

  output logic            frame_open
);

  // BUILDER STATE
  logic [255:0] partial;                    // bytes of the unfinished beat, at their frame positions
  logic [4:0]   offset;                     // bytes in partial
  logic         window_done;                // the head's residue and first cell bytes are placed
  logic         close_pending;              // the frame ends with the bytes in partial
  logic         build_bank;
  logic [5:0]   beat_index;
  logic         last_slot;                  // beat_index is 63
  logic [1:0]   frame_busy;                 // closed by the decisions, not yet read out

  // RESIDUE STORE
  // The last boundary cell of each port, written from the queue in stream order, so that a
  // residue is always read after it is stored. Byte 0 is never residue. The store is a packed
  // array, because synthesis would take an unpacked one for a memory and move the residue_word
  // register in front of its read mux, onto the placement path.
  logic [3:0][255:8] residue;
  logic [255:8] residue_word;               // residue used by the placement

  // Rotation by whole bytes. The low and high halves of the result follow two copies of the
  // amount, each with half the fanout.
  function automatic logic [255:0] rotate_left(input logic [255:0] data, input logic [4:0] low_bytes,
                                               input logic [4:0] high_bytes);
    logic [255:0] result;
    logic [255:0] shifted;
    result = data;
    for (int level = 0; level < 5; level++) begin
      shifted = (result << (8 << level)) | (result >> (256 - (8 << level)));
      if (low_bytes[level]) begin
        result[127:0] = shifted[127:0];
      end
      if (high_bytes[level]) begin
        result[255:128] = shifted[255:128];
      end
    end
    return result;
  endfunction

  // WHAT THIS CYCLE DECIDES
  // Positions count from byte 0 of the beat being filled. Source a is the head: its residue window
  // (the residue and the first cell bytes, 32 in all) or the rest of its cell. Source b is the rest
  // of the head's cell after its window, or the next entry when the head leaves the beat short.
  logic       head_valid;
  logic       next_valid;
  logic       third_valid;
  logic       window;
  logic       break_first;                  // the head starts a new frame while this one is open
  logic       close_late;                   // the open frame is all in its bank and closes beside this decision
  logic       close_first;
  logic       decide_bank;
  logic [5:0] decide_index;
  logic       decide_last;
  logic       decide_open;
  logic       bank_free;
  logic       active;
  logic       break_after_head;
  logic       break_after_next;
  logic       next_joins;                   // the next entry fills a beat that the head leaves short
  logic       next_ends;                    // the frame ends with the next entry
  logic       offset_zero;

  assign head_valid = count != 3'd0;
  assign next_valid = count > 3'd1;
  assign third_valid = count > 3'd2;
  assign window = head_valid && head_prefix && !window_done;
  assign break_first = head_valid && head_break && !window_done && frame_open;
  assign close_late = break_first && offset_zero;
  assign close_first = close_pending || (break_first && !close_late);
  assign bank_free = !frame_busy[decide_bank] || release_bank[decide_bank];
  assign active = head_valid && !close_first && bank_free;
  assign break_after_head = head_close || (next_valid && next_break);
  assign break_after_next = next_close || (third_valid && third_break);
  assign next_joins = next_valid && !break_after_head;
  assign next_ends = !next_prefix && break_after_next;
  assign offset_zero = offset == 5'd0;

  // LATE CLOSE
  // A break flagged on an entry that had not arrived is seen only after the frame's last beat
  // was written. When that beat was full, the frame closes in the same cycle as the first
  // decision of the next frame, which starts at beat 0 of the other bank. The offset is zero
  // then, so the close stays off the adders.
  assign decide_bank = build_bank ^ close_late;
  assign decide_index = close_late ? 6'd0 : beat_index;
  assign decide_last = last_slot && !close_late;
  assign decide_open = frame_open && !close_late;

  // SUMS
  // The carries and zero tests are the late terms. Zero tests compare against the gap to the end of
  // the beat instead of waiting for a sum, and the next entry's bytes come pre-added to the head's.
  logic [5:0] end_head;                     // below 64, so bit 5 is the carry into the next beat
  logic [5:0] end_next;
  logic [4:0] offset_gap;
  logic       head_over;
  logic       next_over;
  logic       head_even;                    // the head ends on a beat boundary
  logic       next_even;

  assign end_head = {1'b0, offset} + head_bytes;
  assign end_next = {1'b0, offset} + next_pair;
  assign offset_gap = 5'd0 - offset;
  assign head_over = end_head[5];
  assign next_over = end_next[5];
  assign head_even = head_bytes[4:0] == offset_gap;
  assign next_even = next_pair[4:0] == offset_gap;

  // CASES
  // Alone: a window that fills the beat by itself. Full: the head fills the beat, with its window
  // when it has one. Join: the head is short and the next entry joins it. Short: the head is short
  // and stays alone.
  logic case_alone;
  logic case_full;
  logic case_join;
  logic join_write;
  logic join_close;

  assign case_alone = window && (head_over || head_save);
  assign case_full = window ? (!head_over && !head_save) : head_over;
  assign case_join = !window && !head_over && next_joins;
  assign join_write = next_over || (next_ends && !next_even);
  assign join_close = (next_ends && !(next_over && !next_even)) || (decide_last && join_write);

  logic       next_done;
  logic       beat_full;
  logic [4:0] total_low;                    // bytes left over in the beat after this cycle
  logic       total_over;                   // bytes go past this beat
  logic       beat_write;
  logic       close_now;

  assign next_done = case_join && !next_prefix;
  assign beat_full = case_alone || case_full || (case_join && next_over);
  assign total_low = case_alone ? offset : (case_join ? end_next[4:0] : end_head[4:0]);
  assign total_over = beat_full && (total_low != 5'd0);

  always_comb begin
    if (case_alone || case_full) begin
      beat_write = active;
    end else if (case_join) begin
      beat_write = active && join_write;
    end else begin
      beat_write = active && break_after_head && !head_even;
    end
    if (!offset_zero && close_first) begin
      beat_write = 1'b1;
    end
  end

  always_comb begin
    if (case_alone) begin
      close_now = decide_last;
    end else if (case_full) begin
      close_now = (break_after_head && head_even) || decide_last;
    end else if (case_join) begin
      close_now = join_close;
    end else begin
      // A head that adds no bytes closes only a frame that holds some. Its break may belong to the
      // frame that its window already closed at the last slot, and an empty frame must not be sent.
      close_now = break_after_head && (decide_open || !head_even);
    end
    close_now = close_first || (active && close_now);
  end

  assign pop = !active ? 2'd0 : (case_alone ? 2'd0 : ((case_join && !next_prefix) ? 2'd2 : 2'd1));

  // Offset and the pending close follow from this cycle's bytes without waiting for close_now. A
  // frame that ends inside the beat is closed at once and leaves nothing in partial.
  logic [4:0] offset_next;
  logic       pending_next;

  always_comb begin
    if (case_alone) begin
      offset_next = offset;
      pending_next = 1'b0;
    end else if (case_full) begin
      offset_next = end_head[4:0];
      pending_next = break_after_head && !head_even;
    end else if (case_join) begin
      offset_next = (next_ends && !next_over) ? 5'd0 : end_next[4:0];
      pending_next = next_ends && next_over && !next_even;
    end else begin
      offset_next = break_after_head ? 5'd0 : end_head[4:0];
      pending_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= 5'd0;
      window_done <= 1'b0;
      close_pending <= 1'b0;
      build_bank <= 1'b0;
      beat_index <= 6'd0;
      last_slot <= 1'b0;
    end else begin
      if (active) begin
        window_done <= case_alone || (case_join && next_prefix);
        offset <= offset_next;
      end else if (close_first) begin
        offset <= 5'd0;
      end
      close_pending <= active && pending_next;
      build_bank <= decide_bank ^ close_now;
      if (close_now) begin
        beat_index <= 6'd0;
        last_slot <= 1'b0;
      end else if (beat_write) begin
        beat_index <= decide_index + 6'd1;
        last_slot <= decide_index == 6'd62;
      end else begin
        beat_index <= decide_index;
        last_slot <= decide_last;
      end
    end
  end

  assign frame_open = (beat_index != 6'd0) || (offset != 5'd0);

  // A bank is free for the decisions in the cycle in which its last beat is read, because its
  // first new beat reaches the RAM one cycle later.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (!rst_n) begin
        frame_busy[bank] <= 1'b0;
      end else if ((close_now && (decide_bank == 1'(bank))) || (close_late && (build_bank == 1'(bank)))) begin
        frame_busy[bank] <= 1'b1;
      end else if (release_bank[bank]) begin
        frame_busy[bank] <= 1'b0;
      end
    end
  end

  // RESIDUE STORE DECISION
  // A boundary cell is copied into the store while it waits in the queue, not when it leaves, so
  // that the enable comes from registers. This is safe because the only older reader of the same
  // port's store is a head that still has to place its window, and that case waits. A head with a
  // window and a boundary therefore never leaves with its window, and stores in the next cycle.
  logic head_stored;
  logic next_stored;

  assign head_stored = head_valid && head_save && !window;
  assign next_stored = next_valid && next_save && !next_prefix && !(window && (head_port == next_port));

  // PLACEMENT CONTROL
  // The byte placement runs one cycle behind the decisions, from these registers only.
  logic [4:0] head_low;
  logic [4:0] next_low;

  assign head_low = head_prefix ? head_start : 5'd0;
  assign next_low = next_prefix ? next_start : 5'd0;

  // Thermometer codes for the placement masks, bit i set when byte i lies below that end. The
  // placement picks among them, which keeps the case terms free of 32-bit loads.
  logic [31:0] below_offset;
  logic [31:0] below_head;
  logic [31:0] below_next;

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      below_offset[index] = 5'(index) < offset;
      below_head[index] = 5'(index) < end_head[4:0];
      below_next[index] = 5'(index) < end_next[4:0];
    end
  end

  logic         place_active;
  logic         place_write;
  logic         place_close;
  logic         place_bank;
  logic [5:0]   place_address;
  logic [31:1]  place_a_residue;            // source a byte from the residue store, else the head
  logic [31:0]  place_b_head;               // source b byte from the head
  logic [31:1]  place_b_residue;            // source b byte from the residue store, else the next entry
  logic [4:0]   place_rotate_a;
  logic [4:0]   place_rotate_b;
  logic [4:0]   place_rotate_a_high;        // copies for the high half of the beat
  logic [4:0]   place_rotate_b_high;
  logic [4:0]   rotate_a_next;
  logic [4:0]   rotate_b_next;
  logic [31:0]  place_below_offset;         // bytes already in partial
  logic [31:0]  place_below_head;
  logic [31:0]  place_below_next;
  logic         place_window;
  logic         place_head_over;
  logic         place_join;
  logic [4:0]   place_total_low;
  logic [4:0]   place_offset;
  logic         place_beat_full;
  logic         place_store;
  logic         place_store_head;
  logic [1:0]   place_store_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_active <= 1'b0;
      place_write <= 1'b0;
      place_close <= 1'b0;
      place_store <= 1'b0;
    end else begin
      place_active <= active;
      place_write <= beat_write;
      place_close <= close_now;
      place_store <= head_stored || next_stored;
    end
  end

  assign rotate_a_next = offset - head_low;
  assign rotate_b_next = window ? (offset - head_low) : (end_head[4:0] - next_low);

  // Only the high copies of the rotate amounts are reset, which keeps synthesis from merging
  // them with the low ones.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_rotate_a_high <= 5'd0;
      place_rotate_b_high <= 5'd0;
    end else begin
      place_rotate_a_high <= rotate_a_next;
      place_rotate_b_high <= rotate_b_next;
    end
  end

  always_ff @(posedge clk) begin
    place_bank <= decide_bank;
    place_address <= decide_index;
    place_b_head[0] <= window;
    for (int index = 1; index < 32; index++) begin
      place_a_residue[index] <= window && (5'(index) >= head_start);
      place_b_head[index] <= window || (next_prefix && next_bypass && (5'(index) >= next_start));
      place_b_residue[index] <= !window && next_prefix && !next_bypass && (5'(index) >= next_start);
    end
    place_rotate_a <= rotate_a_next;
    place_rotate_b <= rotate_b_next;
    place_below_offset <= below_offset;
    place_below_head <= below_head;
    place_below_next <= below_next;
    place_window <= window;
    place_head_over <= end_head[5];
    place_join <= case_join;
    place_total_low <= total_low;
    place_offset <= offset;
    place_beat_full <= beat_full;
    place_store_head <= head_stored;
    place_store_port <= head_stored ? head_port : next_port;
  end

  // SOURCES
  logic [255:0] source_a;
  logic [255:0] source_b;
  logic [255:0] rotated_a;
  logic [255:0] rotated_b;

  always_comb begin
    source_a[7:0] = place_head_data[7:0];
    source_b[7:0] = place_b_head[0] ? place_head_data[7:0] : place_next_data[7:0];
    for (int index = 1; index < 32; index++) begin
      if (place_a_residue[index]) begin
        source_a[8*index +: 8] = residue_word[8*index +: 8];
      end else begin
        source_a[8*index +: 8] = place_head_data[8*index +: 8];
      end
      if (place_b_head[index]) begin
        source_b[8*index +: 8] = place_head_data[8*index +: 8];
      end else if (place_b_residue[index]) begin
        source_b[8*index +: 8] = residue_word[8*index +: 8];
      end else begin
        source_b[8*index +: 8] = place_next_data[8*index +: 8];
      end
    end
  end

  assign rotated_a = rotate_left(source_a, place_rotate_a, place_rotate_a_high);
  assign rotated_b = rotate_left(source_b, place_rotate_b, place_rotate_b_high);

  // BEAT ASSEMBLY
  // Bytes past the end of a frame are sent as zero.
  logic [31:0]  join_mask;                  // source a below this, source b from there
  logic [31:0]  kept_mask;                  // the same split one beat on, for partial
  logic [31:0]  fresh_mask;                 // bytes of this cycle in the beat
  logic [255:0] joined;
  logic [255:0] kept;

  assign join_mask = (place_window || place_head_over) ? '1 : place_below_head;

  always_comb begin
    if (!place_beat_full) begin
      kept_mask = place_below_head;
    end else if (place_window) begin
      kept_mask = place_below_offset;
    end else if (place_head_over) begin
      kept_mask = place_below_head;
    end else begin
      kept_mask = '0;
    end
  end

  always_comb begin
    if (!place_active) begin
      fresh_mask = '0;
    end else if (place_beat_full) begin
      fresh_mask = '1;
    end else if (place_join) begin
      fresh_mask = place_below_next;
    end else begin
      fresh_mask = place_below_head;
    end
  end

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      if (join_mask[index]) begin
        joined[8*index +: 8] = rotated_a[8*index +: 8];
      end else begin
        joined[8*index +: 8] = rotated_b[8*index +: 8];
      end
      if (kept_mask[index]) begin
        kept[8*index +: 8] = rotated_a[8*index +: 8];
      end else begin
        kept[8*index +: 8] = rotated_b[8*index +: 8];
      end
      if (place_below_offset[index]) begin
        write_data[8*index +: 8] = partial[8*index +: 8];
      end else if (fresh_mask[index]) begin
        write_data[8*index +: 8] = joined[8*index +: 8];
      end else begin
        write_data[8*index +: 8] = 8'h00;
      end
    end
  end

  assign write_valid = place_write;
  assign write_bank = place_bank;
  assign write_address = place_address;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 32; index++) begin
      if (place_active && (place_beat_full || !place_below_offset[index])) begin
        partial[8*index +: 8] <= kept[8*index +: 8];
      end
    end
  end

  // A late close is not placed, because its last beat reaches the bank in the cycle of the close.
  always_ff @(posedge clk) begin
    if (close_late) begin
      frame_last_beat[build_bank] <= beat_index - 6'd1;
      frame_empty[build_bank] <= 5'd0;
    end
    if (place_close) begin
      frame_last_beat[place_bank] <= place_write ? place_address : place_address - 6'd1;
      if (!place_write || (place_active && place_beat_full)) begin
        frame_empty[place_bank] <= 5'd0;
      end else if (place_active) begin
        frame_empty[place_bank] <= 5'd0 - place_total_low;
      end else begin
        frame_empty[place_bank] <= 5'd0 - place_offset;
      end
    end
  end

  // The sender may read a bank once its last beat has reached the RAM.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (!rst_n) begin
        frame_full[bank] <= 1'b0;
      end else if ((place_close && (place_bank == 1'(bank))) || (close_late && (build_bank == 1'(bank)))) begin
        frame_full[bank] <= 1'b1;
      end else if (release_bank[bank]) begin
        frame_full[bank] <= 1'b0;
      end
    end
  end

  // RESIDUE UPDATE
  // The residue that the placement needs is read a cycle early into residue_word, with the store
  // of the same edge passed around the array, so that the port select stays off the data path.
  logic [1:0]   residue_port;
  logic [255:8] store_data;

  assign residue_port = window ? head_port : next_port;
  assign store_data = place_store_head ? place_head_data[255:8] : place_next_data[255:8];

  always_ff @(posedge clk) begin
    if (place_store) begin
      residue[place_store_port] <= store_data;
    end
    if (place_store && (place_store_port == residue_port)) begin
      residue_word <= store_data;
    end else begin
      residue_word <= residue[residue_port];
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      frame_limit: assert (!(active && decide_last && total_over))
        else $error("frame above 2048 bytes");
      build_bank_free: assert (!(beat_write || close_now) || bank_free)
        else $error("frame bank written while it holds a complete frame");
      late_close_bank: assert (!close_late || !frame_busy[build_bank])
        else $error("late close of a bank that holds a complete frame");
      placed_bank_free: assert (!write_valid || !frame_full[place_bank])
        else $error("frame bank written while the sender reads it");
      residue_kept: assert (!(head_stored && next_save && next_done))
        else $error("a boundary cell left the queue without storing its residue");
    end
  end

endmodule
