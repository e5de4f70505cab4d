// Free cells of one slice: never-used counter, cell cache and free list.
module slb_free_pool (
  input  logic       clk,
  input  logic       rst_n,

  // ALLOCATION
  output logic       available,
  output logic [7:0] offer,
  input  logic       take,

  // CELL FREED BY THE DRAIN
  input  logic       freed_valid,
  input  logic [7:0] freed_index,

  // FREE LIST WORK ON THE LINK RAM
  output logic       push_request,
  output logic [7:0] push_index,
  output logic       refill_request,
  output logic [7:0] list_head,
  output logic       refill_wait,    // link RAM read data of a refill is due this cycle
  input  logic       push_done,
  input  logic       refill_done,
  input  logic [7:0] link_next,

  // WRITE OF THIS SLICE, FOR CHECKS ONLY
  input  logic       write_done,
  input  logic [7:0] write_index,

  output logic       busy
);

  logic [8:0] fresh;               // next never-used cell, 256 when all are used
  logic [7:0] entry [8];
  logic [2:0] front;
  logic [3:0] count;               // cells held in entry, 0 to 8
  logic [8:0] list_count;

  logic       cache_ready;
  logic       pop_front;
  logic       append;
  logic [7:0] append_index;
  logic [2:0] back;
  logic [2:0] write_slot;

  // OFFER
  // Cached cells go first, then never-used ones, and the free list only
  // through the cache.
  assign cache_ready = count != 4'd0;
  assign available   = cache_ready || !fresh[8];
  assign offer       = cache_ready ? entry[front] : fresh[7:0];

  // LINK WORK REQUESTS
  // Entries beyond four are pushed to the free list from the back, and the
  // cache is refilled below two once the never-used cells are gone.
  assign back           = front + count[2:0] - 3'd1;
  assign push_index     = entry[back];
  assign push_request   = (count > 4'd4) && !refill_wait;
  assign refill_request = (count < 4'd2) && fresh[8] && (list_count != 9'd0) && !refill_wait && !freed_valid;

  // A refill appends the old head at once; the new head is read back next cycle.
  assign pop_front    = take && cache_ready;
  assign append       = freed_valid || refill_done;
  assign append_index = freed_valid ? freed_index : list_head;
  assign write_slot   = front + count[2:0] - 3'(push_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 9'd1;
      front <= 3'd0;
      count <= 4'd0;
    end else begin
      if (take && !cache_ready) begin
        fresh <= fresh + 9'd1;
      end
      if (pop_front) begin
        front <= front + 3'd1;
      end
      count <= count + 4'(append) - 4'(pop_front) - 4'(push_done);
    end
  end

  always_ff @(posedge clk) begin
    if (append) begin
      entry[write_slot] <= append_index;
    end
  end

  // FREE LIST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_count  <= 9'd0;
      refill_wait <= 1'b0;
    end else begin
      list_count  <= list_count + 9'(push_done) - 9'(refill_done);
      refill_wait <= refill_done;
    end
  end

  // The head is reset because the first push links to it, and the parity of
  // that entry would otherwise be unknown in a four-state simulation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_head <= 8'd0;
    end else if (push_done) begin
      list_head <= push_index;
    end else if (refill_wait) begin
      list_head <= link_next;
    end
  end

  assign busy = push_request || refill_request || refill_wait;

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(take && !available))
        else $error("cell taken from a slice with none available");
      assert (!(append && count == 4'd8 && !pop_front && !push_done))
        else $error("free cell cache overflow");
      assert (!(freed_valid && refill_done))
        else $error("two cells appended to the cache in one cycle");
      for (int slot = 0; slot < 8; slot++) begin
        if (4'(3'(slot) - front) < count) begin
          assert (!(freed_valid && entry[slot] == freed_index))
            else $error("cell freed twice");
          assert (!(write_done && entry[slot] == write_index))
            else $error("write to a cell in the free cache");
        end
      end
    end
  end

endmodule
