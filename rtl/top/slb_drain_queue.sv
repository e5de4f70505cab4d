// Cell queue between the list walk and the frame builder, seven entries, with the frame planner.
module slb_drain_queue (
  input  logic         clk,
  input  logic         rst_n,

  // LIST WALK
  input  logic         item_read,
  input  logic [1:0]   item_port,
  input  logic         item_first,
  input  logic         item_prefix,
  input  logic [4:0]   item_start,
  input  logic [11:0]  item_length,
  input  logic         item_close,
  input  logic [255:0] bm_rd_data,          // cell word of the entry written last cycle
  input  logic         link_flushed,
  input  logic         link_end,
  input  logic [4:0]   link_offset,
  input  logic [11:0]  link_length,
  input  logic         insert_valid,        // a fetched head, which goes ahead of item_read's entry
  input  logic [1:0]   insert_port,
  input  logic         insert_prefix,
  input  logic [4:0]   insert_start,
  input  logic [11:0]  insert_length,       // length of the snippet it starts
  input  logic         insert_close,
  input  logic         insert_end,
  input  logic         insert_flushed,
  input  logic [4:0]   insert_offset,
  input  logic [255:0] insert_data,
  output logic [2:0]   count,

  // FRAME BUILDER
  input  logic [1:0]   pop,
  output logic [255:0] place_head_data,     // head and next words of the previous cycle, for byte placement
  output logic [255:0] place_next_data,
  output logic [1:0]   head_port,
  output logic         head_prefix,
  output logic [4:0]   head_start,
  output logic [5:0]   head_bytes,
  output logic         head_save,
  output logic         head_close,
  output logic         head_break,
  output logic [1:0]   next_port,
  output logic         next_prefix,
  output logic [4:0]   next_start,
  output logic [5:0]   next_pair,
  output logic         next_save,
  output logic         next_close,
  output logic         next_break,
  output logic         next_bypass,
  output logic         third_break
);

  localparam int ENTRIES = 7;

  // ENTRIES
  // An entry is one cell read. Its fields are written from the link entry, and its cell word
  // one cycle later from the banks' registers. A snippet starts only at the first byte of an
  // entry, either in the port's residue (prefix) or at byte 0. A fetched head enters with its
  // cell word, and always as the first of a snippet. When it enters beside a read entry, the
  // read entry is the cell after it and starts no snippet.
  logic [255:0]       entry_data [ENTRIES];
  logic [1:0]         entry_port [ENTRIES];
  logic [ENTRIES-1:0] entry_prefix;
  logic [4:0]         entry_start [ENTRIES];      // first residue byte
  logic [5:0]         entry_bytes [ENTRIES];      // bytes of the cell itself that go into frames
  logic [5:0]         entry_pair [ENTRIES];       // bytes of the entry before plus the bytes this one adds after it
  logic [ENTRIES-1:0] entry_save;                 // the cell holds the start of the port's next snippet
  logic [ENTRIES-1:0] entry_close;                // the frame ends after this entry
  logic [ENTRIES-1:0] entry_break;                // the frame ends before this entry
  logic [ENTRIES-1:0] entry_bypass;               // the residue is in the entry before, not yet in the store
  logic [ENTRIES-1:0] write_select;               // one-hot slot pointers
  logic [ENTRIES-1:0] data_select;                // slot whose cell word arrives this cycle
  logic [ENTRIES-1:0] head_select;
  logic [ENTRIES-1:0] next_select;
  logic [ENTRIES-1:0] third_select;

  // PLANNER STATE
  logic [11:0] room;                        // bytes left in the frame ahead of the arriving entry
  logic [11:0] plan_length;
  logic        prefix_fits;
  logic        link_fits;
  logic        plan_fits;
  logic        plan_break;

  // NEW ENTRY
  logic [4:0] last_byte;
  logic [4:0] low_byte;
  logic       save;
  logic [1:0] previous_port;
  logic       previous_save;
  logic [5:0] previous_bytes;
  logic [5:0] new_bytes;

  assign last_byte = link_end ? link_offset : 5'd31;
  assign low_byte = item_prefix ? item_start : 5'd0;
  assign save = link_end && !link_flushed && (link_offset != 5'd31);
  assign new_bytes = {1'b0, last_byte} + 6'd1 - {1'b0, low_byte};

  // INSERTED ENTRY
  logic [4:0]         insert_last_byte;
  logic [4:0]         insert_low_byte;
  logic               insert_save;
  logic [5:0]         insert_bytes;
  logic               insert_break;
  logic [1:0]         before_port;          // entry ahead of the read entry
  logic               before_save;
  logic [5:0]         before_bytes;
  logic [ENTRIES-1:0] read_select;          // slot of the read entry
  logic [ENTRIES-1:0] select_after;

  assign insert_last_byte = insert_end ? insert_offset : 5'd31;
  assign insert_low_byte = insert_prefix ? insert_start : 5'd0;
  assign insert_save = insert_end && !insert_flushed && (insert_offset != 5'd31);
  assign insert_bytes = {1'b0, insert_last_byte} + 6'd1 - {1'b0, insert_low_byte};

  assign before_port = insert_valid ? insert_port : previous_port;
  assign before_save = insert_valid ? insert_save : previous_save;
  assign before_bytes = insert_valid ? insert_bytes : previous_bytes;
  assign select_after = {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
  assign read_select = insert_valid ? select_after : write_select;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      if (data_select[slot]) begin
        entry_data[slot] <= bm_rd_data;
      end
      if (insert_valid && write_select[slot]) begin
        entry_data[slot] <= insert_data;
        entry_port[slot] <= insert_port;
        entry_prefix[slot] <= insert_prefix;
        entry_start[slot] <= insert_start;
        entry_bytes[slot] <= insert_bytes;
        entry_pair[slot] <= previous_bytes + (insert_prefix ? 6'd32 : {1'b0, insert_last_byte} + 6'd1);
        entry_save[slot] <= insert_save;
        entry_close[slot] <= insert_close;
        entry_bypass[slot] <= insert_prefix && previous_save && (previous_port == insert_port);
        entry_break[slot] <= insert_break;
      end
      if (item_read && read_select[slot]) begin
        entry_port[slot] <= item_port;
        entry_prefix[slot] <= item_prefix;
        entry_start[slot] <= item_start;
        entry_bytes[slot] <= new_bytes;
        entry_pair[slot] <= before_bytes + (item_prefix ? 6'd32 : {1'b0, last_byte} + 6'd1);
        entry_save[slot] <= save;
        entry_close[slot] <= item_close;
        entry_bypass[slot] <= item_prefix && before_save && (before_port == item_port);
        entry_break[slot] <= plan_break;
      end
    end
    if (item_read) begin
      previous_port <= item_port;
      previous_save <= save;
      previous_bytes <= new_bytes;
    end else if (insert_valid) begin
      previous_port <= insert_port;
      previous_save <= insert_save;
      previous_bytes <= insert_bytes;
    end
  end

  // The builder's decisions start from the entry fields, so the read pointer is kept one-hot. The
  // count is worked out ahead of the pop, which arrives late.
  logic [3:0] count_in;

  assign count_in = {1'b0, count} + {3'b000, item_read} + {3'b000, insert_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= ENTRIES'(1);
      data_select <= '0;
      head_select <= ENTRIES'(1);
      count <= 3'd0;
    end else begin
      data_select <= read_select & {ENTRIES{item_read}};
      if (item_read && insert_valid) begin
        write_select <= {write_select[ENTRIES-3:0], write_select[ENTRIES-1:ENTRIES-2]};
      end else if (item_read || insert_valid) begin
        write_select <= select_after;
      end
      case (pop)
        2'd1: head_select <= next_select;
        2'd2: head_select <= third_select;
        default: head_select <= head_select;
      endcase
      case (pop)
        2'd1: count <= 3'(count_in - 4'd1);
        2'd2: count <= 3'(count_in - 4'd2);
        default: count <= 3'(count_in);
      endcase
    end
  end

  assign next_select = {head_select[ENTRIES-2:0], head_select[ENTRIES-1]};
  assign third_select = {head_select[ENTRIES-3:0], head_select[ENTRIES-1:ENTRIES-2]};

  // FRAME PLANNER
  // Each snippet length is checked against the room left in the frame as its first cell arrives
  // from the RAM, so the builder reads every break from a register. The room after the previous
  // entry is worked out from registers while the RAM is read. The length from the link entry
  // and the length of a residue snippet are compared apart, and the compare of the link length
  // is split into groups of three bits, to keep only a few gates behind the RAM output.
  logic [11:0] room_before;                 // room ahead of the previous entry
  logic        held_first;                  // previous entry, as planned
  logic        held_fits;
  logic        held_close;
  logic [11:0] held_length;
  logic [11:0] held_rest;                   // 2048 less held_length
  logic [3:0]  group_greater;
  logic [3:0]  group_equal;

  always_comb begin
    if (held_close) begin
      room = 12'd2048;
    end else if (held_first && held_fits) begin
      room = room_before - held_length;
    end else if (held_first) begin
      room = held_rest;
    end else begin
      room = room_before;
    end
  end

  assign plan_length = item_prefix ? item_length : link_length;
  assign prefix_fits = room >= item_length;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_greater[group] = room[3*group +: 3] > link_length[3*group +: 3];
      group_equal[group] = room[3*group +: 3] == link_length[3*group +: 3];
    end
  end

  assign link_fits = group_greater[3] || (group_equal[3] && (group_greater[2] || (group_equal[2]
                     && (group_greater[1] || (group_equal[1] && (group_greater[0] || group_equal[0]))))));
  assign plan_fits = item_prefix ? prefix_fits : link_fits;
  assign plan_break = item_first && !plan_fits;

  // A fetched head is planned from registers against the same room. The read entry beside it
  // starts no snippet, so the fetched head alone moves the room, and the read entry only
  // closes the frame.
  logic insert_fits;

  assign insert_fits = room >= insert_length;
  assign insert_break = !insert_fits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_before <= 12'd2048;
      held_first <= 1'b0;
      held_close <= 1'b0;
    end else if (item_read || insert_valid) begin
      room_before <= room;
      held_first <= item_first || insert_valid;
      held_close <= item_read ? item_close : insert_close;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_valid) begin
      held_fits <= insert_fits;
      held_length <= insert_length;
      held_rest <= 12'd2048 - insert_length;
    end else if (item_read) begin
      held_fits <= plan_fits;
      held_length <= plan_length;
      held_rest <= 12'd2048 - plan_length;
    end
  end

  // HEAD, NEXT AND THIRD
  // The builder places bytes one cycle after it decides, from copies of the head and next words
  // taken at the decision edge, so the slot select stays off the frame-bank data path. A word
  // that arrives in the cycle of the decision is copied from bm_rd_data, because the builder may
  // decide on an entry in the first cycle that it is counted.
  logic [255:0] head_data;
  logic [255:0] next_data;
  logic         head_arriving;
  logic         next_arriving;

  assign head_arriving = |(data_select & head_select);
  assign next_arriving = |(data_select & next_select);

  always_comb begin
    head_data = '0;
    next_data = '0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      head_data = head_data | (entry_data[slot] & {256{head_select[slot]}});
      next_data = next_data | (entry_data[slot] & {256{next_select[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    place_head_data <= head_arriving ? bm_rd_data : head_data;
    place_next_data <= next_arriving ? bm_rd_data : next_data;
  end

  always_comb begin
    head_port = 2'd0;
    head_prefix = 1'b0;
    head_start = 5'd0;
    head_bytes = 6'd0;
    head_save = 1'b0;
    head_close = 1'b0;
    head_break = 1'b0;
    next_port = 2'd0;
    next_prefix = 1'b0;
    next_start = 5'd0;
    next_pair = 6'd0;
    next_save = 1'b0;
    next_close = 1'b0;
    next_break = 1'b0;
    next_bypass = 1'b0;
    third_break = 1'b0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      if (head_select[slot]) begin
        head_port = head_port | entry_port[slot];
        head_prefix = head_prefix | entry_prefix[slot];
        head_start = head_start | entry_start[slot];
        head_bytes = head_bytes | entry_bytes[slot];
        head_save = head_save | entry_save[slot];
        head_close = head_close | entry_close[slot];
        head_break = head_break | entry_break[slot];
      end
      if (next_select[slot]) begin
        next_port = next_port | entry_port[slot];
        next_prefix = next_prefix | entry_prefix[slot];
        next_start = next_start | entry_start[slot];
        next_pair = next_pair | entry_pair[slot];
        next_save = next_save | entry_save[slot];
        next_close = next_close | entry_close[slot];
        next_break = next_break | entry_break[slot];
        next_bypass = next_bypass | entry_bypass[slot];
      end
      if (third_select[slot]) begin
        third_break = third_break | entry_break[slot];
      end
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      no_overflow: assert ((count_in - {2'b00, pop}) <= 4'(ENTRIES))
        else $error("drain cell queue overflow");
      insert_then_tail: assert (!(insert_valid && item_read && (item_first || item_prefix)))
        else $error("cell read beside a fetched head starts a snippet");
      insert_after_close: assert (!(insert_valid && item_read && insert_close))
        else $error("fetched head closes a frame but a cell of its snippet follows");
      no_underflow: assert ({1'b0, pop} <= count)
        else $error("drain cell queue popped past its last entry");
    end
  end

endmodule
