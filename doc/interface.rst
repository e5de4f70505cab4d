Irtysh-SLB interface
====================

Irtysh-SLB takes four MAC receive streams, keeps or cuts each packet at its
first beat, appends a 16-byte trailer, and sends the results as frames of up to
2,048 bytes on one 256-bit egress stream. This note gives what is seen at the
ports and registers of ``slb_top``. It is the reference for the testbench and
the reference model. Internal structure is in the plan (``doc/plan.rst``).

Conventions
-----------

- Byte ``i`` of a 256-bit word is bits ``8*i+7 : 8*i``. Byte 0 is the first
  byte on the wire.
- ``*_empty`` counts the unused bytes at the top of a last beat, so a last beat
  carries ``32 - empty`` bytes. It is 0 on every other beat.
- Every handshake completes on a rising edge of its clock at which ``valid``
  and ``ready`` are both high.
- Multi-byte fields in the trailer are little-endian.
- Resets are active low and may assert at any time, asynchronously. They are
  released by the environment at any time too. Inside, each reset is
  synchronised to every clock that uses it. A pulse of any width is legal
  down to the minimum pulse width of the synchronisers' asynchronous clear in
  the cell library.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk_core``
     - in
     - core clock, 1.125 GHz (888.889 ps)
   * - ``clk_cfg``
     - in
     - ``clk_core`` divided by 2 outside the block, rising edges aligned
       with ``clk_core``; 562.5 MHz
   * - ``rx_clk0`` .. ``rx_clk3``
     - in
     - MAC receive clocks, 500 MHz, asynchronous to all other clocks.
       ``rx_clk{p}`` may stop while ``rx_rst_n{p}`` is low, and the other
       ports go on
   * - ``rst_core_n``
     - in
     - reset of the core domain: partitions' core side, buffer, drain,
       egress, and the core side of the registers
   * - ``rst_cfg_n``
     - in
     - reset of the AXI4-Lite slave and the registers held on ``clk_cfg``
   * - ``rx_rst_n0`` .. ``rx_rst_n3``
     - in
     - reset of MAC port ``p``'s receive side

MAC receive ports
-----------------

One set for each port ``p`` in 0 to 3, on ``rx_clk{p}``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``rx_valid{p}``
     - in
     - a beat is offered
   * - ``rx_ready{p}``
     - out
     - the beat is accepted at this edge
   * - ``rx_sop{p}``
     - in
     - first beat of a packet
   * - ``rx_eop{p}``
     - in
     - last beat of a packet
   * - ``rx_empty{p}[4:0]``
     - in
     - unused bytes of the last beat (read with ``rx_eop``)
   * - ``rx_error{p}``
     - in
     - MAC error on the packet (read with ``rx_eop``)
   * - ``rx_data{p}[255:0]``
     - in
     - 32 data bytes
   * - ``rx_timestamp{p}[63:0]``
     - in
     - arrival timestamp (read with ``rx_sop``)

A packet is one beat with ``rx_sop`` through the beat with ``rx_eop``; both may
be on one beat. The MAC may offer a beat on every ``rx_clk`` cycle.
``rx_ready{p}`` is low only while port ``p``'s receive side or the core is in
reset (see Resets) and while its receive FIFO is full. The FIFO never fills
when the port receives one beat every ``rx_clk`` cycle with packets of two
beats or more (33 bytes and longer), in any mix of such packets and in any
state of the buffer, nor with back-to-back one-beat packets (32 bytes or
fewer) on one or two ports. A full buffer shows as drops and cuts, never as
``rx_ready`` low. Back-to-back one-beat packets on four ports can still fill
it on a few ``rx_clk`` cycles while the buffer fills, once every cell of the
buffer has been used since reset. Ethernet frames are at least 64 bytes long.

Protocol faults of the MAC are handled so:

- A beat without ``rx_sop`` that arrives while no packet is open is discarded
  and not counted.
- A beat with ``rx_sop`` that arrives while a packet is open closes the open
  packet as aborted, with the bytes received so far, and starts a new packet.

Per-packet decision
-------------------

The slicer of port ``p`` decides a packet in the core cycle in which it takes
the packet's first beat from the port's receive FIFO, from the port's enable,
its credit and the tool backpressure level:

