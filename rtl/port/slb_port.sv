// Port partition: receive FIFO, slicer, packer, cell queue and statistics behind one clock gate.
module slb_port #(
  parameter int RX_FIFO_DEPTH = 8            // 6 to 8
) (
  // CLOCK AND RESET
  input  logic         clk_core,
  input  logic         rst_core_n,

  // MAC RECEIVE
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [4:0]   rx_empty,
  input  logic         rx_error,
  input  logic [255:0] rx_data,
  input  logic [63:0]  rx_timestamp,

  // CELL WRITE
  output logic         cw_valid,
  input  logic         cw_ready,
  output logic [255:0] cw_data,
  output logic [5:0]   cw_fill,
  output logic         cw_end,
  output logic [4:0]   cw_end_offset,

  // CREDIT
  input  logic [11:0]  cr_freed,
  output logic [11:0]  cr_held,

  // CONFIGURATION
  input  logic [1:0]   cfg_port,
  input  logic         cfg_enable,
  input  logic [8:0]   cfg_snap_len,
  input  logic [11:0]  cfg_quota,
  input  logic [7:0]   cfg_flush_cycles,
  input  logic         cfg_backpressure,

  // STATISTICS
  input  logic         st_valid,
  output logic         st_ready,
  input  logic [2:0]   st_sel,
  output logic         st_rvalid,
  output logic [31:0]  st_rdata,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,              // chains are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out
);

  assign scan_out = '0;

  // CORE RESET AND GATE
  logic core_rst_n;
  logic gate_enable;
  logic clk_gated;
  logic hold_awake;

  slb_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  slb_clock_gate u_gate (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_gated)
  );

  // The gate enable stays high through a core reset, so a request is taken
  // only once the statistics have left it.
  assign st_ready = gate_enable && core_rst_n;

  // RECEIVE FIFO
  logic         beat_valid;
  logic         beat_ready;
  logic [255:0] beat_data;
  logic [63:0]  beat_timestamp;
  logic         beat_sop;
  logic         beat_eop;
  logic [4:0]   beat_empty;
  logic         beat_error;
  logic         rx_abort;
  logic         fifo_full_seen;

  slb_rx_fifo #(
    .DEPTH (RX_FIFO_DEPTH),
    .WIDTH (328)
  ) u_fifo (
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_rst_n),
    .rx_valid    (rx_valid),
    .rx_ready    (rx_ready),
    .rx_word     ({rx_error, rx_empty, rx_eop, rx_sop, rx_timestamp, rx_data}),
    .clk_core    (clk_core),
    .clk_gated   (clk_gated),
    .rst_core_n  (rst_core_n),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_word   ({beat_error, beat_empty, beat_eop, beat_sop, beat_timestamp, beat_data}),
    .rx_abort    (rx_abort),
    .full_seen   (fifo_full_seen),
    .hold_awake  (hold_awake),
    .gate_enable (gate_enable)
  );

  // SLICER
  logic         chunk_valid;
  logic         chunk_ready;
  logic [255:0] chunk_data;
  logic [5:0]   chunk_count;
  logic         chunk_end;
  logic [4:0]   packed_fill;
  logic [6:0]   packed_cells;
  logic         event_packet;
  logic [5:0]   event_bytes;
  logic         event_keep;
  logic         event_cut;
  logic         event_drop;
  logic         event_abort;
  logic         slicer_busy;

  slb_slicer u_slicer (
    .clk_core         (clk_core),
    .clk_gated        (clk_gated),
    .core_rst_n       (core_rst_n),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .beat_timestamp   (beat_timestamp),
    .beat_sop         (beat_sop),
    .beat_eop         (beat_eop),
    .beat_empty       (beat_empty),
    .beat_error       (beat_error),
    .rx_abort         (rx_abort),
    .cfg_port         (cfg_port),
    .cfg_enable       (cfg_enable),
    .cfg_snap_len     (cfg_snap_len),
    .cfg_quota        (cfg_quota),
    .cfg_backpressure (cfg_backpressure),
    .cr_freed         (cr_freed),
    .cr_held          (cr_held),
    .packed_fill      (packed_fill),
    .packed_cells     (packed_cells),
    .chunk_valid      (chunk_valid),
    .chunk_ready      (chunk_ready),
    .chunk_data       (chunk_data),
    .chunk_count      (chunk_count),
    .chunk_end        (chunk_end),
    .event_packet     (event_packet),
    .event_bytes      (event_bytes),
    .event_keep       (event_keep),
    .event_cut        (event_cut),
    .event_drop       (event_drop),
    .event_abort      (event_abort),
    .busy             (slicer_busy)
  );

  // PACKER
  logic         cell_valid;
  logic         cell_ready;
  logic [255:0] cell_data;
  logic [5:0]   cell_fill;
  logic         cell_end;
  logic [4:0]   cell_end_offset;
  logic         packer_busy;

  slb_packer u_packer (
    .clk_gated        (clk_gated),
    .core_rst_n       (core_rst_n),
    .cfg_flush_cycles (cfg_flush_cycles),
    .chunk_valid      (chunk_valid),
    .chunk_ready      (chunk_ready),
    .chunk_data       (chunk_data),
    .chunk_count      (chunk_count),
    .chunk_end        (chunk_end),
    .packed_fill      (packed_fill),
    .packed_cells     (packed_cells),
    .cell_valid       (cell_valid),
    .cell_ready       (cell_ready),
    .cell_data        (cell_data),
    .cell_fill        (cell_fill),
    .cell_end         (cell_end),
    .cell_end_offset  (cell_end_offset),
    .busy             (packer_busy)
  );

  // CELL QUEUE
  logic queue_busy;

  slb_cell_queue #(
    .CELLS (2)
  ) u_queue (
    .clk_gated       (clk_gated),
    .core_rst_n      (core_rst_n),
    .push_valid      (cell_valid),
    .push_ready      (cell_ready),
    .push_data       (cell_data),
    .push_fill       (cell_fill),
    .push_end        (cell_end),
    .push_end_offset (cell_end_offset),
    .cw_valid        (cw_valid),
    .cw_ready        (cw_ready),
    .cw_data         (cw_data),
    .cw_fill         (cw_fill),
    .cw_end          (cw_end),
    .cw_end_offset   (cw_end_offset),
    .busy            (queue_busy)
  );

  // STATISTICS
  slb_port_stats u_stats (
    .clk_gated       (clk_gated),
    .core_rst_n      (core_rst_n),
    .event_packet    (event_packet),
    .event_bytes     (event_bytes),
    .event_keep      (event_keep),
    .event_cut       (event_cut),
    .event_drop      (event_drop),
    .event_abort     (event_abort),
    .event_fifo_full (fifo_full_seen),
    .st_valid        (st_valid),
    .st_ready        (st_ready),
    .st_sel          (st_sel),
    .st_rvalid       (st_rvalid),
    .st_rdata        (st_rdata)
  );

  // WAKE TERMS
  assign hold_awake = slicer_busy || packer_busy || queue_busy || st_valid;

endmodule
