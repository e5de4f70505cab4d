// Quota sets on clk_core: posted, pending and active quotas per port.
module slb_regs_quota (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             post,           // one cycle, posts the staged set
  input  logic [3:0][11:0] staged,
  input  logic [3:0][11:0] cr_held,
  output logic [3:0][11:0] quota_use,
  output logic             pending
);

  localparam int unsigned SETTLE_CYCLES = 16;
  localparam int unsigned BUFFER_CELLS = 2048;
  localparam logic [11:0] RESET_QUOTA = 12'd512;

  logic [3:0][11:0] posted;
  logic [3:0][11:0] active;
  logic [3:0][11:0] larger;
  logic [1:0][12:0] pair_sum;
  logic [13:0]      total;
  logic [4:0]       settle_count;
  logic             settled;
  logic             larger_valid;
  logic             pair_valid;
  logic             total_valid;
  logic             activate;

  // POSTED SET
  always_ff @(posedge clk) begin
    if (post) begin
      posted <= staged;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (post) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  assign settled = settle_count == 5'(SETTLE_CYCLES);

  // FIT CHECK PIPELINE
  // Held counts are sampled no earlier than 16 cycles after the post, and the
  // valid bits are cleared by a new post so that no stale sum can activate it.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      larger[p] <= (cr_held[p] > posted[p]) ? cr_held[p] : posted[p];
    end
    pair_sum[0] <= {1'b0, larger[0]} + {1'b0, larger[1]};
    pair_sum[1] <= {1'b0, larger[2]} + {1'b0, larger[3]};
    total <= {1'b0, pair_sum[0]} + {1'b0, pair_sum[1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      larger_valid <= 1'b0;
      pair_valid <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      larger_valid <= pending && settled && !post;
      pair_valid <= larger_valid && !post;
      total_valid <= pair_valid && !post;
    end
  end

  assign activate = total_valid && pending && !post && total <= 14'(BUFFER_CELLS);

  // ACTIVE SET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      for (int p = 0; p < 4; p++) begin
        active[p] <= RESET_QUOTA;
      end
    end else if (post) begin
      pending <= 1'b1;
    end else if (activate) begin
      pending <= 1'b0;
      active <= posted;
    end
  end

  // QUOTA IN USE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        quota_use[p] <= RESET_QUOTA;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (pending && posted[p] < active[p]) begin
          quota_use[p] <= posted[p];
        end else begin
          quota_use[p] <= active[p];
        end
      end
    end
  end

endmodule
