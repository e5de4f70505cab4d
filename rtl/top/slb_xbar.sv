// Per-port write buffers, cells allocated ahead and slice arbitration.
module slb_xbar (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                bank_open,

  // CELL WRITE PORTS
  input  logic [3:0]          cw_valid,
  output logic [3:0]          cw_ready,
  input  logic [3:0][255:0]   cw_data,
  input  logic [3:0][5:0]     cw_fill,
  input  logic [3:0]          cw_end,
  input  logic [3:0][4:0]     cw_end_offset,

  input  logic [7:0]          slice_waiting,    // a granted cell waits for the slice's stage
  input  logic [7:0]          transfer,
  input  logic [7:0][1:0]     transfer_port,

  // LIST MANAGER
  output logic [3:0]          write_grant,
  output logic [3:0][10:0]    write_cell,
  output logic [3:0][17:0]    write_base,
  output logic [3:0][5:0]     write_fill,
  input  logic [3:0]          start_zero,
  input  logic [3:0]          length_room,
  input  logic [7:0]          available,
  input  logic [7:0][7:0]     offer,
  output logic [7:0]          take,

  // SLICE WRITE STAGES
  output logic [7:0][3:0]     slice_grant,
  output logic [7:0][1:0]     slice_grant_index,
  output logic [3:0][255:0]   port_data,
  output logic [3:0][31:0]    port_link,
  output logic [3:0][7:0]     port_index,

  output logic                busy
);

  // WRITE BUFFERS
  logic [255:0]           buffer_data [4][2];
  logic [5:0]             buffer_fill [4][2];
  logic                   buffer_end [4][2];
  logic [4:0]             buffer_offset [4][2];
  logic [1:0]             buffer_count [4];
  logic [1:0]             count_next [4];
  logic [3:0]             read_slot;
  logic [3:0]             write_slot;
  logic [255:0]           head_data [4];
  logic [5:0]             head_fill [4];
  logic [3:0]             head_end;
  logic [4:0]             head_offset [4];
  logic [3:0]             ready;
  logic [3:0]             accept;
  logic [3:0]             pop;             // the head cell has entered a stage
  logic [3:0]             port_wait;       // granted, head cell not yet in its stage

  // CELLS ALLOCATED AHEAD
  logic [10:0]            cur [4];
  logic [10:0]            nxt [4];
  logic [3:0]             nxt_valid;
  logic [2:0]             last_slice [4];  // slice of the latest allocation

  logic [3:0]             candidate;
  logic [2:0]             cur_slice [4];
  logic [3:0]             slice_request [8];
  logic [3:0]             write_winner [8];
  logic [1:0]             winner_index [8];
  logic [3:0]             direct;
  logic [11:0]            direct_length [4];
  logic [17:0]            base [4];
  logic [31:0]            link_entry [4];

  logic [3:0]             want;
  logic [2:0]             stride [4];
  logic [7:0]             ordered [4];     // slices in the port's search order
  logic [2:0]             step [4];
  logic [2:0]             target_index [4];
  logic [7:0]             target [4];
  logic [1:0]             clash_first;     // port that wins the next clash
  logic [1:0]             clash_rank [4];
  logic [3:0]             clash_lost;
  logic [3:0]             commit;
  logic [10:0]            new_cell [4];

  // ACCEPT
  // Ready is a register, qualified only by the gate enable and the reset.
  assign cw_ready = {4{bank_open && rst_n}} & ready;
  assign accept   = cw_valid & cw_ready;

  // WRITE CANDIDATES
  // The buffers are read and written through slot pointers, so that the late
  // grant moves a pointer rather than 268 bits of each buffer.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      head_data[port]   = buffer_data[port][read_slot[port]];
      head_fill[port]   = buffer_fill[port][read_slot[port]];
      head_end[port]    = buffer_end[port][read_slot[port]];
      head_offset[port] = buffer_offset[port][read_slot[port]];
    end
  end

  // An end cell waits for room in its port's length queue. A port whose last
  // granted cell is still in its buffer waits for that cell to leave.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      candidate[port] = (buffer_count[port] != 2'd0) && nxt_valid[port] && !port_wait[port] && (!head_end[port] || length_room[port]);
      cur_slice[port] = cur[port][10:8];
      for (int slice = 0; slice < 8; slice++) begin
        slice_request[slice][port] = candidate[port] && !slice_waiting[slice] && (cur_slice[port] == 3'(slice));
      end
    end
  end

  // SLICE ARBITRATION
  // Every grant loads a stage, so the drain takes no part here.
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    slb_round_robin u_write_arbiter (
      .clk         (clk),
      .rst_n       (rst_n),
      .request     (slice_request[slice]),
      .advance     (|slice_request[slice]),
      .grant       (write_winner[slice]),
      .grant_index (winner_index[slice])
    );

    assign slice_grant[slice]       = write_winner[slice];
    assign slice_grant_index[slice] = winner_index[slice];
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      write_grant[port] = 1'b0;
      pop[port]         = 1'b0;
      for (int slice = 0; slice < 8; slice++) begin
        write_grant[port] = write_grant[port] || write_winner[slice][port];
        pop[port]         = pop[port] || (transfer[slice] && (transfer_port[slice] == 2'(port)));
      end
    end
  end

  // LINK ENTRIES
  // Only a snippet of exactly one whole cell has its length written with the data.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      write_cell[port] = cur[port];
      write_fill[port] = head_fill[port];
      base[port]       = {head_offset[port], head_end[port], !head_fill[port][5], nxt[port]};
      write_base[port] = base[port];

      direct[port]        = start_zero[port] && head_end[port];
      direct_length[port] = direct[port] ? 12'(head_offset[port]) + 12'd1 : 12'd0;
      link_entry[port]    = {^{direct[port], direct_length[port], base[port]}, direct[port], direct_length[port], base[port]};

      port_data[port]  = head_data[port];
      port_link[port]  = link_entry[port];
      port_index[port] = cur[port][7:0];
    end
  end

  // ALLOCATION
  // Each port takes the first slice with a cell available, stepping from its
  // latest slice by its own odd stride (2p + 1), so that two ports that meet on
  // a slice head for different slices next. With one stride for all ports a
  // clash loser fell in behind the winner and shared every later slice with it,
  // which starved the higher port at line rate.
  //
  // A slice hands out one cell a cycle. A clash goes to the first port from
  // clash_first, which moves on after every cycle with a clash, so no port loses
  // more than three in a row.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      want[port]   = !nxt_valid[port] || write_grant[port];
      stride[port] = 3'(2 * port + 1);
      for (int offset = 0; offset < 8; offset++) begin
        ordered[port][offset] = available[last_slice[port] + stride[port] * 3'(offset + 1)];
      end
      step[port] = 3'd0;
      for (int offset = 7; offset >= 0; offset--) begin
        if (ordered[port][offset]) begin
          step[port] = 3'(offset);
        end
      end
      target_index[port] = last_slice[port] + stride[port] * (step[port] + 3'd1);
      target[port]       = (|available) ? (8'd1 << target_index[port]) : 8'd0;
      clash_rank[port]   = 2'(port) - clash_first;
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      clash_lost[port] = 1'b0;
      for (int other = 0; other < 4; other++) begin
        if (other != port && want[other] && target_index[other] == target_index[port]
            && clash_rank[other] < clash_rank[port]) begin
          clash_lost[port] = 1'b1;
        end
      end

      commit[port]    = want[port] && (|available) && !clash_lost[port];
      new_cell[port]  = {target_index[port], offer[target_index[port]]};
    end
  end

  always_comb begin
    take = '0;
    for (int port = 0; port < 4; port++) begin
      take = take | ({8{commit[port]}} & target[port]);
    end
  end

  // PORT STATE
  // Port p starts with cell 0 of slices 2p and 2p+1 allocated.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      count_next[port] = buffer_count[port] + 2'(accept[port]) - 2'(pop[port]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int port = 0; port < 4; port++) begin
        cur[port]          <= {3'(2 * port), 8'd0};
        nxt[port]          <= {3'(2 * port + 1), 8'd0};
        last_slice[port]   <= 3'(2 * port + 1);
        buffer_count[port] <= 2'd0;
      end
      nxt_valid   <= '1;
      port_wait   <= '0;
      clash_first <= 2'd0;
      ready       <= '1;
      read_slot   <= '0;
      write_slot  <= '0;
    end else begin
      if (|(want & clash_lost)) begin
        clash_first <= clash_first + 2'd1;
      end
      for (int port = 0; port < 4; port++) begin
        if (write_grant[port]) begin
          cur[port] <= nxt[port];
        end
        if (commit[port]) begin
          nxt[port]        <= new_cell[port];
          nxt_valid[port]  <= 1'b1;
          last_slice[port] <= target_index[port];
        end else if (write_grant[port]) begin
          nxt_valid[port] <= 1'b0;
        end
        buffer_count[port] <= count_next[port];
        ready[port]        <= (count_next[port] != 2'd2) && length_room[port];
        read_slot[port]    <= read_slot[port] ^ pop[port];
        port_wait[port]    <= (port_wait[port] || write_grant[port]) && !pop[port];
        write_slot[port]   <= write_slot[port] ^ accept[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (accept[port]) begin
        buffer_data[port][write_slot[port]]   <= cw_data[port];
        buffer_fill[port][write_slot[port]]   <= cw_fill[port];
        buffer_end[port][write_slot[port]]    <= cw_end[port];
        buffer_offset[port][write_slot[port]] <= cw_end_offset[port];
      end
    end
  end

  always_comb begin
    busy = !(&nxt_valid);
    for (int port = 0; port < 4; port++) begin
      busy = busy || (buffer_count[port] != 2'd0);
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      for (int port = 0; port < 4; port++) begin
        assert (!(pop[port] && !port_wait[port] && !write_grant[port]))
          else $error("cell left a write buffer without a grant");
        for (int other = 0; other < 4; other++) begin
          assert (!(commit[port] && new_cell[port] == cur[other]))
            else $error("cell allocated twice");
          assert (!(commit[port] && nxt_valid[other] && new_cell[port] == nxt[other]))
            else $error("cell allocated twice");
          assert (!(commit[port] && commit[other] && other != port && new_cell[port] == new_cell[other]))
            else $error("cell allocated twice in one cycle");
          assert (!(other != port && (&available) && want[port] && want[other] && last_slice[port] == last_slice[other]
                    && target_index[port] == target_index[other]))
            else $error("two ports on one slice go for the same slice next, their searches have merged");
        end
      end
    end
  end

endmodule
