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

  logic [7:0]         drain_select;
  logic [3:0]         write_grant;
  logic [3:0][10:0]   write_cell;
  logic [3:0][17:0]   write_base;
  logic [3:0][5:0]    write_fill;
  logic [3:0]         start_zero;
  logic [3:0]         length_room;
  logic [7:0]         available;
  logic [7:0][7:0]    offer;
  logic [7:0]         take;
  logic [7:0]         slice_write_valid;
  logic [7:0][7:0]    slice_write_index;
  logic [7:0][255:0]  slice_write_data;
  logic [7:0][31:0]   slice_write_link;
  logic [7:0]         list_valid;
  logic [7:0]         list_write;
  logic [7:0][7:0]    list_index;
  logic [7:0][31:0]   list_data;
  logic [7:0][255:0]  cell_rdata;
  logic [7:0][31:0]   link_rdata;
  logic [2:0]         read_slice;
  logic               xbar_busy;
  logic               list_busy;

  // DRAIN SLICE DECODE
  // This decode sits on the drain's one-cycle list walk and steers every
  // slice's address, write enable and chip enable. Nothing else waits on it.
  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      drain_select[slice] = dr_rd_valid && (dr_rd_cell[10:8] == 3'(slice));
    end
  end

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
    .drain_select      (drain_select),
    .write_grant       (write_grant),
    .write_cell        (write_cell),
    .write_base        (write_base),
    .write_fill        (write_fill),
    .start_zero        (start_zero),
    .length_room       (length_room),
    .available         (available),
    .offer             (offer),
    .take              (take),
    .slice_write_valid (slice_write_valid),
    .slice_write_index (slice_write_index),
    .slice_write_data  (slice_write_data),
    .slice_write_link  (slice_write_link),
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
    .drain_select      (drain_select),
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
    .slice_write_valid (slice_write_valid),
    .slice_write_index (slice_write_index),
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
  slb_slice u_slice0 (
    .clk          (clk),
    .drain_select (drain_select[0]),
    .drain_index  (dr_rd_cell[7:0]),
    .write_valid  (slice_write_valid[0]),
    .write_index  (slice_write_index[0]),
    .write_data   (slice_write_data[0]),
    .write_link   (slice_write_link[0]),
    .list_valid   (list_valid[0]),
    .list_write   (list_write[0]),
    .list_index   (list_index[0]),
    .list_data    (list_data[0]),
    .cell_rdata   (cell_rdata[0]),
    .link_rdata   (link_rdata[0])
  );

  slb_slice u_slice1 (
    .clk          (clk),
    .drain_select (drain_select[1]),
    .drain_index  (dr_rd_cell[7:0]),
    .write_valid  (slice_write_valid[1]),
    .write_index  (slice_write_index[1]),
    .write_data   (slice_write_data[1]),
    .write_link   (slice_write_link[1]),
    .list_valid   (list_valid[1]),
    .list_write   (list_write[1]),
    .list_index   (list_index[1]),
    .list_data    (list_data[1]),
    .cell_rdata   (cell_rdata[1]),
    .link_rdata   (link_rdata[1])
  );

  slb_slice u_slice2 (
    .clk          (clk),
    .drain_select (drain_select[2]),
    .drain_index  (dr_rd_cell[7:0]),
    .write_valid  (slice_write_valid[2]),
    .write_index  (slice_write_index[2]),
    .write_data   (slice_write_data[2]),
    .write_link   (slice_write_link[2]),
    .list_valid   (list_valid[2]),
    .list_write   (list_write[2]),
    .list_index   (list_index[2]),
    .list_data    (list_data[2]),
    .cell_rdata   (cell_rdata[2]),
    .link_rdata   (link_rdata[2])
  );

  slb_slice u_slice3 (
    .clk          (clk),
    .drain_select (drain_select[3]),
    .drain_index  (dr_rd_cell[7:0]),
    .write_valid  (slice_write_valid[3]),
    .write_index  (slice_write_index[3]),
    .write_data   (slice_write_data[3]),
    .write_link   (slice_write_link[3]),
    .list_valid   (list_valid[3]),
    .list_write   (list_write[3]),
    .list_index   (list_index[3]),
    .list_data    (list_data[3]),
    .cell_rdata   (cell_rdata[3]),
    .link_rdata   (link_rdata[3])
  );

  slb_slice u_slice4 (
    .clk          (clk),
    .drain_select (drain_select[4]),
    .drain_index  (dr_rd_cell[7:0]),
    .write_valid  (slice_write_valid[4]),
    .write_index  (slice_write_index[4]),
    .write_data   (slice_write_data[4]),
    .write_link   (slice_write_link[4]),
    .list_valid   (list_valid[4]),
    .list_write   (list_write[4]),
    .list_index   (list_index[4]),
    .list_data    (list_data[4]),
    .cell_rdata   (cell_rdata[4]),
    .link_rdata   (link_rdata[4])
  );

  slb_slice u_slice5 (
    .clk          (clk),
    .drain_select (drain_select[5]),
    .drain_index  (dr_rd_cell[7:0]),
    .write_valid  (slice_write_valid[5]),
    .write_index  (slice_write_index[5]),
    .write_data   (slice_write_data[5]),
    .write_link   (slice_write_link[5]),
    .list_valid   (list_valid[5]),
    .list_write   (list_write[5]),
    .list_index   (list_index[5]),
    .list_data    (list_data[5]),
    .cell_rdata   (cell_rdata[5]),
    .link_rdata   (link_rdata[5])
  );

  slb_slice u_slice6 (
    .clk          (clk),
    .drain_select (drain_select[6]),
    .drain_index  (dr_rd_cell[7:0]),
    .write_valid  (slice_write_valid[6]),
    .write_index  (slice_write_index[6]),
    .write_data   (slice_write_data[6]),
    .write_link   (slice_write_link[6]),
    .list_valid   (list_valid[6]),
    .list_write   (list_write[6]),
    .list_index   (list_index[6]),
    .list_data    (list_data[6]),
    .cell_rdata   (cell_rdata[6]),
    .link_rdata   (link_rdata[6])
  );

  slb_slice u_slice7 (
    .clk          (clk),
    .drain_select (drain_select[7]),
    .drain_index  (dr_rd_cell[7:0]),
    .write_valid  (slice_write_valid[7]),
    .write_index  (slice_write_index[7]),
    .write_data   (slice_write_data[7]),
    .write_link   (slice_write_link[7]),
    .list_valid   (list_valid[7]),
    .list_write   (list_write[7]),
    .list_index   (list_index[7]),
    .list_data    (list_data[7]),
    .cell_rdata   (cell_rdata[7]),
    .link_rdata   (link_rdata[7])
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
      bm_busy <= xbar_busy || list_busy || (|(cw_valid & cw_ready)) || dr_rd_valid;
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(|(slice_write_valid & list_valid)))
        else $error("slice given a cell write and link work together");
    end
  end

endmodule
