// One buffer slice: write stage, cell RAM and link RAM at the same address.
module slb_slice #(
  parameter int SLICE = 0
) (
  input  logic                clk,
  input  logic                rst_n,

  // DRAIN READ
  // The link entry read last cycle arrives late. Every other term is a register
  // or a few gates from registers in the drain.
  input  logic [10:0]         read_next,
  input  logic                read_end,
  input  logic                walk_link,        // the drain follows the link entry unless it ends a snippet
  input  logic                walk_stay,        // and follows it at a snippet end too
  input  logic                walk_go,          // a read may issue this cycle
  input  logic                walk_other,       // the read of walk_cell issues when the link is not followed
  input  logic [10:0]         walk_cell,
  output logic                drain_select,     // the drain owns the slice this cycle

  // DRAIN FETCH
  // A second read, of a head cell ahead of its take, from registers only. The
  // walk's read wins a slice that both select.
  input  logic                fetch_try,
  input  logic [10:0]         fetch_cell,
  output logic                fetch_select,     // the fetch owns the slice this cycle

  // GRANT FROM THE CROSSBAR
  input  logic [3:0]          pick,             // the slice's arbiter picked this port
  input  logic [1:0]          pick_index,
  input  logic [3:0]          allocated,        // the port has a cell for the link entry's next
  input  logic [3:0][255:0]   port_data,        // head cell of each port's write buffer
  input  logic [3:0][31:0]    port_link,
  input  logic [3:0][7:0]     port_index,

  // WRITE STAGE
  output logic                stage_room,       // an entry is free, so a pick is granted
  output logic                stage_busy,       // an entry waits for the macros
  output logic [3:0]          holding,          // ports with a cell in the stage
  output logic [7:0]          stage_index,      // index of the entry that goes into the macros next
  output logic                stage_write,      // that entry goes into the macros at this edge

  // LINK WORK, ONLY WITH AN EMPTY STAGE
  input  logic                list_valid,
  input  logic                list_write,
  input  logic [7:0]          list_index,
  input  logic [31:0]         list_data,

  output logic [31:0]         link_rdata,
  output logic [255:0]        read_data,        // the drain's read of last cycle, zero from other slices
  output logic [31:0]         read_link,
  output logic [255:0]        fetch_data,       // the same for the fetch
  output logic [31:0]         fetch_link
);

  logic         follow;
  logic         next_select;      // the link entry names this slice
  logic         other_select;
  logic         fetch_here;       // the fetch names this slice
  logic [7:0]   next_cell_address;
  logic [7:0]   other_cell_address;
  logic [7:0]   next_link_address;
  logic [7:0]   other_link_address;

  logic         transfer;         // a port's head cell enters the stage
  logic         target;           // entry that a picked cell enters
  logic         older;            // entry loaded first, when both are full
  logic         write_entry;
  logic [1:0]   written;
  logic [1:0]   entry_full;
  logic [1:0]   full_next;
  logic         older_next;
  logic         write_entry_next;
  logic [3:0]   write_lane;       // copies of write_entry, one per 64-bit lane
  logic [1:0]   entry_port [2];
  logic [255:0] entry_data [2];
  logic [31:0]  entry_link [2];
  logic [7:0]   entry_index [2];
  logic [255:0] data_next;
  logic [31:0]  link_next;
  logic [7:0]   index_next;
  logic [255:0] write_data;
  logic [31:0]  write_link;

  logic [255:0] cell_rdata;
  logic         data_held;        // the drain read this slice last cycle
  logic         link_held;
  logic         fetch_data_held;
  logic         fetch_link_held;

  logic         cell_enable;
  logic         cell_write;
  logic [7:0]   cell_address;
  logic         link_enable;
  logic         link_write;
  logic [7:0]   link_address;
  logic [7:0]   link_index;
  logic [31:0]  link_wdata;

  // OWNERSHIP DECODE
  // Each slice decodes the drain's read from the link entry itself, so that the
  // entry goes straight from the link RAMs to the slices. Both outcomes of the
  // follow decision are worked out apart, and the link entry's end flag picks
  // one at the last gate.
  assign follow       = walk_link && (!read_end || walk_stay);
  assign next_select  = walk_go && (read_next[10:8] == 3'(SLICE));
  assign other_select = walk_other && (walk_cell[10:8] == 3'(SLICE));
  assign drain_select = follow ? next_select : other_select;
  assign fetch_here   = fetch_try && (fetch_cell[10:8] == 3'(SLICE));
  assign fetch_select = fetch_here && !drain_select;

  // WRITE STAGE
  // Two entries, so that a cell picked while the drain holds the slice has
  // room of its own. A pick is granted only while an entry is free, and a
  // granted cell always enters at this edge. The free entry is known from
  // registers, so neither the pick nor the drain's decode reaches an entry's
  // enable. A pick whose grant is dropped, for want of a free entry or of a
  // cell for the next pointer, loads an entry that stays empty.
  assign stage_room  = !(&entry_full);
  assign stage_busy  = |entry_full;
  assign target      = entry_full[0];
  assign transfer    = stage_room && (|(pick & allocated));
  assign write_entry = (&entry_full) ? older : entry_full[1];
  assign stage_write = stage_busy && !drain_select && !fetch_here;
  assign written     = {2{stage_write}} & {write_entry, !write_entry};

  always_comb begin
    data_next = '0;
    for (int port = 0; port < 4; port++) begin
      data_next = data_next | ({256{pick[port]}} & port_data[port]);
    end
    link_next  = port_link[pick_index];
    index_next = port_index[pick_index];
  end

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      full_next[entry] = (transfer && (target == 1'(entry))) || (entry_full[entry] && !written[entry]);
    end
    older_next = transfer ? !target : older;
    write_entry_next = (&full_next) ? older_next : full_next[1];
  end

  // The write entry's select reaches 256 macro pins. It is kept as four
  // registered copies of next cycle's write_entry, one for each 64-bit lane,
  // so that no single flop drives the whole word (R23: entry_full through
  // chains of BUFx2 into wd_in missed setup by 179.9 ps at global route).
  // Each copy is reset with entry_full, when write_entry is 0; an assertion
  // below holds every copy equal to write_entry. Each is a register of its
  // own with a keep attribute, which synthesis gives its flop, so that equal
  // copies are not merged.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_full <= 2'b00;
    end else begin
      entry_full <= full_next;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_write_lane
    (* keep *)
    logic select;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select <= 1'b0;
      end else begin
        select <= write_entry_next;
      end
    end

    assign write_lane[lane] = select;
  end

  always_ff @(posedge clk) begin
    older <= older_next;
    if (!entry_full[0]) begin
      entry_data[0]  <= data_next;
      entry_link[0]  <= link_next;
      entry_index[0] <= index_next;
      entry_port[0]  <= pick_index;
    end
    if (entry_full[0] && !entry_full[1]) begin
      entry_data[1]  <= data_next;
      entry_link[1]  <= link_next;
      entry_index[1] <= index_next;
      entry_port[1]  <= pick_index;
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      holding[port] = (entry_full[0] && (entry_port[0] == 2'(port))) || (entry_full[1] && (entry_port[1] == 2'(port)));
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_data[lane * 64 +: 64] = write_lane[lane] ? entry_data[1][lane * 64 +: 64] : entry_data[0][lane * 64 +: 64];
    end
  end
  assign write_link  = entry_link[write_entry];
  assign stage_index = entry_index[write_entry];

  // MACRO PINS
  // Only the drain's decode and index arrive late. Everything behind them is
  // a register or a choice between registers. A fetch takes the slice from
  // the stage and the link work, and gives it up to the walk's read at the
  // last gate, so it adds nothing to the loop from the link RAMs.
  logic [7:0] idle_cell_address;
  logic [7:0] idle_link_address;

  assign link_index = stage_busy ? stage_index : list_index;
  assign link_wdata = stage_busy ? write_link : list_data;

  assign idle_cell_address = fetch_here ? fetch_cell[7:0] : stage_index;
  assign idle_link_address = fetch_here ? fetch_cell[7:0] : link_index;

  assign next_cell_address  = next_select ? read_next[7:0] : idle_cell_address;
  assign other_cell_address = other_select ? walk_cell[7:0] : idle_cell_address;
  assign next_link_address  = next_select ? read_next[7:0] : idle_link_address;
  assign other_link_address = other_select ? walk_cell[7:0] : idle_link_address;

  assign cell_enable  = drain_select || fetch_here || stage_busy;
  assign cell_write   = !drain_select && !fetch_here && stage_busy;
  assign cell_address = follow ? next_cell_address : other_cell_address;

  assign link_enable  = drain_select || fetch_here || stage_busy || list_valid;
  assign link_write   = !drain_select && !fetch_here && (stage_busy || list_write);
  assign link_address = follow ? next_link_address : other_link_address;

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

  // READ DATA TOWARD THE DRAIN
  // The read flag is kept twice, so that the link select carries a light load
  // while the data select fans out to 256 gates. Only the link copy is reset,
  // which also keeps synthesis from merging the two.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_held <= 1'b0;
      fetch_link_held <= 1'b0;
    end else begin
      link_held <= drain_select;
      fetch_link_held <= fetch_select;
    end
  end

  always_ff @(posedge clk) begin
    data_held <= drain_select;
    fetch_data_held <= fetch_select;
  end

  assign read_link  = link_rdata & {32{link_held}};
  assign read_data  = cell_rdata & {256{data_held}};
  assign fetch_link = link_rdata & {32{fetch_link_held}};
  assign fetch_data = cell_rdata & {256{fetch_data_held}};

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(stage_busy && list_valid))
        else $error("link work offered beside a full stage");
      write_lane_copies: assert (write_lane == {4{write_entry}})
        else $error("a lane copy of the write entry select differs from write_entry");
      one_read_per_slice: assert (!(link_held && fetch_link_held))
        else $error("walk read and fetch both returned from one slice");
    end
  end

endmodule
