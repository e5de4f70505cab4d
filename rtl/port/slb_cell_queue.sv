// Short cell queue toward the crossbar, with the head held in the cw_ output registers.
module slb_cell_queue #(
  parameter int CELLS = 2
) (
  input  logic         clk_gated,
  input  logic         core_rst_n,

  // CELLS FROM THE PACKER
  input  logic         push_valid,
  output logic         push_ready,
  input  logic [255:0] push_data,
  input  logic [5:0]   push_fill,
  input  logic         push_end,
  input  logic [4:0]   push_end_offset,

  // CELL WRITE
  output logic         cw_valid,
  input  logic         cw_ready,
  output logic [255:0] cw_data,
  output logic [5:0]   cw_fill,
  output logic         cw_end,
  output logic [4:0]   cw_end_offset,

  output logic         busy
);

  localparam int BITS = 268;

  logic [BITS-1:0]  slot [CELLS];
  logic [CELLS-1:0] occupied;              // filled from slot 0 up
  logic [CELLS-1:0] remaining;
  logic [CELLS-1:0] load;
  logic             pop;
  logic             push;

  assign pop        = occupied[0] && cw_ready;
  assign push_ready = !occupied[CELLS-1];
  assign push       = push_valid && push_ready;
  assign remaining  = pop ? occupied >> 1 : occupied;

  // A pushed cell goes to the lowest free slot after the pop.
  assign load = {CELLS{push}} & ~remaining & {remaining[CELLS-2:0], 1'b1};

  always_ff @(posedge clk_gated) begin
    if (!core_rst_n) begin
      occupied <= '0;
    end else begin
      occupied <= remaining | load;
    end
  end

  // SLOTS
  for (genvar index = 0; index < CELLS; index++) begin : g_slot
    if (index + 1 < CELLS) begin : g_shift
      always_ff @(posedge clk_gated) begin
        if (load[index]) begin
          slot[index] <= {push_end_offset, push_end, push_fill, push_data};
        end else if (pop) begin
          slot[index] <= slot[index+1];
        end
      end
    end else begin : g_last
      always_ff @(posedge clk_gated) begin
        if (load[index]) begin
          slot[index] <= {push_end_offset, push_end, push_fill, push_data};
        end
      end
    end
  end

  assign cw_valid = occupied[0];
  assign {cw_end_offset, cw_end, cw_fill, cw_data} = slot[0];

  assign busy = occupied[0];

endmodule
