// Free lists, snippet lengths, completion counts and freed-cell returns.
module slb_list_mgr (
  input  logic              clk,
  input  logic              rst_n,

  // DRAIN
  input  logic              dr_rd_valid,
  input  logic [10:0]       dr_rd_cell,
  input  logic [1:0]        dr_rd_port,
  input  logic              dr_take_valid,
  input  logic [1:0]        dr_take_port,
  input  logic              dr_fetch_valid,     // a second read, always in another slice
  input  logic [10:0]       dr_fetch_cell,
  input  logic [1:0]        dr_fetch_port,
  output logic [3:0][11:0]  cr_freed,
  output logic [3:0]        bm_complete,
  output logic              bm_len_valid,
  output logic [1:0]        bm_len_port,
  output logic [11:0]       bm_len,
  output logic              bm_parity_error,

  // GRANTED WRITES
  input  logic [3:0]        write_grant,
  input  logic [3:0][10:0]  write_cell,
  input  logic [3:0][17:0]  write_base,         // link entry below the length field
  input  logic [3:0][5:0]   write_fill,
  output logic [3:0]        start_zero,         // next cell starts a snippet at byte 0
  output logic [3:0]        length_room,

  // SLICE WRITE STAGES
  input  logic [7:0]        stage_busy,
  input  logic [7:0][3:0]   stage_holding,      // ports with a cell in the slice's stage
  input  logic [7:0][7:0]   stage_index,
  input  logic [7:0]        stage_write,

  // ALLOCATION
  output logic [7:0]        available,
  output logic [7:0][7:0]   offer,
  input  logic [7:0]        take,

  // LINK WORK
  output logic [7:0]        list_valid,
  output logic [7:0]        list_write,
  output logic [7:0][7:0]   list_index,
  output logic [7:0][31:0]  list_data,
  input  logic [7:0][31:0]  link_rdata,

  output logic              busy
);

  localparam logic [1:0] LENGTH_DONE    = 2'd0;   // written with the data
  localparam logic [1:0] LENGTH_SEND    = 2'd1;   // goes to the drain on bm_len
  localparam logic [1:0] LENGTH_REWRITE = 2'd2;   // start cell entry to be rewritten
  localparam int         SLOTS          = 8;      // length queue entries a port
  localparam int         SLOT_BITS      = $clog2(SLOTS);

  // FREED CELL STAGES
  // One stage for the walk's read and one for the fetch. The two reads of a
  // cycle are always in different slices, and of different ports.
  logic        freed_valid;
  logic [10:0] freed_cell;
  logic [1:0]  freed_port;
  logic [2:0]  read_slice;                      // slice that the drain read last cycle
  logic        fetched_valid;
  logic [10:0] fetched_cell;
  logic [1:0]  fetched_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_valid <= 1'b0;
      fetched_valid <= 1'b0;
    end else begin
      freed_valid <= dr_rd_valid;
      fetched_valid <= dr_fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    freed_cell <= dr_rd_cell;
    freed_port <= dr_rd_port;
    fetched_cell <= dr_fetch_cell;
    fetched_port <= dr_fetch_port;
  end

  assign read_slice = freed_cell[10:8];

  // Either stage matches a start cell
  function automatic logic freed_match(input logic [10:0] target, input logic walk_valid, input logic [10:0] walk_cell,
                                       input logic fetch_valid, input logic [10:0] fetch_cell);
    return (walk_valid && (walk_cell == target)) || (fetch_valid && (fetch_cell == target));
  endfunction

  // PER-PORT STATE
  logic [11:0]           length_count [4];      // bytes of the open snippet so far
  logic [10:0]           start_cell [4];
  logic [17:0]           start_base [4];
  logic [3:0]            start_read;
  logic [1:0]            queue_state [4][SLOTS];
  logic [10:0]           queue_cell [4][SLOTS];
  logic [17:0]           queue_base [4][SLOTS];
  logic [11:0]           queue_length [4][SLOTS];
  logic                  queue_parity [4][SLOTS]; // parity of the rewritten start cell entry
  logic [7:0]            queue_wait [4][SLOTS];   // slices that may hold cells of the snippet outside the macros
  logic [SLOT_BITS-1:0]  queue_head [4];
  logic [SLOT_BITS-1:0]  queue_tail [4];
  logic [SLOT_BITS:0]    queue_count [4];
  logic                  push_parity [4];
  logic [7:0]            holding [4];           // slices that hold cells of the port outside the macros
  logic [3:0]            slice_holding;
  logic [7:0]            push_wait [4];

  // REWRITE LANES, EVEN AND ODD SLICES
  logic [1:0]            rewrite_ready [4];     // a settled rewrite is offered this cycle
  logic [SLOT_BITS-1:0]  rewrite_slot [4][2];
  logic [10:0]           rewrite_cell [4][2];
  logic [31:0]           rewrite_entry [4][2];
  logic [SLOT_BITS-1:0]  issued_slot [4][2];
  logic [1:0]            issue_now [4];
  logic [1:0]            offer_cancel [4];      // the drain read the offered start cell last cycle
  logic [SLOTS-1:0]      eligible [4][2];       // settled rewrites that may be offered next cycle
  logic [1:0]            ready_next [4];
  logic [SLOT_BITS-1:0]  slot_next [4][2];
  logic [1:0]            state_next [4][SLOTS];
  logic [3:0]            done_event;
  logic [11:0]           complete_count [4];
  logic [11:0]           written [4];
  logic [11:0]           written_next [4];

  logic [3:0]            start_freed;
  logic [3:0]            cancel;                // at the front only
  logic [3:0]            front_valid;
  logic [3:0]            send_request;
  logic [1:0]            rewrite_done [4];
  logic [3:0]            send_grant;
  logic [1:0]            send_index;
  logic [3:0]            pop;
  logic [3:0]            push;
  logic [1:0]            push_state [4];
  logic [11:0]           push_length [4];
  logic [3:0]            end_here;
  logic [17:0]           base_in [4];
  logic [4:0]            end_offset [4];
  logic [3:0]            flushed;
  logic [3:0]            start_here;
  logic [3:0]            drain_take;

  // PER-SLICE STATE
  logic [3:0]            rewrite_slice_request [8];
  logic [3:0]            rewrite_grant [8];
  logic [1:0]            rewrite_index [8];
  logic [7:0]            rewrite_any;
  logic [7:0]            drain_held;         // the drain read the slice last cycle
  logic [7:0]            drain_now;          // the drain reads the slice this cycle
  logic [7:0]            push_issued;
  logic [7:0]            refill_issued;
  logic [1:0]            rewrite_issued [4];
  logic [7:0]            push_request;
  logic [7:0]            push_done;
  logic [7:0]            push_index [8];
  logic [7:0]            refill_request;
  logic [7:0]            refill_done;
  logic [7:0]            list_head [8];
  logic [31:0]           push_entry [8];
  logic [7:0]            pool_busy;
  logic [7:0]            parity_check;
  logic [7:0]            parity_bad;

  // LENGTH QUEUE FRONT
  // A drain read of a start cell whose rewrite is still queued turns the
  // rewrite into a bm_len pulse. Only the front entry can be hit, because the
  // drain reads a start cell only after the snippet before it is complete. The
  // read cell is compared one cycle late, from the freed stage, which is safe
  // because the drain held the slice in the read cycle and no rewrite could
  // take it then. A rewrite offered in the cycle of its cancel goes to the
  // freed cell's own entry, which nothing reads before the cell is pushed or
  // written again, and it does not count as done.
  //
  // An entry acts only once every cell of its snippet is in the macros. Until
  // then a cell may still sit in a write stage, and the start cell's own write
  // would overwrite a length rewritten before it.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      start_freed[port]   = freed_match(start_cell[port], freed_valid, freed_cell, fetched_valid, fetched_cell);
      cancel[port]        = (queue_count[port] != '0) && (queue_state[port][queue_head[port]] == LENGTH_REWRITE)
                         && freed_match(queue_cell[port][queue_head[port]], freed_valid, freed_cell, fetched_valid, fetched_cell);
      for (int lane = 0; lane < 2; lane++) begin
        offer_cancel[port][lane] = freed_match(rewrite_cell[port][lane], freed_valid, freed_cell, fetched_valid, fetched_cell);
      end
      front_valid[port]   = (queue_count[port] != '0) && (queue_wait[port][queue_head[port]] == 8'd0);
      send_request[port]  = front_valid[port] && (queue_state[port][queue_head[port]] == LENGTH_SEND);
      length_room[port]   = queue_count[port] != (SLOT_BITS+1)'(SLOTS);
    end
  end

  // LINK WORK PER SLICE
  // A slice takes link work only in a cycle with an empty stage. Free-list
  // pushes go first because the cache has only four spare entries, then length
  // rewrites, then refills.
  //
  // Work is offered without looking at the drain, whose read address arrives
  // late. The slice lets the drain win at the macro pins, and the work counts
  // as done in the next cycle only if the drain read another slice in the
  // cycle of the offer. That outcome is loaded into its own register at the
  // offer, so that no completion waits for a decode of the freed stage. A
  // push, a refill or one queue entry's rewrite is not offered again in that
  // next cycle, because its effects are not yet in the registers, but other
  // work on the slice may go ahead.
  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      for (int port = 0; port < 4; port++) begin
        rewrite_slice_request[slice][port] = rewrite_ready[port][slice % 2] && (rewrite_cell[port][slice % 2][10:8] == 3'(slice));
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      rewrite_any[slice] = |rewrite_slice_request[slice];

      drain_held[slice] = (freed_valid && (read_slice == 3'(slice))) || (fetched_valid && (fetched_cell[10:8] == 3'(slice)));
      drain_now[slice]  = (dr_rd_valid && (dr_rd_cell[10:8] == 3'(slice))) || (dr_fetch_valid && (dr_fetch_cell[10:8] == 3'(slice)));

      list_valid[slice] = !stage_busy[slice] && (push_request[slice] || rewrite_any[slice] || refill_request[slice]);
      list_write[slice] = push_request[slice] || rewrite_any[slice];

      push_entry[slice] = {^{3'(slice), list_head[slice]}, 20'd0, 3'(slice), list_head[slice]};

      if (push_request[slice]) begin
        list_index[slice] = push_index[slice];
        list_data[slice]  = push_entry[slice];
      end else if (rewrite_any[slice]) begin
        list_index[slice] = rewrite_cell[rewrite_index[slice]][slice % 2][7:0];
        list_data[slice]  = rewrite_entry[rewrite_index[slice]][slice % 2];
      end else begin
        list_index[slice] = list_head[slice];
        list_data[slice]  = push_entry[slice];
      end
    end
  end

  // A rewrite offered in the cycle of its cancel is not recorded, so it
  // never counts as done.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      issue_now[port] = '0;
      for (int slice = 0; slice < 8; slice++) begin
        issue_now[port][slice % 2] = issue_now[port][slice % 2] || (list_valid[slice] && !push_request[slice] && rewrite_grant[slice][port]);
      end
      issue_now[port] = issue_now[port] & ~offer_cancel[port];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_issued    <= '0;
      refill_issued  <= '0;
      push_done      <= '0;
      refill_done    <= '0;
      for (int port = 0; port < 4; port++) begin
        rewrite_issued[port] <= '0;
        rewrite_done[port]   <= '0;
      end
    end else begin
      push_issued   <= list_valid & push_request;
      refill_issued <= list_valid & ~push_request & ~rewrite_any & refill_request;
      push_done     <= list_valid & push_request & ~drain_now;
      refill_done   <= list_valid & ~push_request & ~rewrite_any & refill_request & ~drain_now;
      for (int port = 0; port < 4; port++) begin
        rewrite_issued[port] <= issue_now[port];
        for (int lane = 0; lane < 2; lane++) begin
          rewrite_done[port][lane] <= issue_now[port][lane] && !drain_now[rewrite_cell[port][lane][10:8]];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      for (int lane = 0; lane < 2; lane++) begin
        issued_slot[port][lane] <= rewrite_slot[port][lane];
      end
    end
  end

  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    slb_round_robin u_rewrite_arbiter (
      .clk         (clk),
      .rst_n       (rst_n),
      .request     (rewrite_slice_request[slice]),
      .advance     (list_valid[slice] && !push_request[slice] && rewrite_any[slice]),
      .grant       (rewrite_grant[slice]),
      .grant_index (rewrite_index[slice])
    );

    slb_free_pool u_pool (
      .clk            (clk),
      .rst_n          (rst_n),
      .available      (available[slice]),
      .offer          (offer[slice]),
      .take           (take[slice]),
      .freed_valid    (drain_held[slice]),
      .freed_index    ((freed_valid && (read_slice == 3'(slice))) ? freed_cell[7:0] : fetched_cell[7:0]),
      .push_issued    (push_issued[slice]),
      .refill_issued  (refill_issued[slice]),
      .push_request   (push_request[slice]),
      .push_index     (push_index[slice]),
      .refill_request (refill_request[slice]),
      .list_head      (list_head[slice]),
      .push_done      (push_done[slice]),
      .refill_done    (refill_done[slice]),
      .link_next      (link_rdata[slice][7:0]),
      .write_done     (stage_write[slice]),
      .write_index    (stage_index[slice]),
      .busy           (pool_busy[slice])
    );
  end

  // LENGTH PULSES
  slb_round_robin u_send_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (send_request),
    .advance     (|send_request),
    .grant       (send_grant),
    .grant_index (send_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bm_len_valid <= 1'b0;
    end else begin
      bm_len_valid <= |send_request;
    end
  end

  always_ff @(posedge clk) begin
    bm_len_port <= send_index;
    bm_len      <= queue_length[send_index][queue_head[send_index]];
  end

  // LENGTH QUEUE
  // A ring of SLOTS entries a port. Entries retire in order from the front,
  // and a rewrite may complete ahead of older entries.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      base_in[port]    = write_base[port];
      end_here[port]   = base_in[port][12];
      end_offset[port] = base_in[port][17:13];
      flushed[port]    = base_in[port][11];
      start_here[port] = (start_zero[port] && !end_here[port]) || (end_here[port] && (end_offset[port] != 5'd31) && !flushed[port]);

      pop[port] = front_valid[port] && ((queue_state[port][queue_head[port]] == LENGTH_DONE) || send_grant[port]
                                        || (rewrite_done[port][0] && (issued_slot[port][0] == queue_head[port]))
                                        || (rewrite_done[port][1] && (issued_slot[port][1] == queue_head[port])));

      for (int slice = 0; slice < 8; slice++) begin
        slice_holding          = stage_holding[slice];
        holding[port][slice]   = slice_holding[port];
        push_wait[port][slice] = holding[port][slice] || (3'(write_cell[port] >> 8) == 3'(slice));
      end

      push[port]        = write_grant[port] && end_here[port];
      push_length[port] = length_count[port] + 12'(end_offset[port]) + 12'd1;
      push_parity[port] = ^{1'b1, push_length[port], start_base[port]};
      if (start_zero[port]) begin
        push_state[port] = LENGTH_DONE;
      end else if (start_read[port] || start_freed[port]) begin
        push_state[port] = LENGTH_SEND;
      end else begin
        push_state[port] = LENGTH_REWRITE;
      end
    end
  end

  // NEXT REWRITES
  // Each lane's offer is picked a cycle ahead and its cell and entry are
  // registered, to keep the queue out of the link address and data. A lane
  // serves start cells in even or odd slices, and its oldest settled rewrite
  // goes first. An entry offered in this cycle is left out, because its
  // outcome is known only in the next, so a lane with two settled rewrites
  // offers in every cycle. A freshly pushed entry is never settled, because
  // its own end cell is still in a stage.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        state_next[port][slot] = queue_state[port][slot];
        if (cancel[port] && (queue_head[port] == SLOT_BITS'(slot))) begin
          state_next[port][slot] = LENGTH_SEND;
        end
        for (int lane = 0; lane < 2; lane++) begin
          if (rewrite_done[port][lane] && (issued_slot[port][lane] == SLOT_BITS'(slot))) begin
            state_next[port][slot] = LENGTH_DONE;
          end
        end
      end

      for (int lane = 0; lane < 2; lane++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          eligible[port][lane][slot] = ((SLOT_BITS+1)'(SLOT_BITS'(SLOT_BITS'(slot) - queue_head[port])) < queue_count[port])
                                    && (state_next[port][slot] == LENGTH_REWRITE)
                                    && (queue_cell[port][slot][8] == 1'(lane))
                                    && ((queue_wait[port][slot] & holding[port]) == 8'd0)
                                    && !(issue_now[port][lane] && (rewrite_slot[port][lane] == SLOT_BITS'(slot)));
        end

        ready_next[port][lane] = |eligible[port][lane];
        slot_next[port][lane]  = queue_head[port];
        for (int age = SLOTS - 1; age >= 0; age--) begin
          if (eligible[port][lane][SLOT_BITS'(queue_head[port] + SLOT_BITS'(age))]) begin
            slot_next[port][lane] = queue_head[port] + SLOT_BITS'(age);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int port = 0; port < 4; port++) begin
        queue_count[port] <= '0;
        queue_head[port]  <= '0;
        queue_tail[port]  <= '0;
      end
      for (int port = 0; port < 4; port++) begin
        rewrite_ready[port] <= '0;
      end
    end else begin
      for (int port = 0; port < 4; port++) begin
        queue_count[port] <= queue_count[port] + (SLOT_BITS+1)'(push[port]) - (SLOT_BITS+1)'(pop[port]);
        queue_head[port]  <= queue_head[port] + SLOT_BITS'(pop[port]);
        queue_tail[port]  <= queue_tail[port] + SLOT_BITS'(push[port]);
      end
      for (int port = 0; port < 4; port++) begin
        rewrite_ready[port] <= ready_next[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      for (int lane = 0; lane < 2; lane++) begin
        rewrite_slot[port][lane]  <= slot_next[port][lane];
        rewrite_cell[port][lane]  <= queue_cell[port][slot_next[port][lane]];
        rewrite_entry[port][lane] <= {queue_parity[port][slot_next[port][lane]], 1'b1, queue_length[port][slot_next[port][lane]],
                                      queue_base[port][slot_next[port][lane]]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        queue_state[port][slot] <= state_next[port][slot];
      end

      if (push[port]) begin
        queue_state[port][queue_tail[port]]  <= push_state[port];
        queue_cell[port][queue_tail[port]]   <= start_cell[port];
        queue_base[port][queue_tail[port]]   <= start_base[port];
        queue_length[port][queue_tail[port]] <= push_length[port];
        queue_parity[port][queue_tail[port]] <= push_parity[port];
      end
    end
  end

  // A slice bit clears in the first cycle in which that slice holds no cell of
  // the port outside the macros. It is taken from registers only, one cycle
  // after the write, to keep the drain's decode out of the queue. A later cell
  // of the port on the same slice can only delay the clear. The masks are
  // reset because an empty slot must read as settled.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int port = 0; port < 4; port++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          queue_wait[port][slot] <= '0;
        end
      end
    end else begin
      for (int port = 0; port < 4; port++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          queue_wait[port][slot] <= queue_wait[port][slot] & holding[port];
        end
        if (push[port]) begin
          queue_wait[port][queue_tail[port]] <= push_wait[port];
        end
      end
    end
  end

  // SNIPPET START AND LENGTH COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_zero <= '1;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (write_grant[port]) begin
          start_zero[port] <= end_here[port] && ((end_offset[port] == 5'd31) || flushed[port]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (write_grant[port]) begin
        if (end_here[port]) begin
          length_count[port] <= 12'(5'd31 - end_offset[port]);
        end else if (start_zero[port]) begin
          length_count[port] <= 12'(write_fill[port]);
        end else begin
          length_count[port] <= length_count[port] + 12'(write_fill[port]);
        end
      end

      if (write_grant[port] && start_here[port]) begin
        start_cell[port] <= write_cell[port];
        start_base[port] <= write_base[port];
        start_read[port] <= 1'b0;
      end else if (start_freed[port]) begin
        start_read[port] <= 1'b1;
      end
    end
  end

  // COMPLETE SNIPPETS
  // A completion is counted one cycle after its queue entry leaves, so that
  // bm_len reaches the drain a cycle before bm_complete rises for it.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      drain_take[port] = dr_take_valid && (dr_take_port == 2'(port));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int port = 0; port < 4; port++) begin
        complete_count[port] <= 12'd0;
      end
      done_event  <= '0;
      bm_complete <= '0;
    end else begin
      done_event <= pop;
      for (int port = 0; port < 4; port++) begin
        complete_count[port] <= complete_count[port] + 12'(done_event[port]) - 12'(drain_take[port]);
        bm_complete[port]    <= done_event[port] || !((complete_count[port] == 12'd0) || ((complete_count[port] == 12'd1) && drain_take[port]));
      end
    end
  end

  // CELL COUNTS
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      written_next[port] = written[port] + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int port = 0; port < 4; port++) begin
        written[port] <= 12'd0;
      end
      cr_freed <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (write_grant[port]) begin
          written[port] <= written_next[port];
        end
        cr_freed[port] <= cr_freed[port] + 12'(freed_valid && (freed_port == 2'(port)))
                                          + 12'(fetched_valid && (fetched_port == 2'(port)));
      end
    end
  end

  // LINK PARITY
  // Each slice's check is registered before the OR so that only the parity
  // tree follows the macro output.
  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      parity_check[slice] = drain_held[slice] || refill_done[slice];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_bad      <= '0;
      bm_parity_error <= 1'b0;
    end else begin
      for (int slice = 0; slice < 8; slice++) begin
        parity_bad[slice] <= parity_check[slice] && (^link_rdata[slice]);
      end
      bm_parity_error <= |parity_bad;
    end
  end

  // BUSY
  always_comb begin
    busy = freed_valid || fetched_valid || bm_len_valid || bm_parity_error || (|parity_bad) || (|pool_busy) || (|done_event) || (|push_issued) || (|refill_issued);
    for (int port = 0; port < 4; port++) begin
      busy = busy || (|rewrite_issued[port]) || (|rewrite_ready[port]) || (queue_count[port] != '0) || (written[port] != cr_freed[port]);
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(dr_take_valid && !bm_complete[dr_take_port]))
        else $error("drain took a snippet of a port with none complete");
      assert (!(dr_fetch_valid && !bm_complete[dr_fetch_port]))
        else $error("drain fetched a head of a port with none complete");
      assert (!(freed_valid && fetched_valid && ((read_slice == fetched_cell[10:8]) || (freed_port == fetched_port))))
        else $error("drain read and fetch in one slice or of one port");
      assert (push_done == (push_issued & ~drain_held))
        else $error("push completion out of step with the freed stage");
      assert (refill_done == (refill_issued & ~drain_held))
        else $error("refill completion out of step with the freed stage");
      for (int port = 0; port < 4; port++) begin
        for (int lane = 0; lane < 2; lane++) begin
          assert (!rewrite_done[port][lane] || rewrite_issued[port][lane])
            else $error("rewrite completion without an offer");
          assert (!rewrite_ready[port][lane] || ((queue_state[port][rewrite_slot[port][lane]] == LENGTH_REWRITE)
                                                 && (queue_wait[port][rewrite_slot[port][lane]] == 8'd0)
                                                 && (rewrite_cell[port][lane][8] == 1'(lane))
                                                 && ((SLOT_BITS+1)'(SLOT_BITS'(rewrite_slot[port][lane] - queue_head[port]))
                                                     < queue_count[port])))
            else $error("rewrite offered for an entry that is not a settled rewrite");
        end
        assert (!(push[port] && queue_count[port] == (SLOT_BITS+1)'(SLOTS)))
          else $error("length queue overflow");
        for (int slot = 0; slot < SLOTS; slot++) begin
          assert (!(((SLOT_BITS+1)'(SLOT_BITS'(SLOT_BITS'(slot) - queue_head[port])) < queue_count[port]) && (SLOT_BITS'(slot) != queue_head[port])
                    && (queue_state[port][slot] == LENGTH_REWRITE)
                    && freed_match(queue_cell[port][slot], freed_valid, freed_cell, fetched_valid, fetched_cell)))
            else $error("drain read the start cell of a length queue entry behind the front");
        end
        assert (!(write_grant[port] && start_zero[port] && end_here[port] && ((end_offset[port] != 5'd31) || flushed[port])))
          else $error("snippet shorter than 32 bytes");
      end
    end
  end

endmodule
