// Buffer manager: write crossbar, list manager and the eight buffer slices.
module slb_buffer (
  input  logic              clk,               // bank-gated clk_core
  input  logic              rst_n,
  input  logic              bank_open,         // the gate passes this cycle's closing edge

  // CELL WRITE PORTS
  input  logic [3:0]        cw_valid,
  output logic [3:0]        cw_ready,
  input  logic [3:0][255:0] cw_data,
  input  logic [3:0][5:0]   cw_fill,
  input  logic [3:0]        cw_end,
  input  logic [3:0][4:0]   cw_end_offset,
  output logic [3:0][11:0]  cr_freed,

  // DRAIN
  input  logic              dr_rd_valid,
  input  logic [10:0]       dr_rd_cell,
  input  logic [1:0]        dr_rd_port,
  input  logic              dr_walk_link,      // the read of this cycle, decoded again in each slice
  input  logic              dr_walk_stay,
  input  logic              dr_walk_go,
  input  logic              dr_walk_other,
  input  logic [10:0]       dr_walk_cell,
  input  logic              dr_take_valid,
  input  logic [1:0]        dr_take_port,
  input  logic              dr_fetch_try,      // from registers, yields to the walk's read
  input  logic [10:0]       dr_fetch_cell,
  input  logic              dr_fetch_valid,    // the fetch won its slice
  input  logic [1:0]        dr_fetch_port,
  output logic [255:0]      bm_rd_data,        // cell word of the read two cycles back
  output logic [31:0]       bm_rd_link,
  output logic [255:0]      bm_fetch_data,     // the same for the fetch
  output logic [31:0]       bm_fetch_link,
  output logic [3:0]        bm_complete,
  output logic              bm_len_valid,
  output logic [1:0]        bm_len_port,
  output logic [11:0]       bm_len,

  output logic              bm_busy,
  output logic              bm_parity_error
);

  logic [3:0]         write_grant;
  logic [3:0][10:0]   write_cell;
  logic [3:0][17:0]   write_base;
  logic [3:0][5:0]    write_fill;
  logic [3:0]         start_zero;
  logic [3:0]         length_room;
  logic [7:0]         available;
  logic [7:0][7:0]    offer;
  logic [7:0]         take;
  logic [7:0][3:0]    slice_pick;
  logic [7:0][1:0]    slice_pick_index;
  logic [3:0]         allocated;
  logic [3:0][255:0]  port_data;
  logic [3:0][31:0]   port_link;
  logic [3:0][7:0]    port_index;
  logic [7:0]         stage_room;
  logic [7:0]         stage_busy;
  logic [7:0][3:0]    stage_holding;
  logic [7:0][7:0]    stage_index;
  logic [7:0]         stage_write;
  logic [7:0]         list_valid;
  logic [7:0]         list_write;
  logic [7:0][7:0]    list_index;
  logic [7:0][31:0]   list_data;
  logic [7:0][31:0]   link_rdata;
  logic [7:0][255:0]  read_data;
  logic [7:0][31:0]   read_link;
  logic [7:0]         slice_read;
  logic [7:0]         slice_fetch;
  logic [7:0][255:0]  fetch_data;
  logic [7:0][31:0]   fetch_link;
  logic               xbar_busy;
  logic               list_busy;

  slb_xbar u_xbar (
    .clk               (clk),
    .rst_n             (rst_n),
    .bank_open         (bank_open),
    .cw_valid          (cw_valid),
    .cw_ready          (cw_ready),
    .cw_data           (cw_data),
    .cw_fill           (cw_fill),
    .cw_end            (cw_end),
    .cw_end_offset     (cw_end_offset),
    .stage_room        (stage_room),
    .write_grant       (write_grant),
    .write_cell        (write_cell),
    .write_base        (write_base),
    .write_fill        (write_fill),
    .start_zero        (start_zero),
    .length_room       (length_room),
    .available         (available),
    .offer             (offer),
    .take              (take),
    .slice_pick        (slice_pick),
    .slice_pick_index  (slice_pick_index),
    .allocated         (allocated),
    .port_data         (port_data),
    .port_link         (port_link),
    .port_index        (port_index),
    .busy              (xbar_busy)
  );

  slb_list_mgr u_list_mgr (
    .clk               (clk),
    .rst_n             (rst_n),
    .dr_rd_valid       (dr_rd_valid),
    .dr_rd_cell        (dr_rd_cell),
    .dr_rd_port        (dr_rd_port),
    .dr_take_valid     (dr_take_valid),
    .dr_take_port      (dr_take_port),
    .dr_fetch_valid    (dr_fetch_valid),
    .dr_fetch_cell     (dr_fetch_cell),
    .dr_fetch_port     (dr_fetch_port),
    .cr_freed          (cr_freed),
    .bm_complete       (bm_complete),
    .bm_len_valid      (bm_len_valid),
    .bm_len_port       (bm_len_port),
    .bm_len            (bm_len),
    .bm_parity_error   (bm_parity_error),
    .write_grant       (write_grant),
    .write_cell        (write_cell),
    .write_base        (write_base),
    .write_fill        (write_fill),
    .start_zero        (start_zero),
    .length_room       (length_room),
    .stage_busy        (stage_busy),
    .stage_holding     (stage_holding),
    .stage_index       (stage_index),
    .stage_write       (stage_write),
    .available         (available),
    .offer             (offer),
    .take              (take),
    .list_valid        (list_valid),
    .list_write        (list_write),
    .list_index        (list_index),
    .list_data         (list_data),
    .link_rdata        (link_rdata),
    .busy              (list_busy)
  );

  // SLICES
  // Each slice decodes the drain's read itself, from the link entry and the
  // walk's registered terms. That decode and the drain's index are the only
  // late inputs in front of the macro pins.
  slb_slice #(.SLICE(0)) u_slice0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .read_next         (bm_rd_link[10:0]),
    .read_end          (bm_rd_link[12]),
    .walk_link         (dr_walk_link),
    .walk_stay         (dr_walk_stay),
    .walk_go           (dr_walk_go),
    .walk_other        (dr_walk_other),
    .walk_cell         (dr_walk_cell),
    .drain_select      (slice_read[0]),
    .fetch_try         (dr_fetch_try),
    .fetch_cell        (dr_fetch_cell),
    .fetch_select      (slice_fetch[0]),
    .pick              (slice_pick[0]),
    .pick_index        (slice_pick_index[0]),
    .allocated         (allocated),
    .port_data         (port_data),
    .port_link         (port_link),
    .port_index        (port_index),
    .stage_room        (stage_room[0]),
    .stage_busy        (stage_busy[0]),
    .holding           (stage_holding[0]),
    .stage_index       (stage_index[0]),
    .stage_write       (stage_write[0]),
    .list_valid        (list_valid[0]),
    .list_write        (list_write[0]),
    .list_index        (list_index[0]),
    .list_data         (list_data[0]),
    .link_rdata        (link_rdata[0]),
    .read_data         (read_data[0]),
    .read_link         (read_link[0]),
    .fetch_data        (fetch_data[0]),
    .fetch_link        (fetch_link[0])
  );

  slb_slice #(.SLICE(1)) u_slice1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .read_next         (bm_rd_link[10:0]),
    .read_end          (bm_rd_link[12]),
    .walk_link         (dr_walk_link),
    .walk_stay         (dr_walk_stay),
    .walk_go           (dr_walk_go),
    .walk_other        (dr_walk_other),
    .walk_cell         (dr_walk_cell),
    .drain_select      (slice_read[1]),
    .fetch_try         (dr_fetch_try),
    .fetch_cell        (dr_fetch_cell),
    .fetch_select      (slice_fetch[1]),
    .pick              (slice_pick[1]),
    .pick_index        (slice_pick_index[1]),
    .allocated         (allocated),
    .port_data         (port_data),
    .port_link         (port_link),
    .port_index        (port_index),
    .stage_room        (stage_room[1]),
    .stage_busy        (stage_busy[1]),
    .holding           (stage_holding[1]),
    .stage_index       (stage_index[1]),
    .stage_write       (stage_write[1]),
    .list_valid        (list_valid[1]),
    .list_write        (list_write[1]),
    .list_index        (list_index[1]),
    .list_data         (list_data[1]),
    .link_rdata        (link_rdata[1]),
    .read_data         (read_data[1]),
    .read_link         (read_link[1]),
    .fetch_data        (fetch_data[1]),
    .fetch_link        (fetch_link[1])
  );

  slb_slice #(.SLICE(2)) u_slice2 (
    .clk               (clk),
    .rst_n             (rst_n),
    .read_next         (bm_rd_link[10:0]),
    .read_end          (bm_rd_link[12]),
    .walk_link         (dr_walk_link),
    .walk_stay         (dr_walk_stay),
    .walk_go           (dr_walk_go),
    .walk_other        (dr_walk_other),
    .walk_cell         (dr_walk_cell),
    .drain_select      (slice_read[2]),
    .fetch_try         (dr_fetch_try),
    .fetch_cell        (dr_fetch_cell),
    .fetch_select      (slice_fetch[2]),
    .pick              (slice_pick[2]),
    .pick_index        (slice_pick_index[2]),
    .allocated         (allocated),
    .port_data         (port_data),
    .port_link         (port_link),
    .port_index        (port_index),
    .stage_room        (stage_room[2]),
    .stage_busy        (stage_busy[2]),
    .holding           (stage_holding[2]),
    .stage_index       (stage_index[2]),
    .stage_write       (stage_write[2]),
    .list_valid        (list_valid[2]),
    .list_write        (list_write[2]),
    .list_index        (list_index[2]),
    .list_data         (list_data[2]),
    .link_rdata        (link_rdata[2]),
    .read_data         (read_data[2]),
    .read_link         (read_link[2]),
    .fetch_data        (fetch_data[2]),
    .fetch_link        (fetch_link[2])
  );

  slb_slice #(.SLICE(3)) u_slice3 (
    .clk               (clk),
    .rst_n             (rst_n),
    .read_next         (bm_rd_link[10:0]),
    .read_end          (bm_rd_link[12]),
    .walk_link         (dr_walk_link),
    .walk_stay         (dr_walk_stay),
    .walk_go           (dr_walk_go),
    .walk_other        (dr_walk_other),
    .walk_cell         (dr_walk_cell),
    .drain_select      (slice_read[3]),
    .fetch_try         (dr_fetch_try),
    .fetch_cell        (dr_fetch_cell),
    .fetch_select      (slice_fetch[3]),
    .pick              (slice_pick[3]),
    .pick_index        (slice_pick_index[3]),
    .allocated         (allocated),
    .port_data         (port_data),
    .port_link         (port_link),
    .port_index        (port_index),
    .stage_room        (stage_room[3]),
    .stage_busy        (stage_busy[3]),
    .holding           (stage_holding[3]),
    .stage_index       (stage_index[3]),
    .stage_write       (stage_write[3]),
    .list_valid        (list_valid[3]),
    .list_write        (list_write[3]),
    .list_index        (list_index[3]),
    .list_data         (list_data[3]),
    .link_rdata        (link_rdata[3]),
    .read_data         (read_data[3]),
    .read_link         (read_link[3]),
    .fetch_data        (fetch_data[3]),
    .fetch_link        (fetch_link[3])
  );

  slb_slice #(.SLICE(4)) u_slice4 (
    .clk               (clk),
    .rst_n             (rst_n),
    .read_next         (bm_rd_link[10:0]),
    .read_end          (bm_rd_link[12]),
    .walk_link         (dr_walk_link),
    .walk_stay         (dr_walk_stay),
    .walk_go           (dr_walk_go),
    .walk_other        (dr_walk_other),
    .walk_cell         (dr_walk_cell),
    .drain_select      (slice_read[4]),
    .fetch_try         (dr_fetch_try),
    .fetch_cell        (dr_fetch_cell),
    .fetch_select      (slice_fetch[4]),
    .pick              (slice_pick[4]),
    .pick_index        (slice_pick_index[4]),
    .allocated         (allocated),
    .port_data         (port_data),
    .port_link         (port_link),
    .port_index        (port_index),
    .stage_room        (stage_room[4]),
    .stage_busy        (stage_busy[4]),
    .holding           (stage_holding[4]),
    .stage_index       (stage_index[4]),
    .stage_write       (stage_write[4]),
    .list_valid        (list_valid[4]),
    .list_write        (list_write[4]),
    .list_index        (list_index[4]),
    .list_data         (list_data[4]),
    .link_rdata        (link_rdata[4]),
    .read_data         (read_data[4]),
    .read_link         (read_link[4]),
    .fetch_data        (fetch_data[4]),
    .fetch_link        (fetch_link[4])
  );

  slb_slice #(.SLICE(5)) u_slice5 (
    .clk               (clk),
    .rst_n             (rst_n),
    .read_next         (bm_rd_link[10:0]),
    .read_end          (bm_rd_link[12]),
    .walk_link         (dr_walk_link),
    .walk_stay         (dr_walk_stay),
    .walk_go           (dr_walk_go),
    .walk_other        (dr_walk_other),
    .walk_cell         (dr_walk_cell),
    .drain_select      (slice_read[5]),
    .fetch_try         (dr_fetch_try),
    .fetch_cell        (dr_fetch_cell),
    .fetch_select      (slice_fetch[5]),
    .pick              (slice_pick[5]),
    .pick_index        (slice_pick_index[5]),
    .allocated         (allocated),
    .port_data         (port_data),
    .port_link         (port_link),
    .port_index        (port_index),
    .stage_room        (stage_room[5]),
    .stage_busy        (stage_busy[5]),
    .holding           (stage_holding[5]),
    .stage_index       (stage_index[5]),
    .stage_write       (stage_write[5]),
    .list_valid        (list_valid[5]),
    .list_write        (list_write[5]),
    .list_index        (list_index[5]),
    .list_data         (list_data[5]),
    .link_rdata        (link_rdata[5]),
    .read_data         (read_data[5]),
    .read_link         (read_link[5]),
    .fetch_data        (fetch_data[5]),
    .fetch_link        (fetch_link[5])
  );

  slb_slice #(.SLICE(6)) u_slice6 (
    .clk               (clk),
    .rst_n             (rst_n),
    .read_next         (bm_rd_link[10:0]),
    .read_end          (bm_rd_link[12]),
    .walk_link         (dr_walk_link),
    .walk_stay         (dr_walk_stay),
    .walk_go           (dr_walk_go),
    .walk_other        (dr_walk_other),
    .walk_cell         (dr_walk_cell),
    .drain_select      (slice_read[6]),
    .fetch_try         (dr_fetch_try),
    .fetch_cell        (dr_fetch_cell),
    .fetch_select      (slice_fetch[6]),
    .pick              (slice_pick[6]),
    .pick_index        (slice_pick_index[6]),
    .allocated         (allocated),
    .port_data         (port_data),
    .port_link         (port_link),
    .port_index        (port_index),
    .stage_room        (stage_room[6]),
    .stage_busy        (stage_busy[6]),
    .holding           (stage_holding[6]),
    .stage_index       (stage_index[6]),
    .stage_write       (stage_write[6]),
    .list_valid        (list_valid[6]),
    .list_write        (list_write[6]),
    .list_index        (list_index[6]),
    .list_data         (list_data[6]),
    .link_rdata        (link_rdata[6]),
    .read_data         (read_data[6]),
    .read_link         (read_link[6]),
    .fetch_data        (fetch_data[6]),
    .fetch_link        (fetch_link[6])
  );

  slb_slice #(.SLICE(7)) u_slice7 (
    .clk               (clk),
    .rst_n             (rst_n),
    .read_next         (bm_rd_link[10:0]),
    .read_end          (bm_rd_link[12]),
    .walk_link         (dr_walk_link),
    .walk_stay         (dr_walk_stay),
    .walk_go           (dr_walk_go),
    .walk_other        (dr_walk_other),
    .walk_cell         (dr_walk_cell),
    .drain_select      (slice_read[7]),
    .fetch_try         (dr_fetch_try),
    .fetch_cell        (dr_fetch_cell),
    .fetch_select      (slice_fetch[7]),
    .pick              (slice_pick[7]),
    .pick_index        (slice_pick_index[7]),
    .allocated         (allocated),
    .port_data         (port_data),
    .port_link         (port_link),
    .port_index        (port_index),
    .stage_room        (stage_room[7]),
    .stage_busy        (stage_busy[7]),
    .holding           (stage_holding[7]),
    .stage_index       (stage_index[7]),
    .stage_write       (stage_write[7]),
    .list_valid        (list_valid[7]),
    .list_write        (list_write[7]),
    .list_index        (list_index[7]),
    .list_data         (list_data[7]),
    .link_rdata        (link_rdata[7]),
    .read_data         (read_data[7]),
    .read_link         (read_link[7]),
    .fetch_data        (fetch_data[7]),
    .fetch_link        (fetch_link[7])
  );

  // READ DATA
  // Each bank registers the cell word of its two slices beside the macros, so
  // that the wires across the die to the drain start at flops and the drain
  // takes the word one cycle after the link entry. The link entry is not
  // registered, because the list walk follows it in the next cycle. The fetch
  // has a return path of its own, built the same way.
  logic [3:0][255:0] bank_read_data;
  logic [3:0][255:0] bank_fetch_data;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read_data[bank] <= read_data[2 * bank] | read_data[2 * bank + 1];
      bank_fetch_data[bank] <= fetch_data[2 * bank] | fetch_data[2 * bank + 1];
    end
  end

  always_comb begin
    bm_rd_data = '0;
    bm_rd_link = '0;
    bm_fetch_data = '0;
    bm_fetch_link = '0;
    for (int bank = 0; bank < 4; bank++) begin
      bm_rd_data = bm_rd_data | bank_read_data[bank];
      bm_fetch_data = bm_fetch_data | bank_fetch_data[bank];
    end
    for (int slice = 0; slice < 8; slice++) begin
      bm_rd_link = bm_rd_link | read_link[slice];
      bm_fetch_link = bm_fetch_link | fetch_link[slice];
    end
  end

  // BUSY
  // Busy is loaded from the work in hand and from the work that arrives at
  // this edge, so that any work left by the last edge that the gate passed
  // keeps the gate open.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bm_busy <= 1'b0;
    end else begin
      bm_busy <= xbar_busy || list_busy || (|stage_busy) || (|(cw_valid & cw_ready)) || dr_rd_valid || dr_fetch_valid;
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      for (int slice = 0; slice < 8; slice++) begin
        assert (slice_read[slice] == (dr_rd_valid && (dr_rd_cell[10:8] == 3'(slice))))
          else $error("slice decode of the drain read differs from the drain's own");
        assert (slice_fetch[slice] == (dr_fetch_valid && (dr_fetch_cell[10:8] == 3'(slice))))
          else $error("slice decode of the drain fetch differs from the drain's own");
        assert (!(slice_read[slice] && slice_fetch[slice]))
          else $error("drain read and fetch own one slice");
      end
    end
  end

endmodule
