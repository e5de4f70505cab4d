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

  // FREED CELL STAGE
  logic        freed_valid;
  logic [10:0] freed_cell;
  logic [1:0]  freed_port;
  logic [2:0]  read_slice;                      // slice that the drain read last cycle

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_valid <= 1'b0;
    end else begin
      freed_valid <= dr_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    freed_cell <= dr_rd_cell;
    freed_port <= dr_rd_port;
  end

  assign read_slice = freed_cell[10:8];

  // PER-PORT STATE
  logic [11:0]           length_count [4];      // bytes of the open snippet so far
  logic [10:0]           start_cell [4];
  logic [17:0]           start_base [4];
  logic [3:0]            start_read;
  logic [1:0]            queue_state [4][2];
  logic [10:0]           queue_cell [4][2];
  logic [17:0]           queue_base [4][2];
  logic [11:0]           queue_length [4][2];
  logic                  queue_parity [4][2];   // parity of the rewritten start cell entry
  logic [3:0]            rewrite_ready;         // front entry is a settled rewrite
  logic [3:0]            ready_next;
  logic                  push_parity [4];
  logic [7:0]            queue_wait [4][2];     // slices that may hold cells of the snippet outside the macros
  logic [7:0]            holding [4];           // slices that hold cells of the port outside the macros
  logic [3:0]            slice_holding;
  logic [7:0]            push_wait [4];
  logic [1:0]            queue_count [4];
  logic [3:0]            done_event;
  logic [11:0]           complete_count [4];
  logic [11:0]           written [4];
  logic [11:0]           written_next [4];

  logic [3:0]            start_freed;
  logic [1:0]            cancel [4];
  logic [3:0]            front_valid;
  logic [3:0]            send_request;
  logic [3:0]            rewrite_request;
  logic [3:0]            rewrite_done;
  logic [3:0]            send_grant;
  logic [1:0]            send_index;
  logic [3:0]            pop;
  logic [3:0]            push;
  logic [3:0]            push_slot;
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
  logic [3:0]            rewrite_issued;
  logic [7:0]            push_request;
  logic [7:0]            push_done;
  logic [7:0]            push_index [8];
  logic [7:0]            refill_request;
  logic [7:0]            refill_done;
  logic [7:0]            list_head [8];
  logic [31:0]           push_entry [8];
  logic [31:0]           rewrite_entry [4];
  logic [7:0]            pool_busy;
  logic [7:0]            parity_check;
  logic [7:0]            parity_bad;

  // LENGTH QUEUE FRONT
  // A drain read of a start cell whose rewrite is still queued turns the
  // rewrite into a bm_len pulse. The read cell is compared one cycle late, from
  // the freed stage, which is safe because the drain held the slice in the read
  // cycle and no rewrite could take it then. The compare stays out of the link
  // address and data: a rewrite issued in the cycle of its cancel goes to the
  // freed cell's own entry, which nothing reads before the cell is pushed or
  // written again, and it does not count as done.
  //
  // An entry acts only once every cell of its snippet is in the macros. Until
  // then a cell may still sit in a write stage, and the start cell's own write
  // would overwrite a length rewritten before it.
  //
  // A rewrite that completes in this cycle leaves room for an end cell granted
  // in it, because the completion is a register loaded as the rewrite reached
  // the macros.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      start_freed[port] = freed_valid && (freed_cell == start_cell[port]);
      for (int slot = 0; slot < 2; slot++) begin
        cancel[port][slot] = freed_valid && (queue_state[port][slot] == LENGTH_REWRITE) && (freed_cell == queue_cell[port][slot]);
      end
      front_valid[port]     = (queue_count[port] != 2'd0) && (queue_wait[port][0] == 8'd0);
      send_request[port]    = front_valid[port] && (queue_state[port][0] == LENGTH_SEND);
      rewrite_request[port] = rewrite_ready[port] && !rewrite_issued[port];
      length_room[port]     = (queue_count[port] != 2'd2) || rewrite_done[port];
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
  // push, a refill or a port's rewrite is not offered again in that next
  // cycle, because its effects are not yet in the registers, but other work
  // on the slice may go ahead.
  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      for (int port = 0; port < 4; port++) begin
        rewrite_slice_request[slice][port] = rewrite_request[port] && (queue_cell[port][0][10:8] == 3'(slice));
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      rewrite_any[slice] = |rewrite_slice_request[slice];

      drain_held[slice] = freed_valid && (read_slice == 3'(slice));
      drain_now[slice]  = dr_rd_valid && (dr_rd_cell[10:8] == 3'(slice));

      list_valid[slice] = !stage_busy[slice] && (push_request[slice] || rewrite_any[slice] || refill_request[slice]);
      list_write[slice] = push_request[slice] || rewrite_any[slice];

      push_entry[slice] = {^{3'(slice), list_head[slice]}, 20'd0, 3'(slice), list_head[slice]};

      if (push_request[slice]) begin
        list_index[slice] = push_index[slice];
        list_data[slice]  = push_entry[slice];
      end else if (rewrite_any[slice]) begin
        list_index[slice] = queue_cell[rewrite_index[slice]][0][7:0];
        list_data[slice]  = rewrite_entry[rewrite_index[slice]];
      end else begin
        list_index[slice] = list_head[slice];
        list_data[slice]  = push_entry[slice];
      end
    end
  end

  // Start cell entry with its length
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      rewrite_entry[port] = {queue_parity[port][0], 1'b1, queue_length[port][0], queue_base[port][0]};
    end
  end

  // A rewrite offered in the cycle of its cancel is not recorded, so it
  // never counts as done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_issued    <= '0;
      refill_issued  <= '0;
      rewrite_issued <= '0;
      push_done      <= '0;
      refill_done    <= '0;
      rewrite_done   <= '0;
    end else begin
      push_issued   <= list_valid & push_request;
      refill_issued <= list_valid & ~push_request & ~rewrite_any & refill_request;
      push_done     <= list_valid & push_request & ~drain_now;
      refill_done   <= list_valid & ~push_request & ~rewrite_any & refill_request & ~drain_now;
      for (int port = 0; port < 4; port++) begin
        rewrite_issued[port] <= 1'b0;
        rewrite_done[port]   <= 1'b0;
        for (int slice = 0; slice < 8; slice++) begin
          if (list_valid[slice] && !push_request[slice] && rewrite_grant[slice][port] && !cancel[port][0]) begin
            rewrite_issued[port] <= 1'b1;
            rewrite_done[port]   <= !drain_now[slice];
          end
        end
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
      .freed_valid    (freed_valid && (freed_cell[10:8] == 3'(slice))),
      .freed_index    (freed_cell[7:0]),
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
    bm_len      <= queue_length[send_index][0];
  end

  // LENGTH QUEUE
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      base_in[port]    = write_base[port];
      end_here[port]   = base_in[port][12];
      end_offset[port] = base_in[port][17:13];
      flushed[port]    = base_in[port][11];
      start_here[port] = (start_zero[port] && !end_here[port]) || (end_here[port] && (end_offset[port] != 5'd31) && !flushed[port]);

      pop[port] = front_valid[port] && ((queue_state[port][0] == LENGTH_DONE) || send_grant[port] || rewrite_done[port]);

      for (int slice = 0; slice < 8; slice++) begin
        slice_holding          = stage_holding[slice];
        holding[port][slice]   = slice_holding[port];
        push_wait[port][slice] = holding[port][slice] || (3'(write_cell[port] >> 8) == 3'(slice));
      end

      push[port]        = write_grant[port] && end_here[port];
      push_slot[port]   = (queue_count[port] == 2'd2) || ((queue_count[port] == 2'd1) && !pop[port]);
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

  // The rewrite request is registered to keep the queue state out of the link
  // address and data. An entry pushed into the front is never settled in its
  // first cycle, because its own end cell is still in a stage.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      if (push[port] && !push_slot[port]) begin
        ready_next[port] = 1'b0;
      end else if (pop[port]) begin
        ready_next[port] = (queue_count[port] == 2'd2) && ((queue_wait[port][1] & holding[port]) == 8'd0)
                        && !cancel[port][1] && (queue_state[port][1] == LENGTH_REWRITE);
      end else begin
        ready_next[port] = (queue_count[port] != 2'd0) && ((queue_wait[port][0] & holding[port]) == 8'd0)
                        && !cancel[port][0] && (queue_state[port][0] == LENGTH_REWRITE);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int port = 0; port < 4; port++) begin
        queue_count[port] <= 2'd0;
      end
      rewrite_ready <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        queue_count[port] <= queue_count[port] + 2'(push[port]) - 2'(pop[port]);
      end
      rewrite_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (cancel[port][slot]) begin
          queue_state[port][slot] <= LENGTH_SEND;
        end
      end

      if (pop[port]) begin
        queue_state[port][0]  <= cancel[port][1] ? LENGTH_SEND : queue_state[port][1];
        queue_cell[port][0]   <= queue_cell[port][1];
        queue_base[port][0]   <= queue_base[port][1];
        queue_length[port][0] <= queue_length[port][1];
        queue_parity[port][0] <= queue_parity[port][1];
      end

      if (push[port]) begin
        queue_state[port][push_slot[port]]  <= push_state[port];
        queue_cell[port][push_slot[port]]   <= start_cell[port];
        queue_base[port][push_slot[port]]   <= start_base[port];
        queue_length[port][push_slot[port]] <= push_length[port];
        queue_parity[port][push_slot[port]] <= push_parity[port];
      end
    end
  end

  // A slice bit clears in the first cycle in which that slice holds no cell of
  // the port outside the macros. It is taken from registers only, one cycle
  // after the write, to keep the drain's decode out of the queue. A later cell
  // of the port on the same slice can only delay the clear. The mask is reset
  // because an empty slot must read as settled.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int port = 0; port < 4; port++) begin
        queue_wait[port][0] <= '0;
        queue_wait[port][1] <= '0;
      end
    end else begin
      for (int port = 0; port < 4; port++) begin
        queue_wait[port][0] <= queue_wait[port][0] & holding[port];
        queue_wait[port][1] <= queue_wait[port][1] & holding[port];
        if (pop[port]) begin
          queue_wait[port][0] <= queue_wait[port][1] & holding[port];
          queue_wait[port][1] <= '0;
        end
        if (push[port]) begin
          queue_wait[port][push_slot[port]] <= push_wait[port];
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
        cr_freed[port] <= cr_freed[port] + 12'(freed_valid && (freed_port == 2'(port)));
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
    busy = freed_valid || bm_len_valid || bm_parity_error || (|parity_bad) || (|pool_busy) || (|done_event) || (|push_issued) || (|refill_issued) || (|rewrite_issued);
    for (int port = 0; port < 4; port++) begin
      busy = busy || (queue_count[port] != 2'd0) || (written[port] != cr_freed[port]);
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(dr_take_valid && !bm_complete[dr_take_port]))
        else $error("drain took a snippet of a port with none complete");
      assert (push_done == (push_issued & ~drain_held))
        else $error("push completion out of step with the freed stage");
      assert (refill_done == (refill_issued & ~drain_held))
        else $error("refill completion out of step with the freed stage");
      for (int port = 0; port < 4; port++) begin
        assert (rewrite_done[port] == (rewrite_issued[port] && !drain_held[queue_cell[port][0][10:8]]))
          else $error("rewrite completion out of step with the freed stage");
        assert (rewrite_ready[port] == (front_valid[port] && (queue_state[port][0] == LENGTH_REWRITE)))
          else $error("registered rewrite request out of step with the length queue");
        assert (!(push[port] && queue_count[port] == 2'd2 && !pop[port]))
          else $error("length queue overflow");
        assert (!(write_grant[port] && start_zero[port] && end_here[port] && ((end_offset[port] != 5'd31) || flushed[port])))
          else $error("snippet shorter than 32 bytes");
      end
    end
  end

endmodule