.. list-table::
   :header-rows: 1

   * - condition, first match
     - decision
   * - port disabled (``CONTROL.enable[p]`` = 0)
     - drop
   * - backpressure, credit >= ``cut_cells``
     - cut
   * - backpressure
     - drop
   * - credit >= 65
     - keep
   * - credit >= ``cut_cells``
     - cut
   * - otherwise
     - drop

Here ``credit = max(0, quota - held)``, ``quota`` is the port's quota in use
(``QUOTA_ACTIVE``), ``held`` is ``CELLS_HELD``, and
``cut_cells = 1 + ceil((S + 15) / 32)`` for the snap length ``S``. Both 65 and
``cut_cells`` are the most cells that a snippet of that decision can touch.

- **keep** captures the whole packet up to 2,032 bytes. A longer packet is cut
  at 2,032 bytes and marked oversize.
- **cut** captures the first ``S`` bytes (``SNAP_LEN``); a packet of ``S``
  bytes or fewer is captured whole and is not marked cut.
- **drop** writes nothing to the buffer. The packet is counted.

The snippet is the captured payload, padded with zero bytes to 16 bytes if it
is shorter, followed by the 16-byte trailer. Every snippet is therefore 32 to
2,048 bytes long. The port's sequence number counts every packet that reaches
the slicer, dropped or not, so that a gap in the sequence numbers seen at
egress shows a drop.

Trailer
~~~~~~~

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0-7
     - timestamp, ``rx_timestamp`` of the first beat
   * - 8-9
     - original length: bytes of the packet as received, or received before an
       abort; saturates at 65,535
   * - 10-11
     - captured length: payload bytes in the snippet, before padding
   * - 12
     - port number, 0 to 3
   * - 13
     - flags: bit 0 cut, bit 1 oversize, bit 2 MAC error, bit 3 aborted;
       bits 7:4 are 0
   * - 14-15
     - sequence number of the packet at its port, wrapping, 0 for the port's
       first packet after ``rst_core_n``

Cut is set when a cut decision removed bytes. Oversize is set when a keep
decision removed bytes. MAC error is ``rx_error`` of the last beat, and 0 on
an aborted snippet. An aborted snippet keeps the bytes captured before the
abort (bounded by its decision) and has original length equal to the bytes
received.

Egress
------

On ``clk_core``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``eg_valid``
     - out
     - a beat is offered
   * - ``eg_ready``
     - in
     - the receiver takes the beat at this edge
   * - ``eg_data[255:0]``
     - out
     - 32 bytes
   * - ``eg_last``
     - out
     - last beat of a frame
   * - ``eg_empty[4:0]``
     - out
     - unused bytes of the last beat

A frame is one or more complete snippets back to back, from any ports, and
starts at byte 0 of a beat. It holds at most 2,048 bytes. Snippets of one port
leave in the order in which their packets arrived. The order between ports is
free: the drain serves ports in turn, may take up to two more snippets of
one port before the next port's turn, and a bench must accept any
interleaving. A frame is closed when the next complete snippet, of whichever
port, would not fit in it, or when no port has a complete snippet.

While frames are available and ``eg_ready`` is high, the egress sends one beat
every core cycle provided that neighbouring frames are of equal length. With
112-byte packets on all four ports at full rate, snippets are 128 bytes and
frames are 2,048 bytes, so ``eg_valid`` stays high. ``eg_valid``, once high,
stays high with its beat unchanged until it is taken.

A frame is parsed from its end. Its last 16 bytes are the trailer of its
last snippet, whose captured length, padded to 16, gives where that snippet
starts; the trailer of the snippet before it ends just there.

A finished snippet whose last bytes share a cell with no later snippet is sent
without waiting for more traffic: its cell is written once the port's packer
has received no new bytes for ``FLUSH_CYCLES`` core cycles after the snippet's
end.

Tool backpressure is asserted to every port's slicer while ``eg_ready`` has
been low for ``BP_CYCLES`` or more consecutive core cycles, or while both
frame banks hold complete frames waiting to be sent. A bank counts until the
sender reads its last beat. A decision sees backpressure within 4 core cycles
of its cause starting, and loses it within 4 core cycles of its end. Under
backpressure the slicers cut rather than keep.

