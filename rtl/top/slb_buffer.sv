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
  input  logic              dr_take_valid,
  input  logic [1:0]        dr_take_port,
  output logic [255:0]      bm_rd_data,
  output logic [31:0]       bm_rd_link,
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
  logic [7:0][3:0]    slice_grant;
  logic [7:0][1:0]    slice_grant_index;
  logic [3:0][255:0]  port_data;
  logic [3:0][31:0]   port_link;
  logic [3:0][7:0]    port_index;
  logic [7:0]         stage_full;
  logic [7:0][1:0]    stage_port;
  logic [7:0][7:0]    stage_index;
  logic [7:0]         stage_write;
  logic [7:0]         slice_waiting;
  logic [7:0][1:0]    waiting_port;
  logic [7:0]         list_valid;
  logic [7:0]         list_write;
  logic [7:0][7:0]    list_index;
  logic [7:0][31:0]   list_data;
  logic [7:0][255:0]  cell_rdata;
  logic [7:0][31:0]   link_rdata;
  logic [2:0]         read_slice;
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
    .dr_rd_valid       (dr_rd_valid),
    .dr_rd_slice       (dr_rd_cell[10:8]),
    .stage_full        (stage_full),
    .slice_waiting     (slice_waiting),
    .write_grant       (write_grant),
    .write_cell        (write_cell),
    .write_base        (write_base),
    .write_fill        (write_fill),
    .start_zero        (start_zero),
    .length_room       (length_room),
    .available         (available),
    .offer             (offer),
    .take              (take),
    .slice_grant       (slice_grant),
    .slice_grant_index (slice_grant_index),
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
    .read_slice        (read_slice),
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
    .stage_full        (stage_full),
    .stage_port        (stage_port),
    .stage_index       (stage_index),
    .stage_write       (stage_write),
    .slice_waiting     (slice_waiting),
    .waiting_port      (waiting_port),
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
  // Each slice decodes the drain's cell itself. That decode and the drain's
  // index are the only late inputs in front of the macro pins.
  slb_slice #(.SLICE(0)) u_slice0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .drain_valid       (dr_rd_valid),
    .drain_cell        (dr_rd_cell),
    .grant             (slice_grant[0]),
    .grant_index       (slice_grant_index[0]),
    .port_data         (port_data),
    .port_link         (port_link),
    .port_index        (port_index),
    .stage_full        (stage_full[0]),
    .stage_port        (stage_port[0]),
    .stage_index       (stage_index[0]),
    .stage_write       (stage_write[0]),
    .waiting           (slice_waiting[0]),
    .waiting_port      (waiting_port[0]),
    .list_valid        (list_valid[0]),
    .list_write        (list_write[0]),
    .list_index        (list_index[0]),
    .list_data         (list_data[0]),
    .cell_rdata        (cell_rdata[0]),
    .link_rdata        (link_rdata[0])
  );

  slb_slice #(.SLICE(1)) u_slice1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .drain_valid       (dr_rd_valid),
    .drain_cell        (dr_rd_cell),
    .grant             (slice_grant[1]),
    .grant_index       (slice_grant_index[1]),
    .port_data         (port_data),
    .port_link         (port_link),
    .port_index        (port_index),
    .stage_full        (stage_full[1]),
    .stage_port        (stage_port[1]),
    .stage_index       (stage_index[1]),
    .stage_write       (stage_write[1]),
    .waiting           (slice_waiting[1]),
    .waiting_port      (waiting_port[1]),
    .list_valid        (list_valid[1]),
    .list_write        (list_write[1]),
    .list_index        (list_index[1]),
    .list_data         (list_data[1]),
    .cell_rdata        (cell_rdata[1]),
    .link_rdata        (link_rdata[1])
  );

  slb_slice #(.SLICE(2)) u_slice2 (
    .clk               (clk),
    .rst_n             (rst_n),
    .drain_valid       (dr_rd_valid),
    .drain_cell        (dr_rd_cell),
    .grant             (slice_grant[2]),
    .grant_index       (slice_grant_index[2]),
    .port_data         (port_data),
    .port_link         (port_link),
    .port_index        (port_index),
    .stage_full        (stage_full[2]),
    .stage_port        (stage_port[2]),
    .stage_index       (stage_index[2]),
    .stage_write       (stage_write[2]),
    .waiting           (slice_waiting[2]),
    .waiting_port      (waiting_port[2]),
    .list_valid        (list_valid[2]),
    .list_write        (list_write[2]),
    .list_index        (list_index[2]),
    .list_data         (list_data[2]),
    .cell_rdata        (cell_rdata[2]),
    .link_rdata        (link_rdata[2])
  );

  slb_slice #(.SLICE(3)) u_slice3 (
    .clk               (clk),
    .rst_n             (rst_n),
    .drain_valid       (dr_rd_valid),
    .drain_cell        (dr_rd_cell),
    .grant             (slice_grant[3]),
    .grant_index       (slice_grant_index[3]),
    .port_data         (port_data),
    .port_link         (port_link),
    .port_index        (port_index),
    .stage_full        (stage_full[3]),
    .stage_port        (stage_port[3]),
    .stage_index       (stage_index[3]),
    .stage_write       (stage_write[3]),
    .waiting           (slice_waiting[3]),
    .waiting_port      (waiting_port[3]),
    .list_valid        (list_valid[3]),
    .list_write        (list_write[3]),
    .list_index        (list_index[3]),
    .list_data         (list_data[3]),
    .cell_rdata        (cell_rdata[3]),
    .link_rdata        (link_rdata[3])
  );

  slb_slice #(.SLICE(4)) u_slice4 (
    .clk               (clk),
    .rst_n             (rst_n),
    .drain_valid       (dr_rd_valid),
    .drain_cell        (dr_rd_cell),
    .grant             (slice_grant[4]),
    .grant_index       (slice_grant_index[4]),
    .port_data         (port_data),
    .port_link         (port_link),
    .port_index        (port_index),
    .stage_full        (stage_full[4]),
    .stage_port        (stage_port[4]),
    .stage_index       (stage_index[4]),
    .stage_write       (stage_write[4]),
    .waiting           (slice_waiting[4]),
    .waiting_port      (waiting_port[4]),
    .list_valid        (list_valid[4]),
    .list_write        (list_write[4]),
    .list_index        (list_index[4]),
    .list_data         (list_data[4]),
    .cell_rdata        (cell_rdata[4]),
    .link_rdata        (link_rdata[4])
  );

  slb_slice #(.SLICE(5)) u_slice5 (
    .clk               (clk),
    .rst_n             (rst_n),
    .drain_valid       (dr_rd_valid),
    .drain_cell        (dr_rd_cell),
    .grant             (slice_grant[5]),
    .grant_index       (slice_grant_index[5]),
    .port_data         (port_data),
    .port_link         (port_link),
    .port_index        (port_index),
    .stage_full        (stage_full[5]),
    .stage_port        (stage_port[5]),
    .stage_index       (stage_index[5]),
    .stage_write       (stage_write[5]),
    .waiting           (slice_waiting[5]),
    .waiting_port      (waiting_port[5]),
    .list_valid        (list_valid[5]),
    .list_write        (list_write[5]),
    .list_index        (list_index[5]),
    .list_data         (list_data[5]),
    .cell_rdata        (cell_rdata[5]),
    .link_rdata        (link_rdata[5])
  );

  slb_slice #(.SLICE(6)) u_slice6 (
    .clk               (clk),
    .rst_n             (rst_n),
    .drain_valid       (dr_rd_valid),
    .drain_cell        (dr_rd_cell),
    .grant             (slice_grant[6]),
    .grant_index       (slice_grant_index[6]),
    .port_data         (port_data),
    .port_link         (port_link),
    .port_index        (port_index),
    .stage_full        (stage_full[6]),
    .stage_port        (stage_port[6]),
    .stage_index       (stage_index[6]),
    .stage_write       (stage_write[6]),
    .waiting           (slice_waiting[6]),
    .waiting_port      (waiting_port[6]),
    .list_valid        (list_valid[6]),
    .list_write        (list_write[6]),
    .list_index        (list_index[6]),
    .list_data         (list_data[6]),
    .cell_rdata        (cell_rdata[6]),
    .link_rdata        (link_rdata[6])
  );

  slb_slice #(.SLICE(7)) u_slice7 (
    .clk               (clk),
    .rst_n             (rst_n),
    .drain_valid       (dr_rd_valid),
    .drain_cell        (dr_rd_cell),
    .grant             (slice_grant[7]),
    .grant_index       (slice_grant_index[7]),
    .port_data         (port_data),
    .port_link         (port_link),
    .port_index        (port_index),
    .stage_full        (stage_full[7]),
    .stage_port        (stage_port[7]),
    .stage_index       (stage_index[7]),
    .stage_write       (stage_write[7]),
    .waiting           (slice_waiting[7]),
    .waiting_port      (waiting_port[7]),
    .list_valid        (list_valid[7]),
    .list_write        (list_write[7]),
    .list_index        (list_index[7]),
    .list_data         (list_data[7]),
    .cell_rdata        (cell_rdata[7]),
    .link_rdata        (link_rdata[7])
  );

  // READ DATA, STRAIGHT FROM THE MACROS
  assign bm_rd_data = cell_rdata[read_slice];
  assign bm_rd_link = link_rdata[read_slice];

  // BUSY
  // Busy is loaded from the work in hand and from the work that arrives at
  // this edge, so that any work left by the last edge that the gate passed
  // keeps the gate open.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bm_busy <= 1'b0;
    end else begin
      bm_busy <= xbar_busy || list_busy || (|stage_full) || (|(cw_valid & cw_ready)) || dr_rd_valid;
    end
  end

endmodule
