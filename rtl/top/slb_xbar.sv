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

  input  logic [7:0]          stage_room,       // the slice's stage has a free entry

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
  output logic [7:0][3:0]     slice_pick,       // granted if the stage has room and the port a cell for the next pointer
  output logic [7:0][1:0]     slice_pick_index,
  output logic [3:0]          allocated,        // nxt is held or taken in this cycle
  output logic [3:0][255:0]   port_data,
  output logic [3:0][31:0]    port_link,
  output logic [3:0][7:0]     port_index,

  output logic                busy
);

  // WRITE BUFFERS
  // Two cells a port: the head, which the slices read, and the cell behind it
  logic [255:0]           head_data [4];
  logic [5:0]             head_fill [4];
  logic [3:0]             head_end;
  logic [4:0]             head_offset [4];
  logic [255:0]           second_data [4];
  logic [5:0]             second_fill [4];
  logic [3:0]             second_end;
  logic [4:0]             second_offset [4];
  logic [1:0]             buffer_count [4];
  logic [1:0]             count_next [4];
  logic [3:0]             head_load;
  logic [3:0]             head_from_second;
  logic [3:0]             second_load;
  logic [3:0]             ready;
  logic [3:0]             accept;
  logic [1:0]             count_hold [4];
  logic [1:0]             count_pop [4];

  // CELLS ALLOCATED AHEAD
  logic [10:0]            cur [4];
  logic [10:0]            nxt [4];
  logic [3:0]             nxt_valid;
  logic [2:0]             last_slice [4];  // slice of the latest allocation
  logic [2:0]             aim [4];         // slice of the next allocation, searched last cycle
  logic [10:0]            link_next [4];

  logic [3:0]             candidate;
  logic [7:0]             cur_hot [4];     // cur's slice, one-hot
  logic [3:0]             slice_request [8];
  logic [3:0]             write_winner [8];
  logic [1:0]             winner_index [8];
  logic [3:0]             direct;
  logic [11:0]            direct_length [4];
  logic [17:0]            base [4];
  logic [31:0]            link_entry [4];

  logic [3:0]             want;
  logic [3:0]             aim_ready;
  logic [2:0]             stride [4];
  logic [2:0]             aim_hold [4];    // searched from the latest allocation
  logic [2:0]             aim_step [4];    // searched from the slice taken now
  logic [2:0]             aim_next [4];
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
  // The head of each buffer is a register of its own, so that the words that
  // cross the die to the eight slices leave flops. Under a slot pointer the
  // pointer's 256-bit select sat in front of those wires (R19: the crossbar's
  // write data was the worst path after the corridor). The grant loads the
  // head from the cell behind it or from the port, so the late grant reaches
  // the head's enables beside the buffer, not the slices.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      head_from_second[port] = buffer_count[port] == 2'd2;
      head_load[port]        = write_grant[port] || (accept[port] && buffer_count[port] == 2'd0);
      second_load[port]      = accept[port] && buffer_count[port] == 2'd1;
    end
  end

  // An end cell waits for room in its port's length queue.
  //
  // Requests come from registers beside the arbiters only, because each pick
  // selects 298 bits in a slice stage across the die. A port without a cell
  // for the link's next pointer, or whose slice has no free stage entry, still
  // requests, and its grant is dropped after the arbiter.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      candidate[port] = (buffer_count[port] != 2'd0) && (!head_end[port] || length_room[port]);
      allocated[port] = nxt_valid[port] || commit[port];
      for (int slice = 0; slice < 8; slice++) begin
        slice_request[slice][port] = candidate[port] && cur_hot[port][slice];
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

    assign slice_pick[slice]       = write_winner[slice];
    assign slice_pick_index[slice] = winner_index[slice];
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      write_grant[port] = 1'b0;
      for (int slice = 0; slice < 8; slice++) begin
        write_grant[port] = write_grant[port] || (write_winner[slice][port] && stage_room[slice]);
      end
      write_grant[port] = write_grant[port] && allocated[port];
    end
  end

  // LINK ENTRIES
  // Only a snippet of exactly one whole cell has its length written with the data.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      link_next[port]  = nxt_valid[port] ? nxt[port] : new_cell[port];
      write_cell[port] = cur[port];
      write_fill[port] = head_fill[port];
      base[port]       = {head_offset[port], head_end[port], !head_fill[port][5], link_next[port]};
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
  // The search runs a cycle ahead into aim, so that a take depends on
  // registers only. A port whose nxt is empty takes from its aimed slice and
  // may be granted in the same cycle, with the new cell as the link's next.
  // A slice that ran dry since the search fails the take, and the port
  // searches again.
  //
  // A slice hands out one cell a cycle. A clash goes to the first port from
  // clash_first, which moves on after every cycle with a clash, so no port loses
  // more than three in a row.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      want[port]       = !nxt_valid[port];
      aim_ready[port]  = want[port] && available[aim[port]];
      clash_rank[port] = 2'(port) - clash_first;
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      clash_lost[port] = 1'b0;
      for (int other = 0; other < 4; other++) begin
        if (other != port && aim_ready[other] && aim[other] == aim[port] && clash_rank[other] < clash_rank[port]) begin
          clash_lost[port] = 1'b1;
        end
      end

      commit[port]   = aim_ready[port] && !clash_lost[port];
      new_cell[port] = {aim[port], offer[aim[port]]};
    end
  end

  always_comb begin
    take = '0;
    for (int port = 0; port < 4; port++) begin
      take = take | ({8{commit[port]}} & (8'd1 << aim[port]));
    end
  end

  // Both searches run in parallel, so that the take only selects between them.
  function automatic logic [2:0] search(input logic [2:0] origin, input logic [2:0] jump, input logic [7:0] open_slices);
    logic [2:0] step;
    step = 3'd7;
    for (int offset = 6; offset >= 0; offset--) begin
      if (open_slices[origin + jump * 3'(offset + 1)]) begin
        step = 3'(offset);
      end
    end
    return origin + jump * (step + 3'd1);
  endfunction

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      stride[port]   = 3'(2 * port + 1);
      aim_hold[port] = search(last_slice[port], stride[port], available);
      aim_step[port] = search(aim[port], stride[port], available);
      aim_next[port] = commit[port] ? aim_step[port] : aim_hold[port];
    end
  end

  // PORT STATE
  // Port p starts with cell 0 of slices 2p and 2p+1 allocated.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      count_hold[port] = buffer_count[port] + 2'(accept[port]);
      count_pop[port]  = count_hold[port] - 2'd1;
      count_next[port] = write_grant[port] ? count_pop[port] : count_hold[port];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int port = 0; port < 4; port++) begin
        cur[port]          <= {3'(2 * port), 8'd0};
        cur_hot[port]      <= 8'd1 << (2 * port);
        nxt[port]          <= {3'(2 * port + 1), 8'd0};
        last_slice[port]   <= 3'(2 * port + 1);
        buffer_count[port] <= 2'd0;
      end
      nxt_valid   <= '1;
      clash_first <= 2'd0;
      ready       <= '1;
    end else begin
      if (|(aim_ready & clash_lost)) begin
        clash_first <= clash_first + 2'd1;
      end
      for (int port = 0; port < 4; port++) begin
        if (write_grant[port]) begin
          cur[port] <= link_next[port];
          cur_hot[port] <= 8'd1 << link_next[port][10:8];
        end
        if (commit[port]) begin
          nxt[port]        <= new_cell[port];
          last_slice[port] <= aim[port];
        end
        nxt_valid[port]    <= (nxt_valid[port] || commit[port]) && !write_grant[port];
        buffer_count[port] <= count_next[port];
        ready[port]        <= count_next[port] != 2'd2;
      end
    end
  end

  // These registers need no reset. No port wants a cell in the first cycle
  // and the search runs in every cycle, and a buffer's cells are read only
  // while its count shows them. A grant that empties the buffer loads the
  // port's word, which is then never read.
  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      aim[port] <= aim_next[port];
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (head_load[port]) begin
        head_data[port]   <= head_from_second[port] ? second_data[port] : cw_data[port];
        head_fill[port]   <= head_from_second[port] ? second_fill[port] : cw_fill[port];
        head_end[port]    <= head_from_second[port] ? second_end[port] : cw_end[port];
        head_offset[port] <= head_from_second[port] ? second_offset[port] : cw_end_offset[port];
      end
      if (second_load[port]) begin
        second_data[port]   <= cw_data[port];
        second_fill[port]   <= cw_fill[port];
        second_end[port]    <= cw_end[port];
        second_offset[port] <= cw_end_offset[port];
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
        assert (!(accept[port] && buffer_count[port] == 2'd2))
          else $error("a full write buffer accepted a cell");
        for (int other = 0; other < 4; other++) begin
          assert (!(commit[port] && new_cell[port] == cur[other]))
            else $error("cell allocated twice");
          assert (!(commit[port] && nxt_valid[other] && new_cell[port] == nxt[other]))
            else $error("cell allocated twice");
          assert (!(commit[port] && commit[other] && other != port && new_cell[port] == new_cell[other]))
            else $error("cell allocated twice in one cycle");
          assert (!(other != port && $past(&available) && want[port] && want[other] && last_slice[port] == last_slice[other]
                    && aim[port] == aim[other]))
            else $error("two ports on one slice go for the same slice next, their searches have merged");
        end
      end
    end
  end

endmodule
