module slb_mac_source
  import slb_ref_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  output logic         rx_valid,
  input  logic         rx_ready,
  output logic         rx_sop,
  output logic         rx_eop,
  output logic [4:0]   rx_empty,
  output logic         rx_error,
  output logic [255:0] rx_data,
  output logic [63:0]  rx_timestamp
);

  // A beat is held until taken. While rx_rst_n is low the beat stays offered,
  // so that a ready output that does not fall at once shows as a handshake.
  localparam realtime FIFO_WINDOW_NS = 24.0;

  mac_request_t request;
  byte unsigned data[];
  longint unsigned timestamp = 0;
  int beat = 0;
  int beats_to_send = 0;
  int gap = 0;
  int open_bytes = 0;
  int ordinal = 0;
  bit loaded = 1'b0;
  bit in_reset = 1'b1;
  slb_packet current = null;

  // NEXT REQUEST
  function automatic bit fetch(output mac_request_t next);
    if (mac_queue[PORT].size() > 0) begin
      next = mac_queue[PORT].pop_front();
      return 1'b1;
    end
    if (stream_on[PORT]) begin
      next.length = stream_min[PORT] + int'($urandom_range(stream_max[PORT] - stream_min[PORT]));
      next.gap = stream_gap[PORT];
      next.error = 1'b0;
      next.abort_beats = 0;
      next.stray = 1'b0;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void load(bit skip_gap);
    mac_request_t next;
    loaded = fetch(next);
    source_busy[PORT] = loaded;
    if (!loaded) return;
    request = next;
    data = new[request.length];
    foreach (data[k]) data[k] = 8'($urandom);
    ordinal++;
    timestamp = {24'($urandom), 8'(PORT), 32'(ordinal)};
    beat = 0;
    beats_to_send = (request.length + BEAT_BYTES - 1) / BEAT_BYTES;
    if (request.abort_beats > 0 && request.abort_beats < beats_to_send) begin
      beats_to_send = request.abort_beats;
    end
    if (request.stray) beats_to_send = 1;
    gap = skip_gap ? 0 : request.gap;
  endfunction

  // BEAT ON THE WIRE
  task automatic present();
    logic [255:0] word;
    bit last;
    int remaining;
    if (!loaded || gap > 0) begin
      rx_valid <= 1'b0;
      rx_sop <= 1'b0;
      rx_eop <= 1'b0;
      rx_empty <= 5'd0;
      rx_error <= 1'b0;
      rx_data <= {8{$urandom}};
      rx_timestamp <= {$urandom, $urandom};
      return;
    end
    for (int k = 0; k < BEAT_BYTES; k++) begin
      int index = beat * BEAT_BYTES + k;
      word[8 * k +: 8] = (index < data.size()) ? data[index] : 8'($urandom);
    end
    remaining = request.length - beat * BEAT_BYTES;
    last = (beat == beats_to_send - 1) && (request.abort_beats == 0 || request.stray);
    if (request.stray) last = 1'($urandom);
    rx_valid <= 1'b1;
    rx_sop <= (beat == 0) && !request.stray;
    rx_eop <= last;
    rx_empty <= (last && !request.stray && remaining < BEAT_BYTES) ? 5'(BEAT_BYTES - remaining) : 5'd0;
    rx_error <= last ? request.error : (request.abort_beats > 0 ? 1'b0 : 1'($urandom));
    rx_data <= word;
    rx_timestamp <= (beat == 0) ? timestamp : {$urandom, $urandom};
  endtask

  // HANDSHAKE
  task automatic accept();
    int remaining = request.length - beat * BEAT_BYTES;
    int bytes = (remaining < BEAT_BYTES) ? remaining : BEAT_BYTES;
    if (!request.stray) begin
      if (beat == 0) begin
        current = scoreboard.open_packet(PORT, data, timestamp, request.error, request.abort_beats);
        open_bytes = 0;
      end
      open_bytes += bytes;
      if (beat == beats_to_send - 1 && current != null) begin
        scoreboard.close_packet(current);
        current = null;
      end
    end
    beat++;
    if (beat == beats_to_send) load(1'b0);
  endtask

  initial begin
    rx_valid = 1'b0;
    rx_sop = 1'b0;
    rx_eop = 1'b0;
    rx_empty = 5'd0;
    rx_error = 1'b0;
    rx_data = '0;
    rx_timestamp = '0;
  end

  always @(posedge rx_clk or negedge rx_rst_n or posedge rx_rst_n) begin
    if (!rx_rst_n) begin
      if (!in_reset) begin
        in_reset <= 1'b1;
        if (current != null) begin
          scoreboard.receive_reset(PORT, FIFO_WINDOW_NS, open_bytes);
          current = null;
        end else begin
          scoreboard.receive_reset(PORT, FIFO_WINDOW_NS, 0);
        end
      end
    end else if (in_reset) begin
      // release: a new packet is offered at once
      in_reset <= 1'b0;
      current = null;
      load(1'b1);
      present();
    end else begin
      if (rx_valid && rx_ready) begin
        accept();
      end else if (!loaded) begin
        load(1'b0);
      end else if (gap > 0) begin
        gap--;
      end
      present();
    end
  end

endmodule
