// Receive FIFO from rx_clk into the core, with its reset handshake and the port gate enable.
module slb_rx_fifo #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 328
) (
  // RECEIVE SIDE
  input  logic             rx_clk,
  input  logic             rx_rst_n,
  input  logic             rx_valid,
  output logic             rx_ready,
  input  logic [WIDTH-1:0] rx_word,

  // CORE SIDE
  input  logic             clk_core,     // ungated
  input  logic             clk_gated,
  input  logic             rst_core_n,   // raw pin
  input  logic             core_rst_n,   // synchronised on clk_core
  input  logic             test_mode,
  output logic             beat_valid,
  input  logic             beat_ready,
  output logic [WIDTH-1:0] beat_word,
  output logic             rx_abort,
  output logic             full_seen,

  // PORT GATE
  input  logic             hold_awake,
  output logic             gate_enable
);

  // POINTER CODE
  // Pointers are Johnson coded (2 * DEPTH states, one bit changes per step), so
  // they cross like Gray pointers at any depth. Full is one pointer equal to the
  // complement of the other.
  function automatic logic [DEPTH-1:0] advance(input logic [DEPTH-1:0] pointer);
    return {pointer[DEPTH-2:0], ~pointer[DEPTH-1]};
  endfunction

  function automatic logic [DEPTH-1:0] slot_select(input logic [DEPTH-1:0] pointer);
    logic [DEPTH-1:0] select;
    select[0] = ~(pointer[0] ^ pointer[DEPTH-1]);
    for (int slot = 1; slot < DEPTH; slot++) begin
      select[slot] = pointer[slot-1] ^ pointer[slot];
    end
    return select;
  endfunction

  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_pointer;
  logic             fifo_rst_req;
  logic             fifo_rst_ack;

  // RECEIVE RESETS
  logic rx_rst_sync_n;
  logic core_rst_rx_n;

  slb_reset_sync u_rx_reset (
    .clk        (rx_clk),
    .rst_n      (rx_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rx_rst_sync_n)
  );

  slb_reset_sync u_core_reset_rx (
    .clk        (rx_clk),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_rx_n)
  );

  // RECEIVE HANDSHAKE
  logic             ack_rx;
  logic [DEPTH-1:0] read_pointer_rx;
  logic             write_open;

  slb_sync u_ack_sync (
    .clk (rx_clk),
    .d   (fifo_rst_ack),
    .q   (ack_rx)
  );

  slb_sync #(.WIDTH(DEPTH)) u_read_pointer_sync (
    .clk (rx_clk),
    .d   (read_pointer),
    .q   (read_pointer_rx)
  );

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_sync_n || !core_rst_rx_n) begin
      fifo_rst_req <= 1'b1;
    end else if (ack_rx) begin
      fifo_rst_req <= 1'b0;
    end
    write_open <= !fifo_rst_req && !ack_rx;
  end

  // WRITE
  logic             full;
  logic             write;
  logic [DEPTH-1:0] write_select;
  logic [WIDTH-1:0] storage [DEPTH];

  assign full = write_pointer == ~read_pointer_rx;

  // Both synchronised resets take rx_ready down at once, ahead of any edge.
  assign rx_ready = write_open && rx_rst_sync_n && core_rst_rx_n && !full;

  assign write = rx_valid && rx_ready;
  assign write_select = slot_select(write_pointer);

  always_ff @(posedge rx_clk) begin
    if (fifo_rst_req && ack_rx) begin
      write_pointer <= '0;
    end else if (write) begin
      write_pointer <= advance(write_pointer);
    end
  end

  always_ff @(posedge rx_clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (write && write_select[slot]) begin
        storage[slot] <= rx_word;
      end
    end
  end

  // CORE HANDSHAKE
  logic [DEPTH-1:0] write_pointer_core;
  logic             req_sync;
  logic             req_delay;
  logic             req_core;
  logic             req_seen;

  slb_sync #(.WIDTH(DEPTH)) u_write_pointer_sync (
    .clk (clk_core),
    .d   (write_pointer),
    .q   (write_pointer_core)
  );

  slb_sync u_req_sync (
    .clk (clk_core),
    .d   (fifo_rst_req),
    .q   (req_sync)
  );

  // The request is delayed two more cycles so that the write pointer's jump
  // to zero has settled in its synchroniser before the read side resumes.
  always_ff @(posedge clk_core) begin
    req_delay <= req_sync;
    req_core  <= req_delay;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      fifo_rst_ack <= 1'b1;
      req_seen     <= 1'b0;
    end else if (req_core) begin
      fifo_rst_ack <= 1'b1;
      req_seen     <= 1'b1;
    end else if (req_seen) begin
      fifo_rst_ack <= 1'b0;
      req_seen     <= 1'b0;
    end
  end

  assign rx_abort = fifo_rst_ack;

  // POINTER COMPARE
  logic not_empty;
  logic two_or_more;

  always_ff @(posedge clk_core) begin
    not_empty   <= !fifo_rst_ack && write_pointer_core != read_pointer;
    two_or_more <= !fifo_rst_ack && write_pointer_core != read_pointer
                   && write_pointer_core != advance(read_pointer);
    full_seen   <= !fifo_rst_ack && write_pointer_core == ~read_pointer;
  end

  // GATE ENABLE
  // The pointer compare feeds the enable register directly, in the same cycle
  // as not_empty, so that the gate opens on the edge that makes the first read.
  always_ff @(posedge clk_core) begin
    gate_enable <= hold_awake || (!fifo_rst_ack && write_pointer_core != read_pointer) || beat_valid
                   || req_core || fifo_rst_ack || !core_rst_n;
  end

  // READ
  // The compare registers trail the read pointer by one cycle, so right after
  // a read the next entry is taken only when two were seen.
  logic             read_last;
  logic             available;
  logic             load;
  logic [WIDTH-1:0] read_word;
  logic [DEPTH-1:0] read_select;

  assign available = read_last ? two_or_more : not_empty;
  assign load = available && (!beat_valid || beat_ready);
  assign read_select = slot_select(read_pointer);

  always_comb begin
    read_word = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      read_word = read_word | (storage[slot] & {WIDTH{read_select[slot]}});
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!core_rst_n || fifo_rst_ack) begin
      read_pointer <= '0;
      read_last    <= 1'b0;
      beat_valid   <= 1'b0;
    end else begin
      read_last <= load;
      if (load) begin
        read_pointer <= advance(read_pointer);
        beat_valid   <= 1'b1;
      end else if (beat_ready) begin
        beat_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (load) begin
      beat_word <= read_word;
    end
  end

  // WAKE LATENCY CHECK
  // The raw pointers show the first write into a sleeping FIFO at the next
  // core edge, less than one cycle after it. A read within the six edges that
  // follow keeps the wake under seven core cycles.
  assert property (@(posedge clk_core) disable iff (!core_rst_n || fifo_rst_ack)
    !$past(!gate_enable && write_pointer != read_pointer && $past(write_pointer == read_pointer), 6)
    || (gate_enable && load) || $past(gate_enable && load, 1) || $past(gate_enable && load, 2)
    || $past(gate_enable && load, 3) || $past(gate_enable && load, 4) || $past(gate_enable && load, 5))
    else $error("receive FIFO wake took more than seven core cycles");

endmodule
