// List walk of the drain, one cell or residue a cycle.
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
  input  logic [1:0]  queue_count,
  output logic        item_valid,           // issued last cycle
  output logic        item_read,            // its cell is on bm_rd_data now
  output logic        item_residue,
  output logic        item_marker,
  output logic [1:0]  item_port,
  output logic        item_first,
  output logic [4:0]  item_residue_start,
  output logic [11:0] item_residue_length,

  output logic        walk_busy
);

  // PORT STATE
  logic [10:0] head [4];                    // next cell to read
  logic [3:0]  residue_valid;
  logic [4:0]  residue_start [4];           // first byte of the residue in its cell
  logic [11:0] residue_length [4];          // length of the snippet that starts there
  logic [3:0]  residue_length_valid;

  // WALK STATE
  logic        continue_pending;            // mid-snippet, next cell is head of current port
  logic [1:0]  current_port;
  logic [1:0]  last_taken;
  logic        marker_needed;
  logic        any_complete;
  logic        candidate_valid;
  logic [1:0]  candidate_port;
  logic [10:0] candidate_cell;
  logic        candidate_residue;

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
  // The loop from the link RAM to dr_rd_cell is the top's critical path. Only link_end and
  // link_next come from the RAM here, every other term is a register or bank_open.
  logic continue_link;
  logic walking;
  logic credit;
  logic go;
  logic issue_continue;
  logic take;
  logic marker;

  assign continue_link = item_read && !link_end;
  assign walking = continue_link || continue_pending;
  assign credit = ({1'b0, queue_count} + {2'b00, item_valid}) <= 3'd2;
  assign go = bank_open && credit;
  assign issue_continue = walking && go;
  assign take = !walking && candidate_valid && go;
  assign marker = !walking && !candidate_valid && !any_complete && marker_needed && credit;

  assign dr_rd_valid = go && (walking || (candidate_valid && !candidate_residue));
  assign dr_rd_cell = continue_link ? link_next : (continue_pending ? head[current_port] : candidate_cell);
  assign dr_rd_port = walking ? current_port : candidate_port;
  assign dr_take_valid = take;
  assign dr_take_port = candidate_port;

  // ITEM DESCRIPTOR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
      item_read <= 1'b0;
      item_residue <= 1'b0;
      item_marker <= 1'b0;
      item_first <= 1'b0;
    end else begin
      item_valid <= issue_continue || take || marker;
      item_read <= dr_rd_valid;
      item_residue <= take && candidate_residue;
      item_marker <= marker;
      item_first <= take;
    end
  end

  always_ff @(posedge clk) begin
    item_port <= dr_rd_port;
    item_residue_start <= residue_start[candidate_port];
    item_residue_length <= residue_length[candidate_port];
  end

  // WALK CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      continue_pending <= 1'b0;
      current_port <= 2'd0;
      last_taken <= 2'd3;
      marker_needed <= 1'b0;
      any_complete <= 1'b0;
    end else begin
      // A snippet that starts in a residue always goes on into the port's head cell.
      continue_pending <= (walking && !go) || (take && candidate_residue);
      if (take) begin
        current_port <= candidate_port;
        last_taken <= candidate_port;
      end
      marker_needed <= !marker && (marker_needed || issue_continue || take);
      any_complete <= |bm_complete;
    end
  end

  // HEADS AND RESIDUES
  logic [3:0]  read_here;
  logic [3:0]  boundary_here;
  logic [3:0]  residue_taken;
  logic [3:0]  length_here;
  logic [10:0] head_next [4];
  logic [3:0]  residue_next;
  logic        boundary_residue;

  assign boundary_residue = !link_flushed && (link_offset != 5'd31);

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      read_here[port] = item_read && (item_port == 2'(port));
      boundary_here[port] = read_here[port] && link_end;
      residue_taken[port] = take && candidate_residue && (candidate_port == 2'(port));
      length_here[port] = bm_len_valid && (bm_len_port == 2'(port));
      head_next[port] = read_here[port] ? link_next : head[port];
      residue_next[port] = boundary_here[port] ? boundary_residue : (residue_valid[port] && !residue_taken[port]);
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (!rst_n) begin
        head[port] <= {2'(port), 9'd0};
        residue_valid[port] <= 1'b0;
        residue_length_valid[port] <= 1'b0;
      end else begin
        head[port] <= head_next[port];
        residue_valid[port] <= residue_next[port];
        if (boundary_here[port]) begin
          residue_length_valid[port] <= link_length_valid || length_here[port];
        end else if (length_here[port]) begin
          residue_length_valid[port] <= 1'b1;
        end
      end
    end
  end

  // A length sent by the buffer manager in the cycle of the boundary read wins over the link entry.
  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (boundary_here[port]) begin
        residue_start[port] <= link_offset + 5'd1;
        residue_length[port] <= length_here[port] ? bm_len : link_length;
      end else if (length_here[port]) begin
        residue_length[port] <= bm_len;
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

  assign pick_walking = pick_after(bm_complete & ~(4'b0001 << current_port), last_taken);
  assign pick_taken = pick_after(bm_complete & ~(4'b0001 << candidate_port), candidate_port);
  assign pick_idle = pick_after(bm_complete, last_taken);
  assign chosen = walking ? pick_walking : (take ? pick_taken : pick_idle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_residue <= 1'b0;
    end else begin
      candidate_valid <= chosen[2];
      candidate_residue <= residue_next[chosen[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    candidate_port <= chosen[1:0];
    candidate_cell <= head_next[chosen[1:0]];
  end

  // ACTIVITY
  assign walk_busy = candidate_valid || continue_pending || item_valid || marker_needed || any_complete
                     || |(residue_valid & ~residue_length_valid);

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      read_needs_open: assert (!(dr_rd_valid || dr_take_valid) || bank_open)
        else $error("drain read or take while the bank gate is closed");
      residue_length_known: assert (!(take && candidate_residue) || residue_length_valid[candidate_port])
        else $error("residue snippet taken before its length is known");
      first_length_known: assert (!(item_read && item_first) || link_length_valid)
        else $error("first cell of a snippet read without its length");
      length_for_residue: assert (!bm_len_valid || boundary_here[bm_len_port]
                                  || (residue_valid[bm_len_port] && !residue_length_valid[bm_len_port]))
        else $error("snippet length for a port with no residue waiting");
    end
  end

endmodule
