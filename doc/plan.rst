Irtysh-SLB plan
===============

Irtysh-SLB is the slicing and truncation buffer of a four-port 100GbE packet
broker. It takes four MAC receive streams, keeps or cuts each packet, appends
a trailer, stores the snippets in a shared 64 KB cell buffer and drains them as
frames of up to 2 KB on one 256-bit egress stream. It is built in ASAP7 at
1.125 GHz (888.889 ps) as two levels: the port partition ``slb_port``,
hardened once and placed four times, and the top ``slb_top`` with 18 SRAMs.

The behaviour at the ports and registers is specified in
``doc/interface.rst``. This note holds the structure, the contracts between
units, and the sizes and margins that the design rests on.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - clock
     - job
   * - ``slb_rx_fifo``
     - port
     - ``rx_clk`` / gated ``clk_core``
     - asynchronous FIFO of ``RX_FIFO_DEPTH`` words of 328 bits, reset
       handshake, wake request
   * - ``slb_slicer``
     - port
     - gated ``clk_core``
     - keep, cut or drop at the first beat; credit; trailer
   * - ``slb_packer``
     - port
     - gated ``clk_core``
     - byte rotator and accumulator into 32-byte cells; flush timer
   * - ``slb_cell_queue``
     - port
     - gated ``clk_core``
     - cells toward the crossbar on ``cw_``
   * - ``slb_port_stats``
     - port
     - gated ``clk_core``
     - counters, read over ``st_``
   * - ``slb_xbar``
     - top
     - bank-gated ``clk_core``
     - per-port write buffers, ``cur`` and ``nxt``, slice arbitration
   * - ``slb_list_mgr``
     - top
     - bank-gated ``clk_core``
     - free lists, free-cell caches, snippet lengths, complete counts,
       ``cr_freed``
   * - ``slb_slice``
     - top
     - bank-gated ``clk_core``
     - one ``fakeram7_256x256`` and one ``fakeram7_256x32`` behind wrappers
   * - ``slb_drain``
     - top
     - drain-gated ``clk_core``
     - list walk, byte alignment, frame build into two ``fakeram7_64x256``,
       egress send and skid buffer, tool backpressure
   * - ``slb_regs``
     - top
     - ``clk_cfg`` and ``clk_core``
     - AXI4-Lite slave, registers, quota sets, statistics requests
   * - ``slb_clock_gate``
     - both
     - 
     - wrapper of ``ICGx1_ASAP7_75t_R``
   * - ``slb_sync``, ``slb_reset_sync``
     - both
     - 
     - two-flop synchroniser; reset synchroniser (asynchronous assertion)

Partition ports
---------------

All on ``clk_core`` unless stated. Outputs of the partition are driven by
registers, except ``rx_ready``, ``st_ready`` and ``scan_out``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk_core``, ``rst_core_n``
     - in
     - ungated core clock from the trunk; raw core reset
   * - ``rx_clk``, ``rx_rst_n``, ``rx_*``
     - in/out
     - the MAC port, as at the top without the port suffix
   * - ``cw_valid``, ``cw_ready``
     - out/in
     - a cell is offered; the top takes it
   * - ``cw_data[255:0]``
     - out
     - the cell's bytes
   * - ``cw_fill[5:0]``
     - out
     - valid bytes, 1 to 32, from byte 0; below 32 only on a flushed cell
   * - ``cw_end``, ``cw_end_offset[4:0]``
     - out
     - a snippet ends in this cell, at this byte
   * - ``cr_freed[11:0]``
     - in
     - cells of this port freed by the drain, a wrapping count (level, never
       pulses, because the partition's clock may be stopped)
   * - ``cr_held[11:0]``
     - out
     - the port's ``CELLS_HELD``
   * - ``cfg_port[1:0]``
     - in
     - port number, tied at the top
   * - ``cfg_enable``, ``cfg_snap_len[8:0]``, ``cfg_quota[11:0]``,
       ``cfg_flush_cycles[7:0]``, ``cfg_backpressure``
     - in
     - configuration levels; ``cfg_quota`` is the quota in use
   * - ``st_valid``, ``st_ready``, ``st_sel[2:0]``
     - in/out/in
     - statistics request; ``st_ready`` is the partition gate's registered
       enable
   * - ``st_rvalid``, ``st_rdata[31:0]``
     - out
     - response, one cycle after the request is taken, for one cycle
   * - ``test_mode``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in/out
     - test; chain 0 on ``clk_core``, chain 1 on ``rx_clk``

``st_sel`` numbers the counters in register order: 0 ``PACKETS``, 1 ``BYTES``,
2 ``KEPT``, 3 ``CUT``, 4 ``DROPPED``, 5 ``ABORTED``, 6 ``FIFO_FULL``. A snippet
starts at byte 0 after reset; after a cell with ``cw_end``, the next snippet
starts at ``cw_end_offset + 1`` of the same cell, or at byte 0 of the next cell
if the offset is 31 or the cell is flushed.

Snippet and cell rules
~~~~~~~~~~~~~~~~~~~~~~

- Payloads under 16 bytes are padded to 16, so a snippet is at least 32 bytes
  and a cell holds at most one snippet end and one snippet start.
- The packer writes a partial cell only by a flush, and a flushed cell always
  ends at a snippet end.
- The flush timer starts when a snippet's last byte enters the packer and
  restarts only when new bytes enter. Beats of dropped packets and bytes
  discarded after a cut do not hold it off. The cell is written when the timer
  reaches ``cfg_flush_cycles``.

Credit
~~~~~~

``held = 2 + (committed - cr_freed) mod 4096``. ``committed`` counts, as a
wrapping number, the cells written by the port plus the cells reserved and not
yet written. The slicer adds its decision's worst case (65 for keep,
``cut_cells`` for cut) at the first beat, and at the snippet's end gives back
what the snippet did not use, so that ``committed`` then counts exactly the
cells written. ``held`` is therefore never below the cells that the port
occupies in the buffer, and returns to 2 when the port is idle and all its
cells are freed.

