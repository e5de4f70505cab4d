// Keep, cut or drop decision at each first beat, payload capture and the snippet trailer.
module slb_slicer (
  input  logic         clk_core,         // ungated
  input  logic         clk_gated,
  input  logic         core_rst_n,

  // RECEIVE FIFO
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [255:0] beat_data,
  input  logic [63:0]  beat_timestamp,
  input  logic         beat_sop,
  input  logic         beat_eop,
  input  logic [4:0]   beat_empty,
  input  logic         beat_error,
  input  logic         rx_abort,

  // CONFIGURATION
  input  logic [1:0]   cfg_port,
  input  logic         cfg_enable,
  input  logic [8:0]   cfg_snap_len,
  input  logic [11:0]  cfg_quota,
  input  logic         cfg_backpressure,

  // CREDIT
  input  logic [11:0]  cr_freed,
  output logic [11:0]  cr_held,

  // PACKER STATE
  input  logic [4:0]   packed_fill,      // bytes in the packer's open cell
  input  logic [6:0]   packed_cells,     // cells started by the snippet's packed chunks

  // CHUNKS TO THE PACKER
  output logic         chunk_valid,
  input  logic         chunk_ready,
  output logic [255:0] chunk_data,
  output logic [5:0]   chunk_count,
  output logic         chunk_end,

  // STATISTICS EVENTS
  output logic         event_packet,
  output logic [5:0]   event_bytes,
  output logic         event_keep,
  output logic         event_cut,
  output logic         event_drop,
  output logic         event_abort,

  output logic         busy
);

  localparam logic [10:0] KEEP_BYTES = 11'd2032;

  // CREDIT
  logic       keep_room;
  logic       cut_room;
  logic [8:0] snap_len;
  logic [4:0] cut_cells;
  logic       reserve_keep;
  logic       reserve_cut;
  logic       settling;
  logic [6:0] settle_cells;
  logic       credit_busy;

  slb_credit u_credit (
    .clk_core      (clk_core),
    .clk_gated     (clk_gated),
    .core_rst_n    (core_rst_n),
    .cfg_quota     (cfg_quota),
    .cfg_snap_len  (cfg_snap_len),
    .cr_freed      (cr_freed),
    .cr_held       (cr_held),
    .reserve_keep  (reserve_keep),
    .reserve_cut   (reserve_cut),
    .settle_valid  (settling),
    .settle_cells  (settle_cells),
    .keep_room     (keep_room),
    .cut_room      (cut_room),
    .snap_len      (snap_len),
    .cut_cells     (cut_cells),
    .busy          (credit_busy)
  );

  // PACKET STATE
  logic         open;
  logic         capture;               // the open packet has a snippet
  logic         keep_mode;
  logic         trailer_due;
  logic         trimmed;               // the decision removed bytes
  logic         mac_error;
  logic [10:0]  room;                  // bytes the snippet may still take
  logic [10:0]  captured;
  logic [15:0]  received;              // saturates
  logic [63:0]  timestamp;
  logic [15:0]  next_sequence;
  logic [15:0]  snippet_sequence;

  // BEAT DECODE
  logic [4:0] last_byte;
  logic [5:0] beat_bytes;

  assign last_byte  = beat_eop ? ~beat_empty : 5'd31;
  assign beat_bytes = {1'b0, last_byte} + 6'd1;

  // ACTIONS
  logic chunk_free;
  logic close_open;
  logic close_now;
  logic send_trailer;
  logic abort_snippet;
  logic beat_take;
  logic start;
  logic extend;

  assign chunk_free = !chunk_valid || chunk_ready;

  // An open packet is closed as aborted by a receive reset or by a new first beat.
  assign close_open    = open && (rx_abort || (beat_valid && beat_sop));
  assign close_now     = chunk_free && close_open;
  assign abort_snippet = close_now && capture;
  assign send_trailer  = chunk_free && trailer_due;

  // The first beat after an aborted snippet waits one cycle, so that its
  // decision sees the room that the snippet settled.
  assign beat_ready = chunk_free && !trailer_due && !close_open && !rx_abort && !settling;
  assign beat_take  = beat_valid && beat_ready;
  assign start      = beat_take && beat_sop;
  assign extend     = beat_take && !beat_sop && open;

  // DECISION
  logic decide_keep;
  logic decide_cut;

  // The enable and the backpressure level come from top registers far away,
  // so they are staged on the ungated clock, as the quota is, before use.
  logic enable_stage;
  logic backpressure_stage;

  always_ff @(posedge clk_core) begin
    enable_stage       <= cfg_enable;
    backpressure_stage <= cfg_backpressure;
  end

  assign decide_keep  = enable_stage && !backpressure_stage && keep_room;
  assign decide_cut   = enable_stage && !decide_keep && cut_room;
  assign reserve_keep = start && decide_keep;
  assign reserve_cut  = start && decide_cut;

  // CAPTURE
  logic        room_covers;
  logic [5:0]  take_bytes;
  logic [5:0]  start_count;
  logic [10:0] room_keep;
  logic [10:0] room_cut;
  logic [16:0] received_sum;
  logic        payload_now;

  assign room_covers = room[10:5] != '0 || room[4:0] > last_byte;
  assign take_bytes  = room_covers ? beat_bytes : {1'b0, room[4:0]};

  // Payloads under 16 bytes are padded with zeros to 16.
  assign start_count = (beat_eop && last_byte < 5'd15) ? 6'd16 : beat_bytes;

  assign room_keep    = KEEP_BYTES - {5'd0, beat_bytes};
  assign room_cut     = {2'd0, snap_len} - {5'd0, beat_bytes};
  assign received_sum = {1'b0, received} + {11'd0, beat_bytes};

  assign payload_now = (start && (decide_keep || decide_cut)) || (extend && capture && room != '0);

  always_ff @(posedge clk_gated) begin
    if (!core_rst_n) begin
      open          <= 1'b0;
      trailer_due   <= 1'b0;
      next_sequence <= '0;
    end else begin
      if (send_trailer) begin
        trailer_due <= 1'b0;
      end
      if (close_now) begin
        open <= 1'b0;
      end
      if (start) begin
        open          <= !beat_eop;
        trailer_due   <= beat_eop && (decide_keep || decide_cut);
        next_sequence <= next_sequence + 16'd1;
      end
      if (extend && beat_eop) begin
        open        <= 1'b0;
        trailer_due <= capture;
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (start) begin
      capture          <= decide_keep || decide_cut;
      keep_mode        <= decide_keep;
      room             <= decide_keep ? room_keep : room_cut;
      captured         <= {5'd0, beat_bytes};
      received         <= {10'd0, beat_bytes};
      trimmed          <= 1'b0;
      timestamp        <= beat_timestamp;
      snippet_sequence <= next_sequence;
      mac_error        <= beat_eop && beat_error;
    end else if (extend) begin
      room      <= room - {5'd0, take_bytes};
      captured  <= captured + {5'd0, take_bytes};
      received  <= received_sum[16] ? 16'hFFFF : received_sum[15:0];
      trimmed   <= trimmed || !room_covers;
      mac_error <= beat_eop && beat_error;
    end
  end

  // TRAILER
  logic [7:0]   flags;
  logic [127:0] trailer;
  logic [255:0] payload;

  assign flags = {4'd0, abort_snippet, mac_error, keep_mode && trimmed, !keep_mode && trimmed};

  assign trailer = {snippet_sequence, flags, 6'd0, cfg_port, 5'd0, captured, received, timestamp};

  always_comb begin
    payload = beat_data;
    for (int index = 0; index < 16; index++) begin
      if (5'(index) > last_byte) begin
        payload[8*index +: 8] = 8'h00;
      end
    end
  end

  // CHUNK OUTPUT
  always_ff @(posedge clk_gated) begin
    if (!core_rst_n) begin
      chunk_valid <= 1'b0;
    end else if (chunk_free) begin
      chunk_valid <= send_trailer || abort_snippet || payload_now;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (chunk_free) begin
      if (send_trailer || abort_snippet) begin
        chunk_data  <= {128'd0, trailer};
        chunk_count <= 6'd16;
        chunk_end   <= 1'b1;
      end else begin
        chunk_data  <= payload;
        chunk_count <= start ? start_count : take_bytes;
        chunk_end   <= 1'b0;
      end
    end
  end

  // SETTLE
  // A snippet settles in the cycle after its last beat or its abort. The
  // packer has then taken every chunk but the one held here and the trailer,
  // so the cells still to start follow from its fill and those bytes.
  logic [5:0] remaining;
  logic [4:0] last_filled;             // byte before the remaining bytes, modulo 32
  logic [6:0] reach;

  always_ff @(posedge clk_gated) begin
    if (!core_rst_n) begin
      settling <= 1'b0;
    end else begin
      settling <= (start && beat_eop && (decide_keep || decide_cut))
                  || (extend && beat_eop && capture) || abort_snippet;
    end
  end

  assign remaining    = (chunk_valid && !chunk_end ? chunk_count : 6'd0) + 6'd16;
  assign last_filled  = packed_fill - 5'd1;
  assign reach        = {2'd0, last_filled} + {1'd0, remaining};
  assign settle_cells = packed_cells + {5'd0, reach[6:5]};

  // EVENTS
  always_ff @(posedge clk_gated) begin
    if (!core_rst_n) begin
      event_packet <= 1'b0;
      event_bytes  <= '0;
      event_keep   <= 1'b0;
      event_cut    <= 1'b0;
      event_drop   <= 1'b0;
      event_abort  <= 1'b0;
    end else begin
      event_packet <= start;
      event_bytes  <= (start || extend) ? beat_bytes : 6'd0;
      event_keep   <= reserve_keep;
      event_cut    <= reserve_cut;
      event_drop   <= start && !decide_keep && !decide_cut;
      event_abort  <= abort_snippet;
    end
  end

  assign busy = open || trailer_due || chunk_valid || credit_busy;

  // SETTLE CHECK
  // The packer's count at the trailer must equal what the snippet settled.
  logic [6:0] settled_cells;

  always_ff @(posedge clk_gated) begin
    if (settling) begin
      settled_cells <= settle_cells;
    end
  end

  assert property (@(posedge clk_gated) disable iff (!core_rst_n)
    !(chunk_valid && chunk_ready && chunk_end
      && packed_cells + {6'd0, packed_fill == '0 || packed_fill > 5'd16}
         != (settling ? settle_cells : settled_cells)))
    else $error("snippet settled a cell count other than the packer's");

endmodule
