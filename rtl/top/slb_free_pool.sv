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
  input  logic       push_issued,    // offered last cycle, not offered again now
  input  logic       refill_issued,
  output logic       push_request,
  output logic [7:0] push_index,
  output logic       refill_request,
  output logic [7:0] list_head,
  input  logic       push_done,      // the push issued last cycle reached the link RAM
  input  logic       refill_done,    // the refill issued last cycle is read back now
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
  logic [3:0] count_kept;          // count before this cycle's take
  logic [3:0] count_next;
  logic [8:0] fresh_next;

  // OFFER
  // Cached cells go first, then never-used ones, and the free list only
  // through the cache. Available is loaded from the next count, because the
  // allocation reads it early in the cycle.
  assign cache_ready = count != 4'd0;
  assign offer       = cache_ready ? entry[front] : fresh[7:0];

  // LINK WORK REQUESTS
  // Entries beyond four are pushed to the free list from the back, and the
  // cache is refilled below three once the never-used cells are gone. A refill
  // reaches the count two cycles after it is offered, so the threshold leaves
  // one cell for a take in between.
  assign back           = front + count[2:0] - 3'd1;
  assign push_index     = entry[back];
  assign push_request   = (count > 4'd4) && !push_issued;
  assign refill_request = (count < 4'd3) && fresh[8] && (list_count != 9'd0) && !refill_issued;

  // CACHE
  // Freed and refilled cells enter at the front and takes leave from there,
  // while pushes leave from the back. A push completes a cycle after its
  // issue, and the back entry stays put meanwhile whatever enters or leaves
  // at the front.
  assign pop_front    = take && cache_ready;
  assign append       = freed_valid || refill_done;
  assign append_index = freed_valid ? freed_index : list_head;
  assign write_slot   = pop_front ? front : front - 3'd1;
  assign count_kept   = count + 4'(append) - 4'(push_done);

  assign count_next = pop_front ? count_kept - 4'd1 : count_kept;
  assign fresh_next = (take && !cache_ready) ? fresh + 9'd1 : fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh     <= 9'd1;
      front     <= 3'd0;
      count     <= 4'd0;
      available <= 1'b1;
    end else begin
      fresh     <= fresh_next;
      front     <= front + 3'(pop_front) - 3'(append);
      count     <= count_next;
      available <= (count_next != 4'd0) || !fresh_next[8];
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
      list_count <= 9'd0;
    end else begin
      list_count <= list_count + 9'(push_done) - 9'(refill_done);
    end
  end

  // The head is reset because the first push links to it, and the parity of
  // that entry would otherwise be unknown in a four-state simulation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_head <= 8'd0;
    end else if (push_done) begin
      list_head <= push_index;
    end else if (refill_done) begin
      list_head <= link_next;
    end
  end

  assign busy = push_request || refill_request;

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(take && !available))
        else $error("cell taken from a slice with none available");
      assert (available == ((count != 4'd0) || !fresh[8]))
        else $error("available flag out of step with the cache and counter");
      assert (!(append && count == 4'd8 && !pop_front && !push_done))
        else $error("free cell cache overflow");
      assert (!(freed_valid && refill_done))
        else $error("two cells appended to the cache in one cycle");
      assert (!(freed_valid && push_done))
        else $error("push completed on a slice that the drain held");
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
