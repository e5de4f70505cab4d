// Frame builder: packs queue items into 32-byte beats of the filling frame bank.
module slb_drain_build (
  input  logic           clk,
  input  logic           rst_n,

  // QUEUE HEAD
  input  logic           head_valid,
  input  logic           head_marker,
  input  logic           head_first,
  input  logic [5:0]     head_bytes,
  input  logic [11:0]    head_length,
  input  logic [255:0]   head_data,
  output logic           pop,

  // FRAME BANKS
  output logic           write_valid,
  output logic           write_bank,
  output logic [5:0]     write_address,
  output logic [255:0]   write_data,
  output logic [1:0]     frame_full,        // complete frame, not yet read out
  output logic [1:0][5:0] frame_last_beat,
  output logic [1:0][4:0] frame_empty,
  input  logic [1:0]     release_bank,      // last beat of that bank read for sending

  output logic           frame_open
);

  // FRAME STATE
  logic [11:0]  fill;                       // bytes in the frame, at most 2048
  logic [11:0]  room;                       // 2048 - fill
  logic [255:0] partial;                    // bytes of the unfinished beat, at their own positions
  logic         build_bank;
  logic [4:0]   offset;

  assign offset = fill[4:0];

  // DECISION
  // A snippet is known to fit only once its length is at the head. One that does not fit
  // closes the frame first and stays in the queue for the next frame.
  logic        late_close;
  logic        close_request;
  logic        place;
  logic        beat_complete;
  logic [11:0] fill_after;
  logic        close_full;
  logic        close;

  assign late_close = head_valid && !head_marker && head_first && (head_length > room);
  assign close_request = head_valid && (head_marker || late_close) && frame_open;
  assign place = head_valid && !head_marker && !late_close && !frame_full[build_bank];
  assign beat_complete = ({1'b0, offset} + head_bytes) > 6'd31;
  assign fill_after = fill + {6'd0, head_bytes};
  assign close_full = place && (fill_after == 12'd2048);
  assign close = close_request || close_full;
  assign pop = place || (head_valid && head_marker);

  // BYTE ROTATOR
  logic [255:0] rotated;
  logic [31:0]  keep;

  always_comb begin
    rotated = head_data;
    for (int level = 0; level < 5; level++) begin
      if (offset[level]) begin
        rotated = (rotated << (8 << level)) | (rotated >> (256 - (8 << level)));
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      keep[index] = 5'(index) < offset;
    end
  end

  // Bytes past the end of a frame are sent as zero.
  always_comb begin
    for (int index = 0; index < 32; index++) begin
      if (keep[index]) begin
        write_data[8*index +: 8] = partial[8*index +: 8];
      end else if (close_request) begin
        write_data[8*index +: 8] = 8'h00;
      end else begin
        write_data[8*index +: 8] = rotated[8*index +: 8];
      end
    end
  end

  assign write_valid = (place && beat_complete) || (close_request && (offset != 5'd0));
  assign write_bank = build_bank;
  assign write_address = fill[10:5];

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (place) begin
      partial <= beat_complete ? rotated : write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 12'd0;
      room <= 12'd2048;
      frame_open <= 1'b0;
      build_bank <= 1'b0;
    end else if (close) begin
      fill <= 12'd0;
      room <= 12'd2048;
      frame_open <= 1'b0;
      build_bank <= !build_bank;
    end else if (place) begin
      fill <= fill_after;
      room <= room - {6'd0, head_bytes};
      frame_open <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (!rst_n) begin
        frame_full[bank] <= 1'b0;
      end else if (close && (build_bank == 1'(bank))) begin
        frame_full[bank] <= 1'b1;
      end else if (release_bank[bank]) begin
        frame_full[bank] <= 1'b0;
      end
    end
  end

  logic [5:0] last_beat;

  assign last_beat = fill[10:5] - {5'd0, offset == 5'd0};

  always_ff @(posedge clk) begin
    if (close) begin
      frame_last_beat[build_bank] <= close_full ? 6'd63 : last_beat;
      frame_empty[build_bank] <= close_full ? 5'd0 : 5'd0 - offset;
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      frame_limit: assert (!place || (fill_after <= 12'd2048))
        else $error("frame above 2048 bytes");
      build_bank_free: assert (!(write_valid || close) || !frame_full[build_bank])
        else $error("frame bank written while it holds a complete frame");
    end
  end

endmodule
