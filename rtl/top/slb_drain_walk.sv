// List walk of the drain, with a fetch of other ports' head cells ahead of their takes.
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
  output logic        dr_fetch_try,         // from registers, yields to the walk's read
  output logic [10:0] dr_fetch_cell,
  output logic        dr_fetch_valid,       // the fetch won its slice
  output logic [1:0]  dr_fetch_port,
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
  input  logic [10:0] fetch_next,           // link entry of the cell fetched last cycle
  input  logic        fetch_flushed,
  input  logic        fetch_end,
  input  logic [4:0]  fetch_offset,
  input  logic [11:0] fetch_length,
  input  logic        fetch_length_valid,
  input  logic [255:0] fetch_data,          // cell word of the fetch two cycles back

  // ITEM QUEUE
  input  logic [2:0]  queue_count,
  output logic        item_read,            // the cell read last cycle is on bm_rd_data now
  output logic [1:0]  item_port,
  output logic        item_first,           // a snippet starts with this cell
  output logic        item_prefix,          // and its first bytes are the port's residue
  output logic [4:0]  item_start,           // first residue byte
  output logic [11:0] item_length,          // length of a snippet that starts in a residue
  output logic        item_close,           // no snippet is complete, the frame ends after this cell
  output logic        insert_valid,         // a fetched head cell enters the queue, ahead of item_read
  output logic [1:0]  insert_port,
  output logic        insert_prefix,
  output logic [4:0]  insert_start,
  output logic [11:0] insert_length,        // length of the snippet it starts
  output logic        insert_close,
  output logic        insert_end,
  output logic        insert_flushed,
  output logic [4:0]  insert_offset,
  output logic [255:0] insert_data,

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
  logic        candidate_blocked;           // the candidate's fetch is on its way back
  logic        other_ahead;                 // the candidate's head is fetched, other_cell is the cell after it
  logic        other_none;                  // and it ends its snippet, so the take reads nothing
  logic        stay_open;                   // no candidate, or its head is on its way and the walk may stay
  logic [1:0]  stays;                       // snippets taken past the candidate since its last take
  logic        passed_valid;                // a stay went past passed_port, which has not stayed since
  logic [1:0]  passed_port;

  // HEADS FETCHED AHEAD
  logic [3:0]   ahead_valid;
  logic [3:0]   ahead_end;
  logic [3:0]   ahead_flushed;
  logic [4:0]   ahead_offset [4];
  logic [11:0]  ahead_length [4];           // of the snippet that starts in the cell
  logic [3:0]   ahead_length_valid;
  logic [255:0] ahead_data [4];
  logic         fetch_valid;
  logic [1:0]   fetch_port;
  logic [10:0]  fetch_cell;
  logic         fetch_arrived;              // the fetch of last cycle won, its link entry is here
  logic [1:0]   fetch_arrived_port;
  logic         fetch_data_arrived;
  logic [1:0]   fetch_data_port;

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
  //
  // A take of a fetched head puts that cell into the queue a cycle later and reads the cell
  // after it at once, from other_cell, so the take costs no read cycle. It may add two entries
  // to the queue in the next cycle, and needs one more entry of credit.
  //
  // At a snippet end the walk stays with its port while the candidate's head is still being
  // fetched, instead of reading that head itself and making the fetch lose its slice. With
  // two ports backlogged and snippets that end in flushed cells, a take of a fetched head and
  // a take through the link entry then alternate, and neither waits.
  logic       end_here;
  logic       same_ready;
  logic       stay;
  logic       candidate_go;
  logic       candidate_end;                // the candidate is taken at a snippet end
  logic       other_want;
  logic       follow_link;
  logic       take_same;
  logic       take_candidate;
  logic       take_ahead;
  logic       take;
  logic       want;
  logic [3:0] entering;                     // queue entries counting those that enter at this edge
  logic       credit;
  logic       credit_ahead;
  logic       go;
  logic       go_other;
  logic       issue_go;

  assign end_here = item_read && link_end;
  assign same_ready = bm_complete[current_port];
  assign stay = stay_open && same_ready;
  assign candidate_go = candidate_valid && !candidate_blocked;
  assign candidate_end = candidate_go && !stay;
  assign other_want = candidate_go || (!item_read && pending);
  assign follow_link = item_read && (!link_end || stay);
  assign take_same = end_here && stay;
  assign take_candidate = (candidate_end && end_here) || (candidate_go && !item_read && !pending);
  assign take_ahead = take_candidate && other_ahead;
  assign take = take_same || take_candidate || (!item_read && pending && pending_take);
  assign want = follow_link || (other_want && !other_none);
  assign entering = {1'b0, queue_count} + {3'b000, item_read} + {3'b000, insert_valid};
  assign credit = entering <= 4'd6;
  assign credit_ahead = entering <= 4'd5;
  assign go = bank_open && credit;
  assign go_other = bank_open && (other_ahead ? credit_ahead : credit);
  assign issue_go = follow_link ? go : go_other;

  assign dr_rd_valid = want && issue_go;
  assign dr_rd_cell = follow_link ? link_next : other_cell;
  assign dr_rd_port = take_candidate ? candidate_port : current_port;
  assign dr_take_valid = take && issue_go;
  assign dr_take_port = dr_rd_port;

  assign dr_walk_link = item_read;
  assign dr_walk_stay = stay;
  assign dr_walk_go = go;
  assign dr_walk_other = go_other && other_want && !other_none;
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
    item_first <= take && !take_ahead;
    item_prefix <= take && !take_ahead && prefix_next;
    item_start <= start_next;
    item_length <= length_next;
  end

  // INSERTED ENTRY
  // The fetched head leaves its store at the take and enters the queue in the next cycle,
  // ahead of the cell read at the take. Its cell word stays in the store until then, because
  // the port is walked from the take and cannot be fetched again before the word is used.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= take_ahead && issue_go;
    end
  end

  always_ff @(posedge clk) begin
    if (take_ahead) begin
      insert_port <= candidate_port;
      insert_prefix <= candidate_prefix;
      insert_start <= candidate_start;
      insert_length <= candidate_prefix ? candidate_length : ahead_length[candidate_port];
      insert_end <= ahead_end[candidate_port];
      insert_flushed <= ahead_flushed[candidate_port];
      insert_offset <= ahead_offset[candidate_port];
    end
  end

  assign insert_data = ahead_data[insert_port];
  assign insert_close = insert_valid && insert_end && (bm_complete == 4'b0000);

  // PENDING READ
  // Only a read of current_port waits here. A take of another port that finds no credit is
  // simply chosen again next cycle.
  logic pending_next;

  logic [1:0] current_next;

  assign pending_next = want && !issue_go && !take_candidate;
  assign current_next = (take_candidate && issue_go) ? candidate_port : current_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      current_port <= 2'd3;
    end else begin
      pending <= pending_next;
      current_port <= current_next;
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
  // A residue is kept only when the port's next snippet is not taken at once. A head is the
  // port's next cell that neither read has reached, so a fetch moves it on as well. A fetched
  // cell that ends its snippet sets the port's residue only at its take, because until then
  // the residue in hand belongs to the snippet being taken.
  logic [3:0]  read_here;
  logic [3:0]  boundary_here;
  logic [3:0]  fetch_here;
  logic [3:0]  ahead_taken;
  logic [3:0]  boundary_ahead;              // a fetched cell that ends its snippet is taken
  logic [3:0]  residue_taken;
  logic [3:0]  length_here;
  logic [3:0]  length_ahead;                // the length is for a residue in a fetched cell
  logic [3:0]  length_residue;
  logic [10:0] head_next [4];
  logic [3:0]  residue_next;
  logic [4:0]  residue_start_next [4];
  logic [11:0] residue_length_next [4];
  logic [3:0]  ahead_valid_next;
  logic [3:0]  ahead_end_next;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      read_here[port] = item_read && (item_port == 2'(port));
      boundary_here[port] = read_here[port] && link_end;
      fetch_here[port] = fetch_arrived && (fetch_arrived_port == 2'(port));
      ahead_taken[port] = take_ahead && issue_go && (candidate_port == 2'(port));
      boundary_ahead[port] = ahead_taken[port] && ahead_end[port];
      residue_taken[port] = take_candidate && issue_go && candidate_prefix && (candidate_port == 2'(port));
      length_here[port] = bm_len_valid && (bm_len_port == 2'(port));
      ahead_valid_next[port] = (ahead_valid[port] && !ahead_taken[port]) || fetch_here[port];
      ahead_end_next[port] = fetch_here[port] ? fetch_end : ahead_end[port];
      length_ahead[port] = length_here[port] && ahead_valid_next[port];
      length_residue[port] = length_here[port] && !length_ahead[port];
      if (read_here[port]) begin
        head_next[port] = link_next;
      end else if (fetch_here[port]) begin
        head_next[port] = fetch_next;
      end else begin
        head_next[port] = head[port];
      end
      if (boundary_here[port]) begin
        residue_next[port] = residue_here && !take_same;
        residue_start_next[port] = start_here;
      end else if (boundary_ahead[port]) begin
        residue_next[port] = !ahead_flushed[port] && (ahead_offset[port] != 5'd31);
        residue_start_next[port] = ahead_offset[port] + 5'd1;
      end else begin
        residue_next[port] = residue_valid[port] && !residue_taken[port];
        residue_start_next[port] = residue_start[port];
      end
      if (length_residue[port]) begin
        residue_length_next[port] = bm_len;
      end else if (boundary_here[port]) begin
        residue_length_next[port] = link_length;
      end else if (boundary_ahead[port]) begin
        residue_length_next[port] = ahead_length[port];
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
        residue_length_valid[port] <= link_length_valid || length_residue[port];
      end else if (boundary_ahead[port]) begin
        residue_length_valid[port] <= ahead_length_valid[port] || length_residue[port];
      end else if (length_residue[port]) begin
        residue_length_valid[port] <= 1'b1;
      end
    end
  end

  // FETCH
  // One head is fetched a cycle, for a port with a complete snippet that is not being walked
  // and has no head in store. The candidate may be fetched too. If the walk takes it in the
  // same cycle, both read the same cell, the walk wins the slice and the fetch is lost. If
  // the fetch wins, the candidate's take waits one cycle for the link entry.
  logic [3:0] fetch_ready;
  logic [2:0] fetch_pick;
  logic       fetch_won;

  assign dr_fetch_try = fetch_valid && bank_open;
  assign fetch_won = dr_fetch_try && !(dr_rd_valid && (dr_rd_cell[10:8] == fetch_cell[10:8]));
  assign dr_fetch_valid = fetch_won;
  assign dr_fetch_cell = fetch_cell;
  assign dr_fetch_port = fetch_port;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      fetch_ready[port] = bm_complete[port] && (current_next != 2'(port)) && !ahead_valid_next[port]
                          && !(fetch_won && (fetch_port == 2'(port)));
    end
  end

  assign fetch_pick = pick_after(fetch_ready, current_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_arrived <= 1'b0;
      fetch_data_arrived <= 1'b0;
      ahead_valid <= 4'b0000;
    end else begin
      fetch_valid <= fetch_pick[2];
      fetch_arrived <= fetch_won;
      fetch_data_arrived <= fetch_arrived;
      ahead_valid <= ahead_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    fetch_port <= fetch_pick[1:0];
    fetch_cell <= head_next[fetch_pick[1:0]];
    fetch_arrived_port <= fetch_port;
    fetch_data_port <= fetch_arrived_port;
    if (fetch_data_arrived) begin
      ahead_data[fetch_data_port] <= fetch_data;
    end
  end

  // A length that arrives with the fetched link entry wins over it.
  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      ahead_end[port] <= ahead_end_next[port];
      if (fetch_here[port]) begin
        ahead_flushed[port] <= fetch_flushed;
        ahead_offset[port] <= fetch_offset;
        ahead_length[port] <= length_ahead[port] ? bm_len : fetch_length;
        ahead_length_valid[port] <= fetch_length_valid || length_ahead[port];
      end else if (length_ahead[port]) begin
        ahead_length[port] <= bm_len;
        ahead_length_valid[port] <= 1'b1;
      end
    end
  end

  // CANDIDATE FOR NEXT CYCLE
  // Three picks are made from registers, one for each outcome of this cycle, and the outcome
  // chooses among them. A port being walked is left out, and so is a port taken this cycle,
  // whose bm_complete does not yet show the take.
  //
  // A stay gives the walked port an extra snippet in its turn, so stays are handed round.
  // The first stay past a candidate is allowed only to the port that the last stay passed,
  // or to any port once that one has no complete snippet. Up to STAY_LIMIT stays in a row
  // are allowed, because the first stay's read can take the slice of the candidate's fetch
  // and delay its head by a cycle. Without the hand-over, three ports settled into an order
  // in which one port was never passed and another never stayed, and the port served least
  // was left to drain alone at the end of a backlog.
  localparam int STAY_LIMIT = 2;

  logic [2:0] pick_walking;
  logic [2:0] pick_taken;
  logic [2:0] pick_idle;
  logic [2:0] chosen;
  logic       chosen_fetching;              // the chosen port's fetch tries next cycle or its link entry arrives
  logic [1:0] stays_next;
  logic       passed_valid_next;
  logic [1:0] passed_port_next;
  logic       stay_turn;                    // current_next may stay past a candidate next cycle

  assign pick_walking = pick_after(bm_complete & ~(4'b0001 << current_port), current_port);
  assign pick_taken = pick_after(bm_complete & ~(4'b0001 << candidate_port), candidate_port);
  assign pick_idle = pick_after(bm_complete, current_port);

  always_comb begin
    if (take_candidate && issue_go) begin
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

  always_comb begin
    if (take_candidate && issue_go) begin
      stays_next = 2'd0;
    end else if (take_same && candidate_valid) begin
      stays_next = stays + 2'd1;
    end else begin
      stays_next = stays;
    end
  end

  always_comb begin
    if (take_same && candidate_valid) begin
      passed_valid_next = 1'b1;
      passed_port_next = candidate_port;
    end else begin
      passed_valid_next = passed_valid && bm_complete[passed_port];
      passed_port_next = passed_port;
    end
  end

  assign stay_turn = (stays_next == 2'd0) ? (!passed_valid_next || (passed_port_next == current_next))
                                            : (stays_next < 2'(STAY_LIMIT));

  assign chosen_fetching = !ahead_valid_next[chosen[1:0]]
                           && ((fetch_pick[2] && (fetch_pick[1:0] == chosen[1:0]))
                               || (fetch_won && (fetch_port == chosen[1:0])));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stays <= 2'd0;
      stay_open <= 1'b1;
      passed_valid <= 1'b0;
    end else begin
      stays <= stays_next;
      stay_open <= !chosen[2] || (chosen_fetching && stay_turn);
      passed_valid <= passed_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    passed_port <= passed_port_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_blocked <= 1'b0;
      other_ahead <= 1'b0;
      other_none <= 1'b0;
    end else begin
      candidate_blocked <= fetch_won && (fetch_port == chosen[1:0]);
      other_ahead <= !pending_next && chosen[2] && ahead_valid_next[chosen[1:0]];
      other_none <= !pending_next && chosen[2] && ahead_valid_next[chosen[1:0]] && ahead_end_next[chosen[1:0]];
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
  assign walk_busy = candidate_valid || pending || item_read || any_complete || |(residue_valid & ~residue_length_valid)
                     || fetch_valid || fetch_arrived || fetch_data_arrived || insert_valid || (|ahead_valid);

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
                                  || (residue_valid[bm_len_port] && !residue_length_valid[bm_len_port] && !length_ahead[bm_len_port])
                                  || (fetch_here[bm_len_port] && fetch_end && !fetch_flushed && (fetch_offset != 5'd31))
                                  || (ahead_valid[bm_len_port] && ahead_end[bm_len_port] && !ahead_flushed[bm_len_port]
                                      && (ahead_offset[bm_len_port] != 5'd31) && !ahead_length_valid[bm_len_port]))
        else $error("snippet length for a port with no residue waiting");
      ahead_length_known: assert (!(take_ahead && !candidate_prefix) || ahead_length_valid[candidate_port])
        else $error("fetched head taken without its snippet length");
      ahead_only_fetched: assert (!(take_candidate && (ahead_valid[candidate_port] != other_ahead)))
        else $error("take of the candidate disagrees with its fetched head");
      ahead_none_end: assert (!take_ahead || (other_none == ahead_end[candidate_port]))
        else $error("take of a fetched head that ends its snippet still reads");
      fetch_not_walked: assert (!(fetch_valid && (fetch_port == current_port)))
        else $error("fetch of the port being walked");
      fetch_other_slice: assert (!(dr_fetch_valid && dr_rd_valid && (dr_rd_cell[10:8] == dr_fetch_cell[10:8])))
        else $error("fetch and walk read in one slice");
      one_read_per_port: assert (!(read_here[fetch_arrived_port] && fetch_arrived))
        else $error("walk read and fetch of one port in one cycle");
      ahead_store_free: assert (!(fetch_arrived && ahead_valid[fetch_arrived_port]))
        else $error("fetch into a port's store that holds a head");
      stay_without_candidate: assert (candidate_valid || stay_open)
        else $error("walk kept from its own port with no candidate");
      stay_one_take: assert (!(take_same && take_candidate))
        else $error("walk takes its own port and the candidate in one cycle");
      stay_past_fetch: assert (!(take_same && candidate_valid)
                               || (!ahead_valid[candidate_port]
                                   && ((fetch_valid && (fetch_port == candidate_port)) || candidate_blocked)))
        else $error("walk stays past a candidate whose head is not being fetched");
      stay_bounded: assert (stays <= 2'(STAY_LIMIT))
        else $error("walk stays past a candidate too often");
      stay_in_turn: assert (!(take_same && candidate_valid) || (stays != 2'd0)
                            || !passed_valid || (passed_port == current_port))
        else $error("walk stays past a candidate out of turn");
    end
  end

endmodule
