// Cell credit of one port: settled cells, the open reservation, the held count and the room for each decision.
module slb_credit (
  input  logic        clk_core,        // ungated
  input  logic        clk_gated,
  input  logic        core_rst_n,

  input  logic [11:0] cfg_quota,
  input  logic [8:0]  cfg_snap_len,
  input  logic [11:0] cr_freed,
  output logic [11:0] cr_held,

  input  logic        reserve_keep,
  input  logic        reserve_cut,
  input  logic        settle_valid,    // the open snippet ended in this cycle
  input  logic [6:0]  settle_cells,    // cells that snippet starts

  output logic        keep_room,
  output logic        cut_room,
  output logic [8:0]  snap_len,        // snap length that cut_room was checked with
  output logic [4:0]  cut_cells,
  output logic        busy
);

  localparam logic [6:0] KEEP_CELLS = 7'd65;

  // CONFIGURATION STAGES
  // These run on the ungated clock so that the first decision after a wake
  // already sees the quota and snap length written while the port slept.
  logic [11:0] quota_stage;
  logic [8:0]  snap_stage;
  logic [4:0]  cells_stage;
  logic [12:0] keep_limit;             // two's complement
  logic [12:0] cut_limit;
  logic [8:0]  snap_limit_stage;
  logic [4:0]  cells_limit_stage;

  always_ff @(posedge clk_core) begin
    quota_stage       <= cfg_quota;
    snap_stage        <= cfg_snap_len;
    cells_stage       <= 5'd1 + 5'(({1'b0, cfg_snap_len} + 10'd46) >> 5);
    keep_limit        <= {1'b0, quota_stage} - 13'd67;
    cut_limit         <= {1'b0, quota_stage} - 13'd2 - {8'd0, cells_stage};
    snap_limit_stage  <= snap_stage;
    cells_limit_stage <= cells_stage;
  end

  // HELD COUNT
  // The open snippet counts with its reservation until it ends, and with the
  // cells it starts from the cycle in which it ends.
  logic [11:0] freed;
  logic [11:0] settled;                // cells started by ended snippets, wrapping
  logic [6:0]  reserved;               // reservation of the open snippet
  logic [6:0]  open_cells;
  logic [11:0] total;
  logic [11:0] held_count;             // held less the two cells allocated ahead
  logic        holding;                // cr_held above 2, kept as a flop for the gate enable

  assign open_cells = settle_valid ? settle_cells : reserved;
  assign total      = settled + {5'd0, open_cells};
  assign held_count = total - freed;

  always_ff @(posedge clk_gated) begin
    freed <= cr_freed;
  end

  always_ff @(posedge clk_gated) begin
    if (!core_rst_n) begin
      settled  <= '0;
      reserved <= '0;
    end else begin
      if (reserve_keep) begin
        reserved <= KEEP_CELLS;
      end else if (reserve_cut) begin
        reserved <= {2'd0, cut_cells};
      end else if (settle_valid) begin
        reserved <= '0;
      end

      if (settle_valid) begin
        settled <= total;
      end
    end
  end

  // ROOM FLAGS
  // The flags see a reservation one cycle after it is made. Every snippet
  // takes at least two slicer cycles, which covers that lag. An ending
  // snippet counts in the flags of its last cycle already, because the next
  // first beat may be decided one cycle later.
  always_ff @(posedge clk_gated) begin
    if (!core_rst_n) begin
      cr_held   <= 12'd2;
      holding   <= 1'b0;
      keep_room <= 1'b0;
      cut_room  <= 1'b0;
    end else begin
      cr_held   <= held_count + 12'd2;
      holding   <= held_count != '0;
      keep_room <= !keep_limit[12] && {1'b0, held_count} <= keep_limit;
      cut_room  <= !cut_limit[12] && {1'b0, held_count} <= cut_limit;
    end
  end

  always_ff @(posedge clk_gated) begin
    snap_len  <= snap_limit_stage;
    cut_cells <= cells_limit_stage;
  end

  assign busy = holding;

  // CREDIT CHECKS
  assert property (@(posedge clk_gated) disable iff (!core_rst_n)
    !((reserve_keep || reserve_cut) && $past(reserve_keep || reserve_cut)))
    else $error("reservations in consecutive cycles");

  assert property (@(posedge clk_gated) disable iff (!core_rst_n)
    !(settle_valid && (reserve_keep || reserve_cut)))
    else $error("snippet ended in the cycle of a reservation");

  assert property (@(posedge clk_gated) disable iff (!core_rst_n)
    !(settle_valid && settle_cells > reserved))
    else $error("snippet started more cells than its slicer reserved");

endmodule
