// Port statistics counters, read one at a time over the st_ request.
module slb_port_stats (
  input  logic        clk_gated,
  input  logic        core_rst_n,

  // EVENTS
  input  logic        event_packet,
  input  logic [5:0]  event_bytes,
  input  logic        event_keep,
  input  logic        event_cut,
  input  logic        event_drop,
  input  logic        event_abort,
  input  logic        event_fifo_full,

  // READ REQUEST
  input  logic        st_valid,
  input  logic        st_ready,
  input  logic [2:0]  st_sel,
  output logic        st_rvalid,
  output logic [31:0] st_rdata
);

  logic [31:0] packets;
  logic [31:0] bytes;
  logic [31:0] kept;
  logic [31:0] cut;
  logic [31:0] dropped;
  logic [31:0] aborted;
  logic [31:0] fifo_full;

  // COUNTERS
  always_ff @(posedge clk_gated) begin
    if (!core_rst_n) begin
      packets   <= '0;
      bytes     <= '0;
      kept      <= '0;
      cut       <= '0;
      dropped   <= '0;
      aborted   <= '0;
      fifo_full <= '0;
    end else begin
      packets   <= packets + {31'd0, event_packet};
      bytes     <= bytes + {26'd0, event_bytes};
      kept      <= kept + {31'd0, event_keep};
      cut       <= cut + {31'd0, event_cut};
      dropped   <= dropped + {31'd0, event_drop};
      aborted   <= aborted + {31'd0, event_abort};
      fifo_full <= fifo_full + {31'd0, event_fifo_full};
    end
  end

  // READ
  logic request;

  assign request = st_valid && st_ready;

  always_ff @(posedge clk_gated) begin
    if (!core_rst_n) begin
      st_rvalid <= 1'b0;
    end else begin
      st_rvalid <= request;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (request) begin
      case (st_sel)
        3'd0:    st_rdata <= packets;
        3'd1:    st_rdata <= bytes;
        3'd2:    st_rdata <= kept;
        3'd3:    st_rdata <= cut;
        3'd4:    st_rdata <= dropped;
        3'd5:    st_rdata <= aborted;
        3'd6:    st_rdata <= fifo_full;
        default: st_rdata <= '0;
      endcase
    end
  end

endmodule
