// Drain: merges complete snippets into frames of up to 2 KB and sends them on egress.
module slb_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bank_open,

  // BUFFER MANAGER
  output logic         dr_rd_valid,
  output logic [10:0]  dr_rd_cell,
  output logic [1:0]   dr_rd_port,
  output logic         dr_take_valid,
  output logic [1:0]   dr_take_port,
  output logic         dr_walk_link,
  output logic         dr_walk_stay,
  output logic         dr_walk_go,
  output logic         dr_walk_other,
  output logic [10:0]  dr_walk_cell,
  output logic         dr_fetch_try,
  output logic [10:0]  dr_fetch_cell,
  output logic         dr_fetch_valid,
  output logic [1:0]   dr_fetch_port,
  input  logic [255:0] bm_rd_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  bm_rd_link,         // bit 31 is parity, checked by the buffer manager
  input  logic [31:0]  bm_fetch_link,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0] bm_fetch_data,
  input  logic [3:0]   bm_complete,
  input  logic         bm_len_valid,
  input  logic [1:0]   bm_len_port,
  input  logic [11:0]  bm_len,

  // EGRESS
  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [255:0] eg_data,
  output logic         eg_last,
  output logic [4:0]   eg_empty,

  // REGISTERS AND CLOCK GATE
  input  logic [15:0]  cfg_bp_cycles,
  output logic         backpressure,
  output logic [31:0]  frames,
  output logic         dr_busy
);

  // LINK ENTRY
  logic [10:0] link_next;
  logic        link_flushed;
  logic        link_end;
  logic [4:0]  link_offset;
  logic [11:0] link_length;
  logic        link_length_valid;

  assign link_next = bm_rd_link[10:0];
  assign link_flushed = bm_rd_link[11];
  assign link_end = bm_rd_link[12];
  assign link_offset = bm_rd_link[17:13];
  assign link_length = bm_rd_link[29:18];
  assign link_length_valid = bm_rd_link[30];

  // FETCHED LINK ENTRY
  logic [10:0] fetch_next;
  logic        fetch_flushed;
  logic        fetch_end;
  logic [4:0]  fetch_offset;
  logic [11:0] fetch_length;
  logic        fetch_length_valid;

  assign fetch_next = bm_fetch_link[10:0];
  assign fetch_flushed = bm_fetch_link[11];
  assign fetch_end = bm_fetch_link[12];
  assign fetch_offset = bm_fetch_link[17:13];
  assign fetch_length = bm_fetch_link[29:18];
  assign fetch_length_valid = bm_fetch_link[30];

  // LIST WALK
  logic        item_read;
  logic [1:0]  item_port;
  logic        item_first;
  logic        item_prefix;
  logic [4:0]  item_start;
  logic [11:0] item_length;
  logic        item_close;
  logic        insert_valid;
  logic [1:0]  insert_port;
  logic        insert_prefix;
  logic [4:0]  insert_start;
  logic [11:0] insert_length;
  logic        insert_close;
  logic        insert_end;
  logic        insert_flushed;
  logic [4:0]  insert_offset;
  logic [255:0] insert_data;
  logic [2:0]  queue_count;
  logic        walk_busy;

  slb_drain_walk u_walk (
    .clk               (clk),
    .rst_n             (rst_n),
    .bank_open         (bank_open),
    .dr_rd_valid       (dr_rd_valid),
    .dr_rd_cell        (dr_rd_cell),
    .dr_rd_port        (dr_rd_port),
    .dr_take_valid     (dr_take_valid),
    .dr_take_port      (dr_take_port),
    .dr_walk_link      (dr_walk_link),
    .dr_walk_stay      (dr_walk_stay),
    .dr_walk_go        (dr_walk_go),
    .dr_walk_other     (dr_walk_other),
    .dr_walk_cell      (dr_walk_cell),
    .dr_fetch_try      (dr_fetch_try),
    .dr_fetch_cell     (dr_fetch_cell),
    .dr_fetch_valid    (dr_fetch_valid),
    .dr_fetch_port     (dr_fetch_port),
    .link_next         (link_next),
    .link_flushed      (link_flushed),
    .link_end          (link_end),
    .link_offset       (link_offset),
    .link_length       (link_length),
    .link_length_valid (link_length_valid),
    .bm_complete       (bm_complete),
    .bm_len_valid      (bm_len_valid),
    .bm_len_port       (bm_len_port),
    .bm_len            (bm_len),
    .fetch_next        (fetch_next),
    .fetch_flushed     (fetch_flushed),
    .fetch_end         (fetch_end),
    .fetch_offset      (fetch_offset),
    .fetch_length      (fetch_length),
    .fetch_length_valid (fetch_length_valid),
    .fetch_data        (bm_fetch_data),
    .queue_count       (queue_count),
    .item_read         (item_read),
    .item_port         (item_port),
    .item_first        (item_first),
    .item_prefix       (item_prefix),
    .item_start        (item_start),
    .item_length       (item_length),
    .item_close        (item_close),
    .insert_valid      (insert_valid),
    .insert_port       (insert_port),
    .insert_prefix     (insert_prefix),
    .insert_start      (insert_start),
    .insert_length     (insert_length),
    .insert_close      (insert_close),
    .insert_end        (insert_end),
    .insert_flushed    (insert_flushed),
    .insert_offset     (insert_offset),
    .insert_data       (insert_data),
    .walk_busy         (walk_busy)
  );

  // CELL QUEUE
  logic [1:0]   pop;
  logic [255:0] place_head_data;
  logic [255:0] place_next_data;
  logic [1:0]   head_port;
  logic         head_prefix;
  logic [4:0]   head_start;
  logic [5:0]   head_bytes;
  logic         head_save;
  logic         head_close;
  logic         head_break;
  logic [1:0]   next_port;
  logic         next_prefix;
  logic [4:0]   next_start;
  logic [5:0]   next_pair;
  logic         next_save;
  logic         next_close;
  logic         next_break;
  logic         next_bypass;
  logic         third_break;

  slb_drain_queue u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .item_read       (item_read),
    .item_port       (item_port),
    .item_first      (item_first),
    .item_prefix     (item_prefix),
    .item_start      (item_start),
    .item_length     (item_length),
    .item_close      (item_close),
    .bm_rd_data      (bm_rd_data),
    .link_flushed    (link_flushed),
    .link_end        (link_end),
    .link_offset     (link_offset),
    .link_length     (link_length),
    .insert_valid    (insert_valid),
    .insert_port     (insert_port),
    .insert_prefix   (insert_prefix),
    .insert_start    (insert_start),
    .insert_length   (insert_length),
    .insert_close    (insert_close),
    .insert_end      (insert_end),
    .insert_flushed  (insert_flushed),
    .insert_offset   (insert_offset),
    .insert_data     (insert_data),
    .count           (queue_count),
    .pop             (pop),
    .place_head_data (place_head_data),
    .place_next_data (place_next_data),
    .head_port       (head_port),
    .head_prefix     (head_prefix),
    .head_start      (head_start),
    .head_bytes      (head_bytes),
    .head_save       (head_save),
    .head_close      (head_close),
    .head_break      (head_break),
    .next_port       (next_port),
    .next_prefix     (next_prefix),
    .next_start      (next_start),
    .next_pair       (next_pair),
    .next_save       (next_save),
    .next_close      (next_close),
    .next_break      (next_break),
    .next_bypass     (next_bypass),
    .third_break     (third_break)
  );

  // FRAME BUILD
  logic            write_valid;
  logic            write_bank;
  logic [5:0]      write_address;
  logic [255:0]    write_data;
  logic [1:0]      frame_full;
  logic [1:0][5:0] frame_last_beat;
  logic [1:0][4:0] frame_empty;
  logic [1:0]      release_bank;
  logic            frame_open;

  slb_drain_build u_build (
    .clk             (clk),
    .rst_n           (rst_n),
    .count           (queue_count),
    .place_head_data (place_head_data),
    .head_port       (head_port),
    .head_prefix     (head_prefix),
    .head_start      (head_start),
    .head_bytes      (head_bytes),
    .head_save       (head_save),
    .head_close      (head_close),
    .head_break      (head_break),
    .place_next_data (place_next_data),
    .next_port       (next_port),
    .next_prefix     (next_prefix),
    .next_start      (next_start),
    .next_pair       (next_pair),
    .next_save       (next_save),
    .next_close      (next_close),
    .next_break      (next_break),
    .next_bypass     (next_bypass),
    .third_break     (third_break),
    .pop             (pop),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_address   (write_address),
    .write_data      (write_data),
    .frame_full      (frame_full),
    .frame_last_beat (frame_last_beat),
    .frame_empty     (frame_empty),
    .release_bank    (release_bank),
    .frame_open      (frame_open)
  );

  // FRAME SEND
  logic       read_valid;
  logic       read_bank;
  logic [5:0] read_address;
  logic [1:0] skid_count;
  logic       beat_valid;
  logic       beat_bank;
  logic       beat_last;
  logic [4:0] beat_empty;

  slb_drain_send u_send (
    .clk             (clk),
    .rst_n           (rst_n),
    .frame_full      (frame_full),
    .frame_last_beat (frame_last_beat),
    .frame_empty     (frame_empty),
    .read_valid      (read_valid),
    .read_bank       (read_bank),
    .read_address    (read_address),
    .release_bank    (release_bank),
    .skid_count      (skid_count),
    .beat_valid      (beat_valid),
    .beat_bank       (beat_bank),
    .beat_last       (beat_last),
    .beat_empty      (beat_empty)
  );

  // FRAME BANKS
  // A bank is written only while it holds no complete frame and read only while it does,
  // so the builder and the sender never meet on one bank. The address select uses that rule
  // instead of the write enable, which keeps the builder's decision off the address pins.
  logic [1:0]   bank_write;
  logic [1:0]   bank_enable;
  logic [5:0]   bank_address [2];
  logic [255:0] bank_read_data [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_write[bank] = write_valid && (write_bank == 1'(bank));
      bank_enable[bank] = bank_write[bank] || (read_valid && (read_bank == 1'(bank)));
      bank_address[bank] = ((write_bank == 1'(bank)) && !frame_full[bank]) ? write_address : read_address;
    end
  end

  slb_ram_frame u_frame0 (
    .clk          (clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (write_data),
    .read_data    (bank_read_data[0])
  );

  slb_ram_frame u_frame1 (
    .clk          (clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (write_data),
    .read_data    (bank_read_data[1])
  );

  // EGRESS
  slb_egress_skid u_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (beat_valid),
    .in_data  (beat_bank ? bank_read_data[1] : bank_read_data[0]),
    .in_last  (beat_last),
    .in_empty (beat_empty),
    .count    (skid_count),
    .eg_valid (eg_valid),
    .eg_ready (eg_ready),
    .eg_data  (eg_data),
    .eg_last  (eg_last),
    .eg_empty (eg_empty)
  );

  // FRAME COUNT
  // The count is split into bytes, and the carry into each byte comes from registers, to keep
  // the increments short.
  logic       frame_taken;
  logic [2:0] byte_full;                    // that byte of frames is all ones
  logic [3:0] byte_carry;

  assign byte_carry[0] = frame_taken;
  assign byte_carry[1] = frame_taken && byte_full[0];
  assign byte_carry[2] = frame_taken && byte_full[0] && byte_full[1];
  assign byte_carry[3] = frame_taken && byte_full[0] && byte_full[1] && byte_full[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_taken <= 1'b0;
      byte_full <= 3'b000;
      frames <= 32'd0;
    end else begin
      frame_taken <= eg_valid && eg_ready && eg_last;
      for (int index = 0; index < 4; index++) begin
        frames[8*index +: 8] <= frames[8*index +: 8] + {7'd0, byte_carry[index]};
      end
      for (int index = 0; index < 3; index++) begin
        byte_full[index] <= byte_carry[index] ? (frames[8*index +: 8] == 8'hfe) : (frames[8*index +: 8] == 8'hff);
      end
    end
  end

  // BACKPRESSURE
  logic [15:0] ready_low_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_low_cycles <= 16'd0;
      backpressure <= 1'b0;
    end else begin
      if (eg_ready) begin
        ready_low_cycles <= 16'd0;
      end else if (ready_low_cycles != 16'hffff) begin
        ready_low_cycles <= ready_low_cycles + 16'd1;
      end
      backpressure <= ((cfg_bp_cycles != 16'd0) && (ready_low_cycles >= cfg_bp_cycles)) || (&frame_full);
    end
  end

  // ACTIVITY
  // A waiting residue and a nonzero low-ready count keep the gate open, because a length
  // pulse and the rise of eg_ready must not arrive while the drain clock is stopped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dr_busy <= 1'b0;
    end else begin
      dr_busy <= (|bm_complete) || walk_busy || (queue_count != 3'd0) || frame_open || (|frame_full)
                 || read_valid || beat_valid || (skid_count != 2'd0) || (ready_low_cycles != 16'd0);
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      one_use_per_bank: assert (!(write_valid && read_valid && (write_bank == read_bank)))
        else $error("frame bank read and written in one cycle");
    end
  end

endmodule
