package slb_ref_pkg;

  // SIZES
  localparam int PORTS = 4;
  localparam int BEAT_BYTES = 32;
  localparam int FRAME_LIMIT = 2048;
  localparam int KEEP_LIMIT = 2032;
  localparam int TRAILER_BYTES = 16;
  localparam int PAYLOAD_MIN = 16;
  localparam int LENGTH_SATURATION = 65535;
  localparam int ERROR_PRINT_LIMIT = 40;

  // A packet that is handed to a MAC port only lands in the expectations once
  // its first beat is taken, so the policy in force at that edge is recorded.
  typedef enum int {
    POLICY_ANY,      // decision free, for instance while a setting moves
    POLICY_KEEP,     // empty buffer, no backpressure
    POLICY_NO_KEEP,  // backpressure or a quota under 65 cells
    POLICY_DROP      // port disabled
  } policy_t;

  typedef struct {
    int length;
    int gap;
    bit error;
    int abort_beats;
    bit stray;
  } mac_request_t;

  // DECISION RULE
  localparam int KEEP_CELLS = 65;

  typedef enum int {
    DECIDE_DROP,
    DECIDE_CUT,
    DECIDE_KEEP
  } decision_t;

  function automatic decision_t decide(int credit, int cut_cells, bit backpressure);
    if (backpressure) return (credit >= cut_cells) ? DECIDE_CUT : DECIDE_DROP;
    if (credit >= KEEP_CELLS) return DECIDE_KEEP;
    if (credit >= cut_cells) return DECIDE_CUT;
    return DECIDE_DROP;
  endfunction

  // PORT STIMULUS
  mac_request_t mac_queue[PORTS][$];
  bit stream_on[PORTS] = '{default: 1'b0};
  int stream_min[PORTS] = '{default: 112};
  int stream_max[PORTS] = '{default: 112};
  int stream_gap[PORTS] = '{default: 0};
  bit source_busy[PORTS] = '{default: 1'b0};

  // EXPECTATIONS BY PORT
  policy_t port_policy[PORTS] = '{default: POLICY_ANY};
  bit port_must_deliver[PORTS] = '{default: 1'b0};
  int port_snap_a[PORTS] = '{default: 128};
  int port_snap_b[PORTS] = '{default: 128};

  // EGRESS SINK
  int egress_ready_percent = 100;
  longint core_cycle = 0;
  longint egress_beats = 0;
  int frame_log_beats[$];
  bit egress_valid_log[$];
  int frame_log_snippets[$];
  string frame_log_ends[$];               // snippet end offsets of every frame

  // MONITORS
  bit checks_on = 1'b0;
  bit stall_window = 1'b0;
  bit stalls_allowed = 1'b0;
  longint window_stalls = 0;
  longint total_stalls = 0;
  longint port_stalls[PORTS] = '{default: 0};
  realtime first_stall_ns[PORTS] = '{default: 0.0};

  // A MAC clock faster than clk_core can fill a receive FIFO, so rx_ready may
  // fall on such a port and its FIFO_FULL may count.
  bit rx_fast[PORTS] = '{default: 1'b0};
  bit rx_overrun[PORTS] = '{default: 1'b0};
  longint fast_stalls[PORTS] = '{default: 0};

  int error_count = 0;

  // Both frame banks full is tool backpressure too. It can only hold while a
  // frame waits on egress, so a packet must be kept only if eg_valid stayed
  // low around its first beat.
  localparam int DECISION_BEFORE = 8;
  localparam int DECISION_AFTER = 64;

  function automatic bit egress_busy(longint from_cycle, longint to_cycle);
    if (from_cycle < 0) from_cycle = 0;
    if (to_cycle >= egress_valid_log.size()) to_cycle = egress_valid_log.size() - 1;
    for (longint k = from_cycle; k <= to_cycle; k++) begin
      if (egress_valid_log[k]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  class slb_packet;
    int port;
    int index;
    int epoch;
    int length;
    int length_min;
    byte unsigned data[];
    longint unsigned timestamp;
    bit error;
    bit aborted;
    bit abort_maybe;
    bit reach_maybe;
    bit open;
    policy_t policy;
    bit must_deliver;
    int snap_a;
    int snap_b;
    realtime sop_time;
    longint sop_cycle;
    realtime eop_time;
    bit delivered;
    int seq_number;
    int captured;
    byte unsigned flags;
    realtime out_time;

    function new();
      delivered = 1'b0;
      aborted = 1'b0;
      abort_maybe = 1'b0;
      reach_maybe = 1'b0;
      open = 1'b1;
      out_time = 0.0;
      eop_time = 0.0;
    endfunction
  endclass

  class slb_scoreboard;
    slb_packet packets[PORTS][$];
    slb_packet by_stamp[longint unsigned];
    int epoch;
    int epoch_start[PORTS];
    int last_index[PORTS];
    int last_sequence[PORTS];
    int frames_epoch;
    int frames_total;
    int snippets_total;
    int cuts_beside_frames;

    function new();
      epoch = 0;
      frames_epoch = 0;
      frames_total = 0;
      snippets_total = 0;
      cuts_beside_frames = 0;
      for (int p = 0; p < PORTS; p++) begin
        epoch_start[p] = 0;
        last_index[p] = -1;
        last_sequence[p] = 16'hFFFF;
      end
    endfunction

    // PACKET EVENTS FROM THE MAC SOURCES
    function slb_packet open_packet(int port, byte unsigned data[], longint unsigned timestamp,
                                    bit error, int abort_beats);
      slb_packet packet = new();
      packet.port = port;
      packet.index = packets[port].size();
      packet.epoch = epoch;
      packet.data = data;
      packet.length = data.size();
      if (abort_beats > 0 && abort_beats * BEAT_BYTES < data.size()) begin
        packet.length = abort_beats * BEAT_BYTES;
        packet.aborted = 1'b1;
      end
      packet.length_min = packet.length;
      packet.timestamp = timestamp;
      packet.error = error;
      packet.policy = port_policy[port];
      packet.must_deliver = port_must_deliver[port] || port_policy[port] == POLICY_KEEP;
      packet.snap_a = port_snap_a[port];
      packet.snap_b = port_snap_b[port];
      packet.sop_time = $realtime;
      packet.sop_cycle = core_cycle;
      packets[port].push_back(packet);
      if (by_stamp.exists(timestamp)) begin
        report_error($sformatf("bench reused timestamp %h", timestamp));
      end
      by_stamp[timestamp] = packet;
      return packet;
    endfunction

    function void close_packet(slb_packet packet);
      packet.open = 1'b0;
      packet.eop_time = $realtime;
    endfunction

    // The receive reset of a port discards what its FIFO still holds, so every
    // packet with a beat taken in the last window_ns may be short or unseen.
    function void receive_reset(int port, realtime window_ns, int open_bytes);
      realtime now = $realtime;
      slb_packet packet;
      foreach (packets[port][k]) begin
        packet = packets[port][k];
        if (packet.epoch != epoch) continue;
        if (packet.open) begin
          packet.length = open_bytes;
          packet.length_min = (open_bytes < BEAT_BYTES) ? open_bytes : BEAT_BYTES;
          packet.aborted = 1'b1;
          packet.open = 1'b0;
          packet.eop_time = now;
          packet.error = 1'b0;
          packet.policy = POLICY_ANY;
          if (now - packet.sop_time < window_ns) begin
            packet.reach_maybe = 1'b1;
            packet.must_deliver = 1'b0;
          end
        end else if (now - packet.eop_time < window_ns) begin
          packet.abort_maybe = 1'b1;
          packet.length_min = (packet.length < BEAT_BYTES) ? packet.length : BEAT_BYTES;
          if (now - packet.sop_time < window_ns) begin
            packet.reach_maybe = 1'b1;
            packet.must_deliver = 1'b0;
          end
        end
      end
    endfunction

    function void core_reset();
      epoch++;
      frames_epoch = 0;
      for (int p = 0; p < PORTS; p++) begin
        rx_overrun[p] = 1'b0;
        epoch_start[p] = packets[p].size();
        last_index[p] = packets[p].size() - 1;
        last_sequence[p] = 16'hFFFF;
        foreach (packets[p][k]) begin
          packets[p][k].open = 1'b0;
        end
      end
    endfunction

    // FRAME PARSER
    function void check_frame(byte unsigned frame[$]);
      int position;
      int starts[$];
      int trailers[$];
      string ends;
      int size = frame.size();

      frames_total++;
      frames_epoch++;
      if (size > FRAME_LIMIT) begin
        report_error($sformatf("frame of %0d bytes exceeds %0d", size, FRAME_LIMIT));
        return;
      end

      position = size;
      while (position > 0) begin
        int captured;
        int padded;
        int start;
        if (position < 2 * TRAILER_BYTES) begin
          report_error($sformatf("frame of %0d bytes leaves %0d bytes before its first snippet",
                                 size, position));
          return;
        end
        captured = frame[position - 6] | (int'(frame[position - 5]) << 8);
        padded = (captured < PAYLOAD_MIN) ? PAYLOAD_MIN : captured;
        start = position - TRAILER_BYTES - padded;
        if (captured > KEEP_LIMIT || start < 0) begin
          report_error($sformatf("frame of %0d bytes: trailer ending at byte %0d gives captured length %0d",
                                 size, position, captured));
          return;
        end
        starts.push_front(start);
        trailers.push_front(position - TRAILER_BYTES);
        position = start;
      end

      frame_log_snippets.push_back(starts.size());
      ends = "";
      foreach (trailers[k]) ends = {ends, $sformatf(" %0d", trailers[k] + TRAILER_BYTES)};
      frame_log_ends.push_back(ends);
      foreach (starts[k]) begin
        check_snippet(frame, starts[k], trailers[k]);
      end
    endfunction

    // SNIPPET AGAINST ITS PACKET
    function void check_snippet(byte unsigned frame[$], int start, int at);
      longint unsigned timestamp = 0;
      int original = frame[at + 8] | (int'(frame[at + 9]) << 8);
      int captured = frame[at + 10] | (int'(frame[at + 11]) << 8);
      int port = frame[at + 12];
      byte unsigned flags = frame[at + 13];
      int seq_number = frame[at + 14] | (int'(frame[at + 15]) << 8);
      bit flag_cut = flags[0];
      bit flag_oversize = flags[1];
      bit flag_error = flags[2];
      bit flag_aborted = flags[3];
      slb_packet packet;
      int true_length;
      int snap_high;
      int sure = 0;
      int maybe = 0;
      int delta;
      string name;

      for (int k = 7; k >= 0; k--) begin
        timestamp = (timestamp << 8) | frame[at + k];
      end
      snippets_total++;

      name = $sformatf("snippet port %0d seq %0d ts %h", port, seq_number, timestamp);
      if (!by_stamp.exists(timestamp)) begin
        report_error($sformatf("%s: no packet was sent with this timestamp (orig %0d, cap %0d, flags %h)",
                               name, original, captured, flags));
        return;
      end
      packet = by_stamp[timestamp];
      name = $sformatf("port %0d packet %0d (seq %0d, %0d bytes, sop %0.3f ns)", packet.port,
                       packet.index, seq_number, packet.length, packet.sop_time);
      if (port != packet.port) begin
        report_error($sformatf("%s: trailer port %0d", name, port));
        return;
      end
      if (packet.delivered) begin
        report_error($sformatf("%s: delivered twice", name));
        return;
      end
      packet.delivered = 1'b1;
      packet.seq_number = seq_number;
      packet.captured = captured;
      packet.flags = flags;
      packet.out_time = $realtime;

      // order and sequence gaps
      if (packet.epoch != epoch) begin
        report_error($sformatf("%s: sent before the last core reset but delivered after it", name));
        return;
      end
      if (packet.index <= last_index[port]) begin
        report_error($sformatf("%s: out of order, packet %0d came before", name, last_index[port]));
        return;
      end
      for (int k = last_index[port] + 1; k < packet.index; k++) begin
        if (packets[port][k].reach_maybe) maybe++;
        else sure++;
      end
      delta = (seq_number - last_sequence[port]) & 16'hFFFF;
      if (delta < sure + 1 || delta > sure + maybe + 1) begin
        report_error($sformatf("%s: seq_number step %0d from seq %0d, expected %0d to %0d",
                               name, delta, last_sequence[port], sure + 1, sure + maybe + 1));
      end
      last_index[port] = packet.index;
      last_sequence[port] = seq_number;

      // lengths
      if (packet.aborted && packet.length_min < packet.length) begin
        if (original < packet.length_min || original > packet.length ||
            (original % BEAT_BYTES != 0 && original != packet.length)) begin
          report_error($sformatf("%s: original length %0d outside %0d to %0d", name, original,
                                 packet.length_min, packet.length));
        end
        true_length = original;
      end else if (packet.abort_maybe) begin
        if (original < packet.length_min || original > packet.length) begin
          report_error($sformatf("%s: original length %0d outside %0d to %0d", name, original,
                                 packet.length_min, packet.length));
        end
        true_length = original;
      end else begin
        int expected = (packet.length > LENGTH_SATURATION) ? LENGTH_SATURATION : packet.length;
        if (original != expected) begin
          report_error($sformatf("%s: original length %0d, expected %0d", name, original, expected));
        end
        true_length = packet.length;
      end
      if (captured > true_length) begin
        report_error($sformatf("%s: captured %0d of %0d bytes", name, captured, true_length));
        return;
      end

      // payload and padding
      for (int k = 0; k < captured; k++) begin
        if (frame[start + k] != packet.data[k]) begin
          report_error($sformatf("%s: payload byte %0d is %h, expected %h", name, k,
                                 frame[start + k], packet.data[k]));
          break;
        end
      end
      for (int k = captured; k < PAYLOAD_MIN; k++) begin
        if (frame[start + k] != 8'h00) begin
          report_error($sformatf("%s: padding byte %0d is %h", name, k, frame[start + k]));
          break;
        end
      end

      // flags
      if (flags[7:4] != 4'h0) begin
        report_error($sformatf("%s: reserved flag bits set (%h)", name, flags));
      end
      if (!packet.abort_maybe && flag_aborted != packet.aborted) begin
        report_error($sformatf("%s: aborted flag %0d, expected %0d", name, flag_aborted, packet.aborted));
      end
      if (!packet.aborted && !packet.abort_maybe && flag_error != packet.error) begin
        report_error($sformatf("%s: error flag %0d, expected %0d", name, flag_error, packet.error));
      end
      if (packet.aborted && !(packet.length_min < packet.length) && flag_error) begin
        report_error($sformatf("%s: error flag set on a packet aborted before its last beat", name));
      end

      // decision as shown by the trailer
      snap_high = (packet.snap_a > packet.snap_b) ? packet.snap_a : packet.snap_b;
      if (flag_cut) begin
        if (flag_oversize) begin
          report_error($sformatf("%s: both cut and oversize", name));
        end
        if (captured != packet.snap_a && captured != packet.snap_b) begin
          report_error($sformatf("%s: cut to %0d bytes, snap length %0d or %0d", name, captured,
                                 packet.snap_a, packet.snap_b));
        end
        if (captured >= true_length) begin
          report_error($sformatf("%s: cut flag with nothing removed", name));
        end
      end else if (flag_oversize) begin
        if (captured != KEEP_LIMIT || true_length <= KEEP_LIMIT) begin
          report_error($sformatf("%s: oversize with %0d captured of %0d", name, captured, true_length));
        end
      end else if (captured != true_length) begin
        report_error($sformatf("%s: %0d of %0d bytes captured without cut or oversize", name,
                               captured, true_length));
      end

      case (packet.policy)
        POLICY_DROP:
          report_error($sformatf("%s: delivered from a disabled port", name));
        POLICY_KEEP:
          if (flag_cut) begin
            if (egress_busy(packet.sop_cycle - DECISION_BEFORE, packet.sop_cycle + DECISION_AFTER)) begin
              cuts_beside_frames++;
            end else begin
              report_error($sformatf("%s: cut with the buffer empty and egress idle", name));
            end
          end
        POLICY_NO_KEEP:
          if (flag_oversize || (!flag_cut && captured > snap_high)) begin
            report_error($sformatf("%s: kept whole (%0d bytes) under backpressure or a low quota",
                                   name, captured));
          end
        default: ;
      endcase
    endfunction

    // ACCOUNTING AT THE END OF A RUN
    // Registers are read since the last core reset, so only that epoch counts.
    function void check_counters(int port, int unsigned counter[7]);
      longint sure_packets = 0;
      longint maybe_packets = 0;
      longint bytes_low = 0;
      longint bytes_high = 0;
      longint snippets_out = 0;
      longint dropped_sure = 0;
      longint dropped_maybe = 0;
      longint kept_low = 0;
      longint cut_low = 0;
      longint aborted_low = 0;
      longint aborted_high = 0;
      int missing = 0;
      slb_packet packet;
      int snap_high;

      for (int k = epoch_start[port]; k < packets[port].size(); k++) begin
        packet = packets[port][k];
        snap_high = (packet.snap_a > packet.snap_b) ? packet.snap_a : packet.snap_b;
        if (packet.reach_maybe) begin
          maybe_packets++;
          bytes_high += packet.length;
        end else begin
          sure_packets++;
          bytes_low += packet.length_min;
          bytes_high += packet.length;
        end
        if (packet.delivered) begin
          snippets_out++;
          if (packet.flags[1] || (!packet.flags[0] && packet.captured > snap_high)) kept_low++;
          if (packet.flags[0] || packet.policy == POLICY_NO_KEEP) cut_low++;
          if (packet.flags[3]) aborted_low++;
          if (packet.flags[3]) aborted_high++;
        end else begin
          if (packet.reach_maybe) dropped_maybe++;
          else dropped_sure++;
          if (packet.aborted || packet.abort_maybe) aborted_high++;
          if (packet.must_deliver) begin
            missing++;
            if (missing <= 5) begin
              report_error($sformatf("port %0d packet %0d (%0d bytes, sop %0.3f ns) never delivered",
                                     port, k, packet.length, packet.sop_time));
            end
          end
        end
      end
      if (missing > 5) begin
        report_error($sformatf("port %0d: %0d packets that had to be delivered are missing", port, missing));
      end

      $display("port %0d: sent %0d (%0d uncertain), delivered %0d, registers PACKETS %0d KEPT %0d CUT %0d DROPPED %0d ABORTED %0d",
               port, sure_packets + maybe_packets, maybe_packets, snippets_out, counter[0], counter[2],
               counter[3], counter[4], counter[5]);
      if (counter[0] < sure_packets || counter[0] > sure_packets + maybe_packets) begin
        report_error($sformatf("port %0d: PACKETS %0d, expected %0d to %0d", port, counter[0],
                               sure_packets, sure_packets + maybe_packets));
      end
      if (counter[1] < bytes_low || counter[1] > bytes_high) begin
        report_error($sformatf("port %0d: BYTES %0d, expected %0d to %0d", port, counter[1],
                               bytes_low, bytes_high));
      end
      if (int'(counter[2]) + int'(counter[3]) != int'(snippets_out)) begin
        report_error($sformatf("port %0d: KEPT %0d + CUT %0d, but %0d snippets delivered", port,
                               counter[2], counter[3], snippets_out));
      end
      if (counter[2] < kept_low || counter[3] < cut_low) begin
        report_error($sformatf("port %0d: KEPT %0d and CUT %0d, at least %0d and %0d seen", port,
                               counter[2], counter[3], kept_low, cut_low));
      end
      if (counter[4] < dropped_sure || counter[4] > dropped_sure + dropped_maybe) begin
        report_error($sformatf("port %0d: DROPPED %0d, seq_number gaps show %0d to %0d", port,
                               counter[4], dropped_sure, dropped_sure + dropped_maybe));
      end
      if (counter[0] != counter[2] + counter[3] + counter[4]) begin
        report_error($sformatf("port %0d: PACKETS %0d is not KEPT + CUT + DROPPED", port, counter[0]));
      end
      if (counter[5] < aborted_low || counter[5] > aborted_high) begin
        report_error($sformatf("port %0d: ABORTED %0d, expected %0d to %0d", port, counter[5],
                               aborted_low, aborted_high));
      end
      if (!rx_overrun[port] && counter[6] != 0) begin
        report_error($sformatf("port %0d: FIFO_FULL %0d", port, counter[6]));
      end
    endfunction

    function int delivered_count(int port);
      int count = 0;
      foreach (packets[port][k]) begin
        if (packets[port][k].delivered) count++;
      end
      return count;
    endfunction

    function int sent_count(int port);
      return packets[port].size();
    endfunction

  endclass

  slb_scoreboard scoreboard = new();

endpackage