Top internal contracts
----------------------

Cell address is ``{slice[2:0], index[7:0]}``; slice ``s`` is bank ``s / 2``.

Link entry
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 10:0
     - next cell of the port's list
   * - 11
     - flushed: the cell holds fewer than 32 bytes, ending at the end offset
   * - 12
     - end: a snippet ends in this cell
   * - 17:13
     - end offset
   * - 29:18
     - length in bytes of the snippet that starts in this cell, 0 if none
   * - 30
     - length valid
   * - 31
     - even parity over bits 30:0

A cell's link entry is written with its data, in the same cycle, slice and
address, with ``next`` = the port's ``nxt``. When a snippet starts and ends in
one cell (32 bytes from byte 0), its length is written with the data.
Otherwise the length is written later, whole, from a per-port copy of the
start cell's entry, in a link cycle that neither the drain nor a write uses.
If the drain has read the start cell before the length is known, or reads it
in the cycle of the length write, the length is sent to the drain instead
(``bm_len_*``). A snippet counts as complete only after one of these.

Reset state
~~~~~~~~~~~

Port ``p`` starts with ``cur`` = cell ``{2p, 0}`` and ``nxt`` = cell
``{2p+1, 0}``, and the drain's head of port ``p`` is ``{2p, 0}``. Each slice's
never-used counter starts at 1 for slices that gave a cell at reset and at 0
for the others, and hands out cells in index order before the slice's free
list is used.

List manager and drain
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - timing
     - meaning
   * - ``dr_rd_valid``, ``dr_rd_cell[10:0]``, ``dr_rd_port[1:0]``
     - drain
     - same cycle, combinational
     - the drain reads this cell of this port's list now; it owns the slice
       for the cycle. The cell is freed by the read
   * - ``dr_take_valid``, ``dr_take_port[1:0]``
     - drain
     - same cycle
     - the drain starts this port's oldest complete snippet
   * - ``bm_rd_data[255:0]``, ``bm_rd_link[31:0]``
     - list manager
     - the cycle after ``dr_rd_valid``, for one cycle
     - the cell's data and link entry
   * - ``bm_complete[3:0]``
     - list manager
     - registered
     - port has a complete snippet not yet taken
   * - ``bm_len_valid``, ``bm_len_port[1:0]``, ``bm_len[11:0]``
     - list manager
     - registered pulse
     - the length of the port's next snippet, whose start cell the drain has
       already read

The drain walks one cell a cycle. Within a snippet the next address is the
link entry's ``next``, read the cycle before; this one-cycle loop through the
slice decode is the top's critical path. A port's residue (the bytes of a
boundary cell after a snippet end) is held in the drain with the length of
the snippet that starts there. The drain never reads a cell twice.

Clock gates and enables
-----------------------

Each gate's enable is a register on the ungated ``clk_core`` beside the gate.
A gate passes the edge after a cycle in which its enable register is 1. A
transfer into a gated region completes only on an edge that the gate passes.

.. list-table::
   :header-rows: 1

   * - gate
     - region
     - enable terms
   * - ``u_port{p}.u_gate``
     - the partition's core side
     - FIFO not empty (the registered compare of the synchronised write
       pointer), an open packet, a partial cell, cells in the cell queue,
       ``held`` above 2, ``st_valid``, receive reset seen on the core side,
       core reset
   * - ``u_gate_bank``
     - crossbar, list manager, slices
     - any ``cw_valid``, any cell in the buffer, list work pending, core
       reset
   * - ``u_gate_drain``
     - drain, frame banks, egress
     - any complete snippet, a frame being built or sent, ``eg_valid``,
       core reset

``cw_ready`` is ``u_gate_bank``'s enable register and the crossbar's own
ready. ``st_ready`` is the partition's enable register. ``scan_en`` opens every
gate.

Receive FIFO reset
------------------

The two FIFO pointers are always reset together, by a handshake between the
two sides:

- The receive side raises ``fifo_rst_req`` (reset value 1) while its own reset
  or the synchronised core reset is active. ``rx_ready`` is forced low at once
  by both asynchronously asserted synchroniser outputs.
- The core side synchronises ``fifo_rst_req`` with two flops and registers it
  twice more before any use. While it is seen high the core side stops
  reading, closes an open packet as aborted, sets the read pointer to 0 and
  raises ``fifo_rst_ack`` (reset value 1).
- The receive side, on seeing ``fifo_rst_ack``, sets the write pointer to 0.
  Once its reset causes have ended it drops ``fifo_rst_req``.
- The core side, having seen the request high and then low, drops
  ``fifo_rst_ack`` and reads again. The receive side raises ``rx_ready`` when
  it sees the acknowledge low.

The core side ignores the synchronised write pointer while its acknowledge is
high, and the receive side ignores the synchronised read pointer while its
request is high, so that neither reads a pointer in the middle of a jump.
