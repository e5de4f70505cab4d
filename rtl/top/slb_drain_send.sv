// Frame sender: reads complete frames out of the banks into the egress skid buffer.
module slb_drain_send (
  input  logic            clk,
  input  logic            rst_n,

  // FRAME BANKS
  input  logic [1:0]      frame_full,
  input  logic [1:0][5:0] frame_last_beat,
  input  logic [1:0][4:0] frame_empty,
  output logic            read_valid,
  output logic            read_bank,
  output logic [5:0]      read_address,
  output logic [1:0]      release_bank,

  // SKID BUFFER
  input  logic [1:0]      skid_count,
  output logic            beat_valid,       // read issued last cycle, data on the bank output now
  output logic            beat_bank,
  output logic            beat_last,
  output logic [4:0]      beat_empty
);

  logic       send_bank;
  logic [5:0] beat_index;
  logic       credit;
  logic       last;

  // The skid buffer holds three beats, enough for one taken every cycle although it reports
  // a take only through its registers.
  assign credit = ({1'b0, skid_count} + {2'b00, beat_valid}) <= 3'd2;
  assign read_valid = frame_full[send_bank] && credit;
  assign read_bank = send_bank;
  assign read_address = beat_index;
  assign last = beat_index == frame_last_beat[send_bank];
  assign release_bank = (read_valid && last) ? (2'b01 << send_bank) : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_bank <= 1'b0;
      beat_index <= 6'd0;
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= read_valid;
      if (read_valid) begin
        beat_index <= last ? 6'd0 : beat_index + 6'd1;
        if (last) begin
          send_bank <= !send_bank;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_bank <= send_bank;
    beat_last <= last;
    beat_empty <= last ? frame_empty[send_bank] : 5'd0;
  end

endmodule
