// One buffer slice: write stage, cell RAM and link RAM at the same address.
module slb_slice #(
  parameter int SLICE = 0
) (
  input  logic                clk,
  input  logic                rst_n,

  // DRAIN, LATE ARRIVING
  input  logic                drain_valid,
  input  logic [10:0]         drain_cell,

  // GRANT FROM THE CROSSBAR
  input  logic [3:0]          grant,
  input  logic [1:0]          grant_index,
  input  logic [3:0][255:0]   port_data,        // head cell of each port's write buffer
  input  logic [3:0][31:0]    port_link,
  input  logic [3:0][7:0]     port_index,

  // WRITE STAGE
  output logic                stage_full,
  output logic [1:0]          stage_port,
  output logic [7:0]          stage_index,
  output logic                stage_write,      // the stage goes into the macros at this edge
  output logic                waiting,          // a granted cell waits in its port's buffer
  output logic [1:0]          waiting_port,

  // LINK WORK, ONLY WITH AN EMPTY STAGE
  input  logic                list_valid,
  input  logic                list_write,
  input  logic [7:0]          list_index,
  input  logic [31:0]         list_data,

  output logic [255:0]        cell_rdata,
  output logic [31:0]         link_rdata
);

  logic         drain_select;     // the drain owns the slice this cycle
  logic         source_valid;
  logic         transfer;         // a port's head cell enters the stage
  logic [1:0]   transfer_port;
  logic [3:0]   source;
  logic [255:0] stage_data;
  logic [31:0]  stage_link;
  logic [31:0]  waiting_link;
  logic [7:0]   waiting_index;
  logic [255:0] data_next;
  logic [31:0]  link_next;
  logic [7:0]   index_next;

  logic         cell_enable;
  logic         cell_write;
  logic [7:0]   cell_address;
  logic         link_enable;
  logic         link_write;
  logic [7:0]   link_address;
  logic [7:0]   link_index;
  logic [31:0]  link_wdata;

  // OWNERSHIP DECODE
  assign drain_select = drain_valid && (drain_cell[10:8] == 3'(SLICE));

  // WRITE STAGE
  // A grant may go to a full stage, because the stage is normally written at
  // the same edge. When the drain holds the slice instead, the granted cell
  // stays in its port's buffer with its link entry and index kept here, and the
  // slice takes no grant until that cell has entered the stage.
  assign stage_write   = stage_full && !drain_select;
  assign source_valid  = waiting || (|grant);
  assign transfer      = source_valid && (!stage_full || !drain_select);
  assign transfer_port = waiting ? waiting_port : grant_index;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      source[port] = waiting ? (waiting_port == 2'(port)) : grant[port];
    end
  end

  always_comb begin
    data_next = '0;
    for (int port = 0; port < 4; port++) begin
      data_next = data_next | ({256{source[port]}} & port_data[port]);
    end
    link_next  = waiting ? waiting_link : port_link[grant_index];
    index_next = waiting ? waiting_index : port_index[grant_index];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_full <= 1'b0;
      waiting    <= 1'b0;
    end else begin
      stage_full <= transfer || (stage_full && drain_select);
      waiting    <= source_valid && !transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      stage_data  <= data_next;
      stage_link  <= link_next;
      stage_index <= index_next;
      stage_port  <= transfer_port;
    end
    if (|grant) begin
      waiting_link  <= port_link[grant_index];
      waiting_index <= port_index[grant_index];
      waiting_port  <= grant_index;
    end
  end

  // MACRO PINS
  // Only the drain's decode and index arrive late. Everything behind them is
  // a register or a choice between registers.
  assign link_index = stage_full ? stage_index : list_index;
  assign link_wdata = stage_full ? stage_link : list_data;

  assign cell_enable  = drain_select || stage_full;
  assign cell_write   = !drain_select && stage_full;
  assign cell_address = drain_select ? drain_cell[7:0] : stage_index;

  assign link_enable  = drain_select || stage_full || list_valid;
  assign link_write   = !drain_select && (stage_full || list_write);
  assign link_address = drain_select ? drain_cell[7:0] : link_index;

  slb_ram_cell u_cell (
    .clk          (clk),
    .chip_enable  (cell_enable),
    .write_enable (cell_write),
    .address      (cell_address),
    .write_data   (stage_data),
    .read_data    (cell_rdata)
  );

  slb_ram_link u_link (
    .clk          (clk),
    .chip_enable  (link_enable),
    .write_enable (link_write),
    .address      (link_address),
    .write_data   (link_wdata),
    .read_data    (link_rdata)
  );

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(waiting && (|grant)))
        else $error("write granted to a slice with a cell waiting");
      assert (!(stage_full && list_valid))
        else $error("link work offered beside a full stage");
    end
  end

endmodule