AXI4-Lite
---------

On ``clk_cfg``. 12-bit byte addresses, 32-bit data. ``s_axi_awaddr[1:0]`` and
``s_axi_araddr[1:0]`` must be 0; a misaligned access gets SLVERR.

.. list-table::
   :header-rows: 1

   * - ports
     - description
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - read data

The slave takes a write when both ``s_axi_awvalid`` and ``s_axi_wvalid`` are
high; ``s_axi_awready`` and ``s_axi_wready`` rise together, for one cycle. It
handles one write and one read at a time, and each may take several cycles,
so a master must wait for the response. A write and a read may be in progress
together. When a write and a read of the same register are accepted on the
same edge, the read returns the value before the write. Otherwise a read
accepted after a write's response returns the written value.

Responses are OKAY (0) or SLVERR (2). SLVERR is given for an unmapped or
misaligned address and for a write to a read-only register, whatever the
strobes. Such an access has no effect, and such a read returns 0.
``s_axi_wstrb`` selects the bytes written, and a write with all strobes low to
a writable register has no effect and gets OKAY.

Registers
---------

Global registers:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x534C4201
     - block identifier and version
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x0000000F
     - bits 3:0 ``enable``, one per port
   * - 0x008
     - ``FLUSH_CYCLES``
     - RW
     - 16
     - bits 7:0; idle core cycles before a partial cell is written. A value
       below 8 is stored as 8
   * - 0x00C
     - ``BP_CYCLES``
     - RW
     - 64
     - bits 15:0; consecutive ``eg_ready``-low core cycles that assert tool
       backpressure. 0 turns this cause off
   * - 0x010
     - ``QUOTA_COMMIT``
     - WO
     - 
     - a write with any strobe posts the four staged ``QUOTA`` values as a new
       quota set; reads return 0
   * - 0x014
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 quota set pending (RO), bit 1 tool backpressure (RO), bit 2 link
       parity error (sticky, write 1 to clear)
   * - 0x018
     - ``FRAMES``
     - RO
     - 0
     - frames sent on egress (last beats taken), wrapping

Port registers, at ``0x100 + 0x40 * p``:

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``SNAP_LEN``
     - RW
     - 128
     - bits 8:0, snap length ``S`` in bytes; a value outside 64 to 256 is
       stored as the nearer bound
   * - 0x04
     - ``QUOTA``
     - RW
     - 512
     - bits 11:0, staged quota in cells
   * - 0x08
     - ``QUOTA_ACTIVE``
     - RO
     - 512
     - quota in use by the port's slicer
   * - 0x0C
     - ``CELLS_HELD``
     - RO
     - 2
     - cells the port holds: written and not yet freed, reserved for the
       snippet being received, plus the two cells allocated ahead for it
   * - 0x10
     - ``PACKETS``
     - RO
     - 0
     - first beats seen by the slicer
   * - 0x14
     - ``BYTES``
     - RO
     - 0
     - bytes received, dropped packets included
   * - 0x18
     - ``KEPT``
     - RO
     - 0
     - keep decisions
   * - 0x1C
     - ``CUT``
     - RO
     - 0
     - cut decisions
   * - 0x20
     - ``DROPPED``
     - RO
     - 0
     - drop decisions
   * - 0x24
     - ``ABORTED``
     - RO
     - 0
     - snippets closed as aborted
   * - 0x28
     - ``FIFO_FULL``
     - RO
     - 0
     - core cycles in which the read side saw the receive FIFO full

Bits above a field are ignored on write and read as 0. The bounds of
``SNAP_LEN`` and ``FLUSH_CYCLES`` apply to the field's value.

Counters are 32 bits and wrap. A read returns the count at the core cycle in
which the port took the request; events of that cycle are not included.

A write to ``CONTROL``, ``FLUSH_CYCLES``, ``BP_CYCLES`` or ``SNAP_LEN`` takes
effect in the core at most 8 core cycles after its response. A packet whose
first beat was decided before that keeps its decision and snap length to its
end.

Quotas
~~~~~~

