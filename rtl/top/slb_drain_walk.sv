// List walk of the drain, one cell read a cycle while complete snippets exist.
module slb_drain_walk (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bank_open,

  // BUFFER MANAGER
  output logic        dr_rd_valid,
  output logic [10:0] dr_rd_cell,
  output logic [1:0]  dr_rd_port,
  output logic        dr_take_valid,
  output logic [1:0]  dr_take_port,
  output logic        dr_walk_link,         // the read of this cycle as the slices decode it
  output logic        dr_walk_stay,
  output logic        dr_walk_go,
  output logic        dr_walk_other,
  output logic [10:0] dr_walk_cell,
  input  logic [10:0] link_next,            // link entry of the cell read last cycle
  input  logic        link_flushed,
  input  logic        link_end,
  input  logic [4:0]  link_offset,
  input  logic [11:0] link_length,
  input  logic        link_length_valid,
  input  logic [3:0]  bm_complete,
  input  logic        bm_len_valid,
  input  logic [1:0]  bm_len_port,
  input  logic [11:0] bm_len,

  // ITEM QUEUE
  input  logic [2:0]  queue_count,
  output logic        item_read,            // the cell read last cycle is on bm_rd_data now
  output logic [1:0]  item_port,
  output logic        item_first,           // a snippet starts with this cell
  output logic        item_prefix,          // and its first bytes are the port's residue
  output logic [4:0]  item_start,           // first residue byte
  output logic [11:0] item_length,          // length of a snippet that starts in a residue
  output logic        item_close,           // no snippet is complete, the frame ends after this cell

  output logic        walk_busy
);

  // PORT STATE
  logic [10:0] head [4];                    // next cell of the port's list
  logic [3:0]  residue_valid;
  logic [4:0]  residue_start [4];
  logic [11:0] residue_length [4];
  logic [3:0]  residue_length_valid;

  // WALK STATE
  logic [1:0]  current_port;                // port of the last take
  logic        pending;                     // read of current_port's head that found no credit
  logic        pending_take;
  logic        pending_prefix;
  logic [4:0]  pending_start;
  logic [11:0] pending_length;
  logic        candidate_valid;             // next port in round robin, current_port left out while walking
  logic [1:0]  candidate_port;
  logic        candidate_prefix;
  logic [4:0]  candidate_start;
  logic [11:0] candidate_length;
  logic [10:0] other_cell;                  // head of the pending or the candidate port
  logic        any_complete;

  // Round robin pick after the given port, as {found, port}
  function automatic logic [2:0] pick_after(input logic [3:0] ready, input logic [1:0] after);
    logic [2:0] choice;
    logic [1:0] port;
    choice = 3'b000;
    for (int step = 4; step >= 1; step--) begin
      port = after + 2'(step);
      if (ready[port]) begin
        choice = {1'b1, port};
      end
    end
    return choice;
  endfunction

  // ISSUE
  // The loop from the link RAM to the slices' address pins is the top's critical path. Only
  // link_end and link_next come from the RAM here, every other term is a few gates from
  // registers. The slices decode the read again from the same terms, so that the link entry
  // does not pass through the walk on its way to the macros. The same port is taken again
  // without a lost cycle, because its bm_complete already shows its last take.
  logic end_here;
  logic same_ready;
  logic stay;
  logic other_want;
  logic follow_link;
  logic take_same;
  logic take_candidate;
  logic take;
  logic want;
  logic credit;
  logic go;

  assign end_here = item_read && link_end;
  assign same_ready = bm_complete[current_port];
  assign stay = !candidate_valid && same_ready;
  assign other_want = candidate_valid || (!item_read && pending);
  assign follow_link = item_read && (!link_end || stay);
  assign take_same = end_here && stay;
  assign take_candidate = candidate_valid && (end_here || (!item_read && !pending));
  assign take = take_same || take_candidate || (!item_read && pending && pending_take);
  assign want = follow_link || other_want;
  assign credit = ({1'b0, queue_count} + {3'b000, item_read}) <= 4'd6;
  assign go = bank_open && credit;

  assign dr_rd_valid = want && go;
  assign dr_rd_cell = follow_link ? link_next : other_cell;
  assign dr_rd_port = take_candidate ? candidate_port : current_port;
  assign dr_take_valid = take && go;
  assign dr_take_port = dr_rd_port;

  assign dr_walk_link = item_read;
  assign dr_walk_stay = stay;
  assign dr_walk_go = go;
  assign dr_walk_other = go && other_want;
  assign dr_walk_cell = other_cell;

  // ITEM DESCRIPTOR
  logic        residue_here;                // the end cell read last cycle holds the start of the next snippet
  logic [4:0]  start_here;
  logic        prefix_next;
  logic [4:0]  start_next;
  logic [11:0] length_next;

  assign residue_here = !link_flushed && (link_offset != 5'd31);
  assign start_here = link_offset + 5'd1;
  assign item_close = end_here && (bm_complete == 4'b0000);

  always_comb begin
    if (take_same) begin
      prefix_next = residue_here;
      start_next = start_here;
      length_next = link_length;
    end else if (take_candidate) begin
      prefix_next = candidate_prefix;
      start_next = candidate_start;
      length_next = candidate_length;
    end else begin
      prefix_next = pending && pending_take && pending_prefix;
      start_next = pending_start;
      length_next = pending_length;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_read <= 1'b0;
    end else begin
      item_read <= dr_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    item_port <= dr_rd_port;
    item_first <= take;
    item_prefix <= take && prefix_next;
    item_start <= start_next;
    item_length <= length_next;
  end

  // PENDING READ
  // Only a read of current_port waits here. A take of another port that finds no credit is
  // simply chosen again next cycle.
  logic pending_next;

  assign pending_next = want && !go && !take_candidate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      current_port <= 2'd3;
    end else begin
      pending <= pending_next;
      if (take_candidate && go) begin
        current_port <= candidate_port;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_same) begin
      pending_take <= 1'b1;
      pending_prefix <= residue_here;
      pending_start <= start_here;
      pending_length <= link_length;
    end else if (item_read) begin
      pending_take <= 1'b0;
    end
  end

  // HEADS AND RESIDUES
  // A residue is kept only when the port's next snippet is not taken at once.
  logic [3:0]  read_here;
  logic [3:0]  boundary_here;
  logic [3:0]  residue_taken;
  logic [3:0]  length_here;
  logic [10:0] head_next [4];
  logic [3:0]  residue_next;
  logic [4:0]  residue_start_next [4];
  logic [11:0] residue_length_next [4];

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      read_here[port] = item_read && (item_port == 2'(port));
      boundary_here[port] = read_here[port] && link_end;
      residue_taken[port] = take_candidate && go && candidate_prefix && (candidate_port == 2'(port));
      length_here[port] = bm_len_valid && (bm_len_port == 2'(port));
      head_next[port] = read_here[port] ? link_next : head[port];
      if (boundary_here[port]) begin
        residue_next[port] = residue_here && !take_same;
        residue_start_next[port] = start_here;
      end else begin
        residue_next[port] = residue_valid[port] && !residue_taken[port];
        residue_start_next[port] = residue_start[port];
      end
      if (length_here[port]) begin
        residue_length_next[port] = bm_len;
      end else if (boundary_here[port]) begin
        residue_length_next[port] = link_length;
      end else begin
        residue_length_next[port] = residue_length[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (!rst_n) begin
        head[port] <= {2'(port), 9'd0};
        residue_valid[port] <= 1'b0;
      end else begin
        head[port] <= head_next[port];
        residue_valid[port] <= residue_next[port];
      end
    end
  end

  // A length sent by the buffer manager in the cycle of the boundary read wins over the link entry.
  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      residue_start[port] <= residue_start_next[port];
      residue_length[port] <= residue_length_next[port];
      if (boundary_here[port]) begin
        residue_length_valid[port] <= link_length_valid || length_here[port];
      end else if (length_here[port]) begin
        residue_length_valid[port] <= 1'b1;
      end
    end
  end

  // CANDIDATE FOR NEXT CYCLE
  // Three picks are made from registers, one for each outcome of this cycle, and the outcome
  // chooses among them. A port being walked is left out, and so is a port taken this cycle,
  // whose bm_complete does not yet show the take.
  logic [2:0] pick_walking;
  logic [2:0] pick_taken;
  logic [2:0] pick_idle;
  logic [2:0] chosen;

  assign pick_walking = pick_after(bm_complete & ~(4'b0001 << current_port), current_port);
  assign pick_taken = pick_after(bm_complete & ~(4'b0001 << candidate_port), candidate_port);
  assign pick_idle = pick_after(bm_complete, current_port);

  always_comb begin
    if (take_candidate && go) begin
      chosen = pick_taken;
    end else if (dr_rd_valid || pending_next) begin
      chosen = pick_walking;
    end else begin
      chosen = pick_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      any_complete <= 1'b0;
    end else begin
      candidate_valid <= chosen[2];
      any_complete <= |bm_complete;
    end
  end

  always_ff @(posedge clk) begin
    candidate_port <= chosen[1:0];
    candidate_prefix <= residue_next[chosen[1:0]];
    candidate_start <= residue_start_next[chosen[1:0]];
    candidate_length <= residue_length_next[chosen[1:0]];
    other_cell <= pending_next ? head_next[current_port] : head_next[chosen[1:0]];
  end

  // ACTIVITY
  assign walk_busy = candidate_valid || pending || item_read || any_complete || |(residue_valid & ~residue_length_valid);

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      read_needs_open: assert (!(dr_rd_valid || dr_take_valid) || bank_open)
        else $error("drain read or take while the bank gate is closed");
      pending_alone: assert (!(pending && item_read))
        else $error("drain read pending while a read returns");
      residue_length_known: assert (!(take_candidate && candidate_prefix) || residue_length_valid[candidate_port])
        else $error("residue snippet taken before its length is known");
      first_length_known: assert (!(item_read && item_first && !item_prefix) || link_length_valid)
        else $error("first cell of a snippet read without its length");
      same_length_known: assert (!(take_same && residue_here) || link_length_valid)
        else $error("snippet taken from the cell just read without its length");
      length_for_residue: assert (!bm_len_valid || boundary_here[bm_len_port]
                                  || (residue_valid[bm_len_port] && !residue_length_valid[bm_len_port]))
        else $error("snippet length for a port with no residue waiting");
    end
  end

endmodule
