// Cell queue between the list walk and the frame builder, four entries, with the frame planner.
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
  input  logic [255:0] bm_rd_data,
  input  logic         link_flushed,
  input  logic         link_end,
  input  logic [4:0]   link_offset,
  input  logic [11:0]  link_length,
  output logic [2:0]   count,

  // FRAME BUILDER
  input  logic [1:0]   pop,
  output logic [255:0] head_data,
  output logic [1:0]   head_port,
  output logic         head_prefix,
  output logic [4:0]   head_start,
  output logic [5:0]   head_bytes,
  output logic         head_save,
  output logic         head_close,
  output logic         head_break,
  output logic         head_settled,        // head_break is a register, not the planner's result of this cycle
  output logic [255:0] next_data,
  output logic [1:0]   next_port,
  output logic         next_prefix,
  output logic [4:0]   next_start,
  output logic [5:0]   next_bytes,
  output logic         next_save,
  output logic         next_close,
  output logic         next_break,
  output logic         next_bypass,
  output logic         third_break
);

  // ENTRIES
  // An entry is one cell read, written straight from the RAM output. A snippet starts only at
  // the first byte of an entry, either in the port's residue (prefix) or at byte 0.
  logic [255:0] entry_data [4];
  logic [1:0]   entry_port [4];
  logic [3:0]   entry_prefix;
  logic [4:0]   entry_start [4];            // first residue byte
  logic [5:0]   entry_bytes [4];            // bytes of the cell itself that go into frames
  logic [3:0]   entry_save;                 // the cell holds the start of the port's next snippet
  logic [3:0]   entry_close;                // the frame ends after this entry
  logic [3:0]   entry_break;                // the frame ends before this entry
  logic [3:0]   entry_bypass;               // the residue is in the entry before, not yet in the store
  logic [1:0]   write_slot;
  logic [1:0]   read_slot;

  // PLANNER STATE
  logic        plan_valid;
  logic [1:0]  plan_slot;
  logic        plan_first;
  logic [11:0] plan_length;
  logic        plan_close;
  logic [11:0] room;
  logic        plan_fits;
  logic        plan_break;

  // NEW ENTRY
  logic [4:0] last_byte;
  logic [4:0] low_byte;
  logic       save;
  logic [1:0] previous_port;
  logic       previous_save;

  assign last_byte = link_end ? link_offset : 5'd31;
  assign low_byte = item_prefix ? item_start : 5'd0;
  assign save = link_end && !link_flushed && (link_offset != 5'd31);

  always_ff @(posedge clk) begin
    if (item_read) begin
      entry_data[write_slot] <= bm_rd_data;
      entry_port[write_slot] <= item_port;
      entry_prefix[write_slot] <= item_prefix;
      entry_start[write_slot] <= item_start;
      entry_bytes[write_slot] <= {1'b0, last_byte} + 6'd1 - {1'b0, low_byte};
      entry_save[write_slot] <= save;
      entry_close[write_slot] <= item_close;
      entry_bypass[write_slot] <= item_prefix && previous_save && (previous_port == item_port);
      previous_port <= item_port;
      previous_save <= save;
    end
    if (plan_valid) begin
      entry_break[plan_slot] <= plan_break;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 2'd0;
      read_slot <= 2'd0;
      count <= 3'd0;
    end else begin
      if (item_read) begin
        write_slot <= write_slot + 2'd1;
      end
      read_slot <= read_slot + pop;
      count <= count + {2'b00, item_read} - {1'b0, pop};
    end
  end

  // FRAME PLANNER
  // Snippet lengths are checked against the room left in the frame one cycle after their cell is
  // written, in queue order. The result goes to the builder at once for the newest entry.
  assign plan_fits = plan_length <= room;
  assign plan_break = plan_first && !plan_fits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
      room <= 12'd2048;
    end else begin
      plan_valid <= item_read;
      if (plan_valid) begin
        if (plan_close) begin
          room <= 12'd2048;
        end else if (plan_first) begin
          room <= (plan_fits ? room : 12'd2048) - plan_length;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    plan_slot <= write_slot;
    plan_first <= item_first;
    plan_length <= item_prefix ? item_length : link_length;
    plan_close <= item_close;
  end

  // HEAD, NEXT AND THIRD
  logic [3:0] break_now;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      break_now[slot] = (plan_valid && (plan_slot == 2'(slot))) ? plan_break : entry_break[slot];
    end
  end

  // Head and next always sit in slots of opposite parity, so each data word is read from a
  // pair of slots and then swapped.
  logic         even_row;
  logic [255:0] even_data;
  logic [255:0] odd_data;

  assign even_row = read_slot[1] ^ read_slot[0];
  assign even_data = entry_data[{even_row, 1'b0}];
  assign odd_data = entry_data[{read_slot[1], 1'b1}];
  assign head_data = read_slot[0] ? odd_data : even_data;
  assign next_data = read_slot[0] ? even_data : odd_data;

  // The builder's decisions start from these fields, so they are read through one-hot copies of
  // the read pointer that drive nothing else.
  logic [3:0] head_select;
  logic [3:0] next_select;
  logic [3:0] third_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_select <= 4'b0001;
    end else begin
      head_select <= 4'((8'({head_select, head_select}) << pop) >> 4);
    end
  end

  assign next_select = {head_select[2:0], head_select[3]};
  assign third_select = {head_select[1:0], head_select[3:2]};

  always_comb begin
    head_port = 2'd0;
    head_prefix = 1'b0;
    head_start = 5'd0;
    head_bytes = 6'd0;
    head_save = 1'b0;
    head_close = 1'b0;
    head_break = 1'b0;
    head_settled = 1'b0;
    next_port = 2'd0;
    next_prefix = 1'b0;
    next_start = 5'd0;
    next_bytes = 6'd0;
    next_save = 1'b0;
    next_close = 1'b0;
    next_break = 1'b0;
    next_bypass = 1'b0;
    third_break = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      if (head_select[slot]) begin
        head_port = head_port | entry_port[slot];
        head_prefix = head_prefix | entry_prefix[slot];
        head_start = head_start | entry_start[slot];
        head_bytes = head_bytes | entry_bytes[slot];
        head_save = head_save | entry_save[slot];
        head_close = head_close | entry_close[slot];
        head_break = head_break | break_now[slot];
        head_settled = head_settled | (!entry_break[slot] && !(plan_valid && (plan_slot == 2'(slot))));
      end
      if (next_select[slot]) begin
        next_port = next_port | entry_port[slot];
        next_prefix = next_prefix | entry_prefix[slot];
        next_start = next_start | entry_start[slot];
        next_bytes = next_bytes | entry_bytes[slot];
        next_save = next_save | entry_save[slot];
        next_close = next_close | entry_close[slot];
        next_break = next_break | break_now[slot];
        next_bypass = next_bypass | entry_bypass[slot];
      end
      if (third_select[slot]) begin
        third_break = third_break | break_now[slot];
      end
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      no_overflow: assert (!(item_read && (count == 3'd4) && (pop == 2'd0)))
        else $error("drain cell queue overflow");
      no_underflow: assert ({1'b0, pop} <= count)
        else $error("drain cell queue popped past its last entry");
    end
  end

endmodule