Credit is per port and counts 32-byte cells. Software stages new quotas in
the four ``QUOTA`` registers and posts them with ``QUOTA_COMMIT``. A posted set
replaces any set still pending. While a set is pending, each port uses the
lower of its active and its posted quota, and ``STATUS.pending`` is 1. The set
becomes active once, for every port, the larger of its posted quota and its
``CELLS_HELD`` sums to 2,048 or less; the check starts 16 core cycles after
the set is posted, so that lowered quotas have reached the slicers. No quota
change ever lets the ports hold more than the 2,048 cells of the buffer.

A port's reservation is made at a packet's first beat, under the quota in use
then, and stays until the packet's end, whatever is written to the quotas
meanwhile.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI write and read of one register accepted on one edge
     - the read returns the old value
   * - AXI read of a register accepted after a write to it and before that
       write's response
     - the read returns the old or the new value
   * - counter read while the counter counts
     - the count at the cycle the port took the request, that cycle's events
       excluded
   * - ``CONTROL``, ``SNAP_LEN`` or quota written while a packet is received
     - the packet keeps the decision, snap length and reservation of its
       first beat
   * - two ports write cells to one slice in one cycle
     - rotating priority; the other port's cell is written in a later cycle.
       Order within each port is kept
   * - drain and a port on one slice in one cycle
     - the drain reads; the port's write waits
   * - ``QUOTA_COMMIT`` while a set is pending
     - the new set replaces the pending one
   * - ``STATUS`` parity bit set and cleared on one edge
     - the bit stays set

Resets
------

No port accepts a transfer while the logic behind it is in reset, from the
edge of ``clk`` at which the reset asserts: ``rx_ready{p}`` and the AXI4-Lite
readies fall without waiting for a clock edge, and ``eg_valid`` likewise.

.. list-table::
   :header-rows: 1

   * - reset alone
     - in flight
     - during the reset
     - after release
   * - ``rx_rst_n{p}``
     - the open packet of port ``p`` is closed as aborted with the bytes
       already read from its FIFO; beats still in the FIFO are discarded.
       Other ports, the buffer, the drain and egress go on
     - ``rx_ready{p}`` low; other ports unchanged
     - ``rx_ready{p}`` rises within 16 ``rx_clk{p}`` cycles. A beat offered
       in the first cycle after release waits for ``rx_ready{p}`` and is then
       taken. The port's counters and sequence number keep their values
   * - ``rst_core_n``
     - every snippet in the buffer and every beat in the receive FIFOs is
       lost. A frame being sent stops at once, without ``eg_last``.
       Registers on ``clk_core`` (active quotas, pending set, counters,
       ``FRAMES``, ``STATUS``) return to reset values
     - every ``rx_ready{p}`` low, ``eg_valid`` low, AXI4-Lite readies low. An
       access accepted before is answered after release, and a read's data
       is the register's value before or after the reset
     - the buffer accepts cells from the first cycle. ``rx_ready{p}`` rises
       within 16 ``rx_clk{p}`` cycles. A ``QUOTA_COMMIT`` accepted before the
       reset is posted after release. An AXI4-Lite access in the first
       ``clk_cfg`` cycle after release is taken normally
   * - ``rst_cfg_n``
     - a write whose address and data were accepted is applied; its response
       is lost. A read in progress is lost
     - AXI4-Lite readies low; ``bvalid`` and ``rvalid`` low; traffic goes on
     - ``CONTROL``, ``FLUSH_CYCLES``, ``BP_CYCLES``, ``SNAP_LEN`` and the staged
       ``QUOTA`` values are back at reset values and take effect as after a
       write. Active quotas and a pending set are unchanged. An access in the
       first ``clk_cfg`` cycle after release is taken normally

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``test_mode``
     - in
     - 0 in use. At 1 every internal reset follows its pin directly
   * - ``scan_en``
     - in
     - 0 in use. At 1 scan chains shift and every clock gate is open
   * - ``scan_in[9:0]``
     - in
     - chain inputs
   * - ``scan_out[9:0]``
     - out
     - chain outputs; 0 in the RTL, where no chain is stitched yet

Chains 0 to 7 run through the partitions (partition ``p`` has chains ``2p``,
on ``clk_core``, and ``2p+1``, on ``rx_clk{p}``), chain 8 through the top's
``clk_core`` registers and chain 9 through its ``clk_cfg`` registers. Scan
flip-flops invert, so a chain's output is its input inverted once per flop.
