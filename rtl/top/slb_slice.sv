// One buffer slice: a cell RAM and its link RAM at the same address.
module slb_slice (
  input  logic         clk,

  // DRAIN, LATE ARRIVING
  input  logic         drain_select,
  input  logic [7:0]   drain_index,

  // CELL WRITE CANDIDATE
  input  logic         write_valid,
  input  logic [7:0]   write_index,
  input  logic [255:0] write_data,
  input  logic [31:0]  write_link,

  // LINK WORK CANDIDATE, ONLY WITHOUT A WRITE
  input  logic         list_valid,
  input  logic         list_write,
  input  logic [7:0]   list_index,
  input  logic [31:0]  list_data,

  output logic [255:0] cell_rdata,
  output logic [31:0]  link_rdata
);

  logic        cell_enable;
  logic        cell_write;
  logic [7:0]  cell_address;
  logic        link_enable;
  logic        link_write;
  logic [7:0]  link_address;
  logic [7:0]  link_index;
  logic [31:0] link_wdata;

  // Every candidate comes from registers. The drain's select arrives last
  // and overrides them at the final mux in front of the macro pins.
  assign link_index = write_valid ? write_index : list_index;
  assign link_wdata = write_valid ? write_link : list_data;

  assign cell_enable  = drain_select || write_valid;
  assign cell_write   = !drain_select && write_valid;
  assign cell_address = drain_select ? drain_index : write_index;

  assign link_enable  = drain_select || write_valid || list_valid;
  assign link_write   = !drain_select && (write_valid || list_write);
  assign link_address = drain_select ? drain_index : link_index;

  slb_ram_cell u_cell (
    .clk          (clk),
    .chip_enable  (cell_enable),
    .write_enable (cell_write),
    .address      (cell_address),
    .write_data   (write_data),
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

endmodule
