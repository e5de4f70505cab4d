module slb_egress_sink
  import slb_ref_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         eg_valid,
  output logic         eg_ready,
  input  logic [255:0] eg_data,
  input  logic         eg_last,
  input  logic [4:0]   eg_empty
);

  byte unsigned frame[$];
  int frame_bytes[$];                     // size of every frame taken, in order
  longint frame_first_cycle[$];           // core cycle of each frame's first beat
  longint frame_last_cycle[$];
  realtime frame_end_time[$];             // as out_time of its snippets
  longint first_cycle = 0;
  int frame_beats = 0;
  int beat_bytes = 0;
  bit waiting = 1'b0;
  logic [255:0] held_data = '0;
  logic held_last = 1'b0;
  logic [4:0] held_empty = '0;

  initial eg_ready = 1'b0;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      // a frame cut short by the core reset is lost
      frame.delete();
      frame_beats = 0;
      waiting <= 1'b0;
    end else begin
      core_cycle++;
      egress_valid_log.push_back(eg_valid);
      if (checks_on) begin
        if (waiting && (!eg_valid || eg_data != held_data || eg_last != held_last || eg_empty != held_empty)) begin
          report_error("egress beat withdrawn or changed before it was taken");
        end
        if (eg_valid && !eg_last && eg_empty != 5'd0) begin
          report_error($sformatf("eg_empty %0d on a beat without eg_last", eg_empty));
        end
        if (eg_valid && eg_ready) begin
          beat_bytes = eg_last ? BEAT_BYTES - int'(eg_empty) : BEAT_BYTES;
          for (int k = 0; k < beat_bytes; k++) begin
            frame.push_back(eg_data[8 * k +: 8]);
          end
          if (frame_beats == 0) first_cycle = core_cycle;
          frame_beats++;
          egress_beats++;
          if (eg_last) begin
            frame_log_beats.push_back(frame_beats);
            frame_bytes.push_back(frame.size());
            frame_first_cycle.push_back(first_cycle);
            frame_last_cycle.push_back(core_cycle);
            frame_end_time.push_back($realtime);
            scoreboard.check_frame(frame);
            frame.delete();
            frame_beats = 0;
          end
        end
      end
      waiting <= eg_valid && !eg_ready;
      held_data <= eg_data;
      held_last <= eg_last;
      held_empty <= eg_empty;
      eg_ready <= int'($urandom_range(99)) < egress_ready_percent;
    end
  end

endmodule
