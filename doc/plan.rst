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
       egress send and three-beat egress buffer, tool backpressure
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
     - a cell is offered, and the top takes it. Once high, ``cw_valid``
       stays high with its cell unchanged until the cell is taken, a core
       reset aside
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
       enable and the synchronised core reset, so it is low while the
       partition's core side is in reset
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
  reaches ``cfg_flush_cycles``. A flush that falls due while the cell queue is
  full waits, and bytes that enter before the cell is written join it.

Credit
~~~~~~

``held = 2 + (settled + reserved - cr_freed) mod 4096``. ``settled`` counts,
as a wrapping number, the cells started by the port's ended snippets, and
``reserved`` is the worst case of the open snippet's decision (65 for keep,
``cut_cells`` for cut), set at its first beat. The slicer settles a snippet in
the cycle after its last beat or its abort. By then the packer has taken every
chunk of the snippet but the one still held by the slicer, so the cells still
to start follow from the packer's fill and those bytes plus the 16-byte
trailer. The count is added to ``settled`` and ``reserved`` returns to 0.

The room flags and ``cr_held`` are registered from ``held``, and in the
settling cycle they take the settled count in place of the reservation, so
that a first beat decided one cycle later, straight behind the trailer,
already sees it. A first beat after an aborted snippet waits that one cycle.
``held`` is therefore never below the cells that the port occupies in the
buffer, counts exactly those cells once the port has no open snippet, and
returns to 2 when the port is idle and all its cells are freed.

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

A granted cell is placed with its link entry (``next`` = the port's ``nxt``)
and index in its slice's write stage, and both reach the macros together
from that stage, in the next cycle that the drain leaves to the slice. When
a snippet starts and ends in one cell (32 bytes from byte 0), its length is
written with the data. Otherwise the length is written later, whole, from a
per-port copy of the start cell's entry, in a cycle with an empty stage and
no drain read on that slice, and only once every cell of the snippet is in
the macros. If the drain has read the start cell before the length is
known, or reads it in the cycle of the length write, the length is sent to
the drain instead (``bm_len_*``). A snippet counts as complete only after
one of these.

Write stage
~~~~~~~~~~~

Each slice holds a write stage of two entries of 297 bits (data, link entry,
index and port) beside its macros, so that the long wires from the per-port
write buffers to the macro row get a cycle of their own. The entry that goes
into the macros next is chosen by four registered copies of its select, one
for each 64-bit lane of the cell macro's write data, so that no single flop
drives 256 select gates (R23: the select through chains of BUFx2 into the
write data missed setup by 179.9 ps at global route). An assertion holds the
copies equal, and synthesis keeps them apart.

Each port's write buffer in the crossbar holds two cells: its head, which
all eight slices read, and the cell behind it. The head is a register of its
own, loaded on a grant from the cell behind it (buffer full) or from the
port, and on an accept into an empty buffer; the cell behind it is loaded on
an accept into a buffer of one. So the 256-bit words that cross the die to
the slices leave flops, and the late grant reaches only the head's load
enables beside the buffer. A grant that empties the buffer loads a word that
is never read.

- Each slice's arbiter picks among requests made from registers only. A pick
  is granted when the stage has a free entry and the port has a cell for the
  link entry's ``next``, and is dropped after the arbiter otherwise.
- A granted cell always enters the free entry at its edge and leaves its
  port's write buffer in the same cycle. The free entry is known from
  registers, so neither the pick nor the drain's decode reaches an entry's
  enable. A dropped pick loads an entry that stays empty.
- The older full entry goes into the macros in every cycle that neither of
  the drain's reads takes the slice. While the drain holds the slice, both
  entries keep their cells.
- The macro pins see only the drain's index and decode against the stage or
  the list work, which come from registers.
- Each length queue entry keeps a mask of the slices whose stage holds cells
  of its port when its end cell is granted. It acts only when the mask is
  empty. The mask clears from registers, one cycle after the write.

Reset state
~~~~~~~~~~~

Port ``p`` starts with ``cur`` = cell ``{2p, 0}`` and ``nxt`` = cell
``{2p+1, 0}``, and the drain's head of port ``p`` is ``{2p, 0}``. Each port then
takes its next ``nxt`` by stepping through the slices with its own stride,
``2p + 1`` (1, 3, 5 and 7), skipping slices with no cell at hand and trying its
own slice last. With a common stride of 1, ports that met once on a slice kept
meeting, moved round the slices together and starved the port that lost every
clash; the distinct strides send them apart at once. The search runs one cycle
ahead, from registers, and leaves the chosen slice in the port's ``aim``. A
port whose ``nxt`` is empty takes a cell from its aimed slice, and may be
granted in the same cycle with that cell as the link entry's ``next``, so that
a take never waits for a grant. Write requests come from registers only, and a
grant to a port with neither ``nxt`` nor a take in that cycle, or whose
slice's stage has no free entry, is dropped after the arbiter. When the aimed slice has run dry since the search, the take fails
and the port searches again. When two ports aim at one slice in a cycle, the
priority between them rotates after every such clash. Each slice's never-used
counter starts at 1 for slices that gave a cell at reset and at 0 for the
others, and hands out cells in index order before the slice's free list is
used.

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
   * - ``dr_walk_link``, ``dr_walk_stay``, ``dr_walk_go``, ``dr_walk_other``,
       ``dr_walk_cell[10:0]``
     - drain
     - same cycle, a few gates from registers
     - the terms of this cycle's read: a link entry arrives and is followed
       unless it ends a snippet, it is followed at a snippet end too, a read
       may issue, and the read to make when the entry is not followed. Each
       slice decodes its ownership and index from these and ``bm_rd_link``
   * - ``dr_fetch_try``, ``dr_fetch_cell[10:0]``
     - drain
     - same cycle, registers
     - the drain's second read (the fetch), of a port's head cell ahead of
       its take. A slice that the walk's read also selects gives the cycle to
       the walk
   * - ``dr_fetch_valid``, ``dr_fetch_port[1:0]``
     - drain
     - same cycle, combinational
     - the fetch won its slice. The cell is freed by the read
   * - ``bm_rd_link[31:0]``
     - list manager
     - the cycle after ``dr_rd_valid``, for one cycle, and zero otherwise
     - the cell's link entry, straight from the link RAMs
   * - ``bm_rd_data[255:0]``
     - list manager
     - two cycles after ``dr_rd_valid``, for one cycle, and zero otherwise
     - the cell's data, from each bank's read data register
   * - ``bm_fetch_link[31:0]``, ``bm_fetch_data[255:0]``
     - list manager
     - one and two cycles after ``dr_fetch_valid``, for one cycle, and zero
       otherwise
     - the fetched cell's link entry and data, on a return path of their own
   * - ``bm_complete[3:0]``
     - list manager
     - registered
     - port has a complete snippet not yet taken
   * - ``bm_len_valid``, ``bm_len_port[1:0]``, ``bm_len[11:0]``
     - list manager
     - registered pulse
     - the length of the port's next snippet, whose start cell the drain has
       already read

The Murphi models (see the model-check note) added three rules that the
contract above leaves open:

- The grant of a snippet's end cell compares the drain's read address of
  the same cycle with the port's start cell. On a match the length goes to
  the drain, because a registered flag would miss that read and queue a
  rewrite of a cell that the drain has just freed. A rewrite that issues in
  the cycle of such a cancel lands in the freed cell's own entry and does
  not count as done.
- ``bm_len`` may reach the drain in the same cycle as the link entry of the
  boundary cell in which that snippet starts, so the drain takes the link
  entry first and then the length.
- A freed cell waits in a push queue when its slice's cache is full, and
  pushes use only link cycles with an empty stage and no drain read. The buffer manager holds four cached and
  four queued cells per slice, and an assertion fires if a fifth freed cell
  finds both full. The model shows the loss at a cache of one entry. We have
  not shown that eight consecutive frees into one slice without such a cycle
  are unreachable at full size, and list that as open. The cycle model
  contains the two-entry write stage and the slices' decode of the walk's
  read, but not the fetch (see the model-check note).

Link work (free-list pushes, length rewrites and refills) is offered to a
slice from registers, without the drain's read address. The drain wins at the
link RAM pins, and the work counts as done in the next cycle only if neither
of the drain's reads used the slice in the cycle of the offer. That outcome
is loaded into a register of its own at the offer. A push, a refill or a
rewrite of one queue entry is not offered again in the cycle after it was
offered, because its effects reach the registers only at the end of that
cycle. A refilled cell therefore shows in the cache two cycles after the
refill is offered, and a slice refills below three cached cells. Freed and
refilled cells enter the cache at the front, where cells are also taken, and
pushes leave from the back.

Length queue
~~~~~~~~~~~~

Each port's length queue is a ring of eight entries, one for every snippet
end granted and not yet complete. An entry holds the start cell, the start
cell's link entry below the length field, the length, its state (done, send
or rewrite) and its slice mask. Entries complete in order from the front, so
``bm_complete`` keeps the port's snippet order, but their rewrites may finish
out of order.

Each port has two rewrite lanes, one for start cells in even slices and one
for odd slices. In every cycle each lane picks, for the next cycle, the
oldest settled rewrite of its parity that it is not offering in this cycle,
and registers that entry's cell and rewritten link entry. The link address and
data therefore come from these registers, as before. A lane with two settled
rewrites offers one in every cycle, and a rewrite that loses its cycle to a
stage write, a push, another port or the drain is offered again two cycles
later while the lane tries another entry in between.

A drain read can only hit the front entry's start cell, because the drain
reads a start cell only after the snippet before it is complete, and fetches
only the head of a complete snippet. So only the front is compared with the
two freed stages (one for each of the drain's reads), and an assertion checks
that no entry behind it matches.

An end cell waits at the head of its port's write buffer only while all
eight entries are in use, and the buffer keeps accepting cells meanwhile.
Back-to-back one-beat packets (a 33-byte snippet every ``rx_clk`` cycle)
need 0.444 rewrites a core cycle a port. A lane that offers one entry needs
two cycles for it, and on one port the drain, one cycle behind the writes,
often reads the front's start cell in the cycle of its rewrite, so each lane
must be able to turn to the next entry. Two lanes and eight entries keep
``rx_ready`` high for every length from 1 to 32 bytes on one, two and four
ports from an empty buffer (4,000 core cycles each), where four entries or
one lane let it fall on four ports. With four ports of 32-byte packets
after the never-used cells are spent, ``rx_ready`` still falls on a few
``rx_clk`` cycles while the buffer fills. End cells then wait for the length
queue on only 3 cycles, and the write buffers fill because grants are lost,
so that limit lies in the write path and allocation, not in the length queue.
The write buffer stays at two cells. Four to eight cells a port left
the four-port 32-byte phase stalling with some seeds (run R28), so the
remaining limit is the grant rate, not the buffer depth. A backup slice for a
failed take raised the grant rate enough to keep ``rx_ready`` high (R29),
but it also let a slice's free cell cache overflow when egress was ready
only 70% of the time during such fills, so a mend of the grant rate must
also bound the frees that one slice can receive without a push cycle.

The drain walks one cell a cycle. Within a snippet the next address is the
link entry's ``next``, read the cycle before, and this one-cycle loop is the
top's critical path. Each slice decodes the read itself from the link entry
and the ``dr_walk_*`` terms, so the entry goes from the link RAMs straight to
the slices. The slice registers its decode as two read flags that gate its
link word and its data word onto the bank's outputs. The link word goes on to
``bm_rd_link`` in the same cycle. The data words of a bank's two slices are
joined and registered beside the macros, and the bank registers' outputs are
joined into ``bm_rd_data`` one cycle later, so the 256-bit wires across the die
to the drain start at flops (R22; before, the OR of eight slices' RAM outputs
crossed the cell macro row in the cycle of the read and was the top's worst
path in R20). Each cell read enters a
seven-entry queue as its link entry leaves the RAM, and its data word is
written into that entry one cycle later. A builder decision on an entry whose
word arrives in the decision cycle takes the word from ``bm_rd_data`` itself. In the cycle of the link entry the frame planner
checks the length of any snippet that starts in the cell against the room
left in the frame, so the frame break is kept as a flag with the entry. The
walk issues a read only while the queue holds at most six cells, counting
the one in flight.

Beside the walk, the drain fetches one head cell a cycle (R30). A port is
fetched when it has a complete snippet, is not being walked and has no
fetched cell in store, and the next port in round robin goes first. The
fetch's slice bits and index are registers (``dr_fetch_try``,
``dr_fetch_cell``). In each slice they choose between the fetch and the
stage or link work ahead of the walk's decode, which stays the last gate in
front of the macro pins, so the walk wins a slice that both select and the
loop from the link RAMs gains no logic. A fetch that loses its slice is
tried again in the next cycle. A fetch holds its slice as a walk read does:
the stage and the link work wait, and the cell is freed. The two reads of a
cycle are therefore always in different slices, and they are of different
ports because the port being walked is never fetched. The list manager has a
second freed stage for the fetch, which feeds the slice's free pool,
``cr_freed``, the length queue front, the rewrite lanes' cancel, link-work
completion and the parity check in the same way as the first.

The fetched link entry returns on ``bm_fetch_link`` in the next cycle and the
cell word on ``bm_fetch_data`` a cycle later, through a second set of bank
registers beside the macros. The drain keeps one fetched cell for each port,
with its link fields and word. At a take of a fetched port the walk reads the
cell after it at once, from a register, and the fetched cell enters the queue
in the next cycle ahead of that read's entry, so the take costs no read
cycle. A fetched cell that ends its snippet is taken without a read, and its
residue (with any ``bm_len`` that arrived for it) becomes the port's at the
take, since until then the port's residue belongs to the snippet being taken.
A take whose fetch is still on its way back waits one cycle, unless the walk
can stay with its own port instead (below). Two entries may
enter the queue in one cycle, so the walk takes a fetched cell only while
the queue holds at most five, counting the entries that enter in the cycle.
The planner checks a fetched head from registers, and the read entry beside
it never starts a snippet.

At a snippet end the walk moves on to the next port in turn, except while
that port's head is being fetched (the fetch tries it in this cycle, or its
link entry arrives now) and the walked port has another complete snippet.
Then the walk stays and follows the end cell's link entry into its own next
snippet, which costs no cycle, while the fetch keeps its slice. Reading the
candidate's head itself would take the slice from the fetch of that very
cell and cost the take a read cycle. A stay gives the walked port an extra
snippet in its turn, so stays are handed round:

- The first stay past a candidate is allowed only to the port that the last
  stay passed, or to any port once that one has no complete snippet.
- A port that has just stayed may stay once more, because its read can take
  the slice of the candidate's fetch and delay that head by a cycle. After
  two stays in a row the candidate is taken.

Without the hand-over, three ports settled into an order in which one port
was never passed and another never stayed, so the port served least was left
to drain alone at the end of a backlog. The choice is registered
(``stay_open``), so ``dr_walk_stay`` still comes from registers, and the
order between ports stays free at the interface.

The fetch adds 303 wires across the die: 256 data and 32 link wires from the
bank registers and link RAMs to the drain, and 15 from the drain to the
slices and the list manager (``dr_fetch_try``, ``dr_fetch_valid``,
``dr_fetch_cell`` and ``dr_fetch_port``). Its bank registers add 1,024
flops beside the macros, as many as the first return path has.

The builder then works in two stages. In the decision stage it looks only at
registers (the fields of the head, next and third entries, the byte offset in
the unfinished beat and the frame state). It settles which bytes fill the
beat, whether a beat is written, whether the frame closes and how many entries
leave the queue. In the placement stage, one cycle later, it rotates and
merges those bytes and writes the beat to the frame bank. The bytes come from
copies of the head and next words taken at the decision edge, and from the
port's residue, read a cycle early.

A frame break is flagged on the first entry of the next frame. When the head
ends the frame on a beat boundary and that entry has not arrived yet, the
builder writes the last beat without closing the frame. The close is then
made in the next decision, beside the first beat of the next frame in the
other bank, so it takes no cycle of its own. Such a late close marks the frame
complete from the decision edge, because its last beat reaches the bank in the
same cycle.

A bank may be read for sending from the cycle after its last beat is written.
A new frame may be decided into a bank in the cycle in which the sender reads
that bank's last beat, so the placement stage costs no turnaround cycle. A
port's residue (the bytes of a boundary cell after a snippet end) is held in
the drain with the length of the snippet that starts there. The drain never
reads a cell twice.

The sender reads a frame bank beat while the egress buffer, counting the beat
in flight, holds at most two beats. The egress buffer is a ring of three beats
read through a registered one-hot pointer, so ``eg_ready`` reaches only the
pointer, the pointer's four lane copies, the occupancy count and the
``eg_valid`` flop: each 64-bit lane of ``eg_data`` reads the entries through
a copy of the pointer of its own (R23: the one pointer into ``eg_data`` missed
setup by 115.3 ps at global route). An arriving beat is
written at the write pointer whatever ``eg_ready`` does. Before R23 the buffer
was an output register with two skid entries, and ``eg_ready`` selected the
register's 256-bit load, which missed setup by 198.6 ps after the tree (R22).
The ports behave the same, as a three-beat first-in first-out queue.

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
ready. ``st_ready`` is the partition's enable register, held low by the
partition's core reset. ``scan_en`` opens every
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

Rates
-----

One ``rx_clk`` cycle is 2.0 ns and one core cycle 0.889 ns, so a port at full
rate delivers 0.444 beats a core cycle, and its FIFO is read 2.25 times faster
than it fills.

.. list-table::
   :header-rows: 1

   * - path
     - worst demand
     - capacity
   * - one MAC port
     - 0.444 beats a core cycle
     - FIFO read, 1 a core cycle
   * - one port's cells
     - 0.556 a core cycle (64-byte packets give 80-byte snippets, 2.5 cells
       each 4.5 core cycles)
     - 1 a cycle when granted
   * - all writes
     - 2.22 cells a core cycle
     - 8 slices, of which the drain holds up to two a cycle
   * - drain
     - 1 beat a core cycle, and more than 1 cell when snippets end in
       flushed cells (7 cells for 6.75 beats at 216 bytes)
     - 1 list step and 1 head fetch a cycle

The workload point is 112-byte packets on all four ports. Each packet is four
beats (the last one of 16 bytes) and becomes a 128-byte snippet of exactly
four cells, so the ports offer 4 x 4 / 9 = 1.78 cells a core cycle against a
drain of 1. The buffer fills in about 2,048 / 0.78 = 2,600 core cycles, after
which the slicers drop what the credit cannot hold. With the default snap
length of 128 bytes a cut of a 112-byte packet captures it whole, so every
snippet is 128 bytes whatever the decision, and every frame holds 16 snippets
(2,048 bytes, 64 beats).

Receive FIFO depth and wake
---------------------------

We count from the ``rx_clk`` edge that writes the first beat into a sleeping
FIFO (t = 0):

- The first ``clk_core`` edge after the write captures the Gray pointer in the
  first synchroniser flop (c1, at most 0.889 ns later), the second flop follows
  at c2, and the registered compare, which is the gate's enable register,
  at c3. The gate passes c4, which reads the FIFO.
- So the first read is 4 core cycles after the write (3.56 ns), 5 with a
  metastable capture (4.44 ns). The cap is 7 core cycles, and the FIFO's
  assertion checks it.
- The read pointer returns through two ``rx_clk`` flops. A read at 4.44 ns is
  seen by the writer after the edge at 8 ns, or after the edge at 10 ns with a
  metastable capture there too.
- The writer writes at 0, 2, 4, 6 and 8 ns, so it sees at most 5 entries
  occupied before the first read reaches it. After that the reader, at 2.25
  times the write rate, keeps the writer's view at 3 or below.

The peak is 5 entries, so 6 is the least depth at which ``rx_ready`` never falls
in sustained traffic. This holds, for packets of two beats or more, while
``cw_ready`` is low only in the first cycle of a cell offered after an idle
cycle. The first synthesis at depth 6 gave 21,363 cells and the
first placement 21,790 with taps. Each further entry adds about 700 cells
(328 flops and their read mux), so depth 8 comes nearest the planned 24,000
placed cells, and ``RX_FIFO_DEPTH`` is 8. The wake test measured a peak of 5
entries seen by the writer with late captures on both crossings, 3 without.

The pointers are Johnson counters of ``RX_FIFO_DEPTH`` bits rather than binary
Gray counters. Like a Gray count, they change one bit a step, so a
synchroniser never captures a mixed value, and a slot is selected with one
XOR of two neighbouring bits.

Top size
--------

The specification plans 82,000 cells for ``slb_top`` and 24,000 for
``slb_port``. The flow's synthesis of the current RTL gives the top 117,929
cells, of which 12,204 are buffers and ties (R31). Sign-off's size check
counts 105,703 cells with buffers and ties aside, within its bar of 1.5
times the plan (123,000).

The flat netlist does not show which unit a cell belongs to, so the units
below come from a second synthesis of the top with its hierarchy kept, using
the same reading, flop mapping and abc script. No optimisation crosses a
module boundary there, so the units add up to 128,551 cells, 9.0% more than
the flat synthesis. The table is generated by ``make unit-sizes`` at commit
081118a.

.. list-table::
   :header-rows: 1

   * - block
     - unit
     - cells
     - buffers and ties
     - flops
     - area (um2)
   * - buffer
     - slices (8), write stages and port select
     - 34,894
     - 3,322
     - 4,856
     - 4,514
   * - buffer
     - crossbar and write buffers
     - 12,560
     - 1,164
     - 2,310
     - 1,594
   * - buffer
     - list manager
     - 21,739
     - 1,986
     - 2,538
     - 2,615
   * - buffer
     - free pools (8)
     - 6,120
     - 504
     - 784
     - 742
   * - buffer
     - bank read registers
     - 5,257
     - 0
     - 2,049
     - 866
   * - drain
     - walk
     - 7,616
     - 591
     - 1,364
     - 937
   * - drain
     - queue
     - 16,512
     - 1,705
     - 2,543
     - 2,041
   * - drain
     - build
     - 16,233
     - 1,349
     - 1,761
     - 1,900
   * - drain
     - send
     - 102
     - 4
     - 15
     - 13
   * - drain
     - egress skid
     - 3,260
     - 275
     - 807
     - 471
   * - drain
     - frame bank ports and frame count
     - 924
     - 69
     - 54
     - 93
   * - regs
     - registers, decode and quota sets
     - 3,265
     - 367
     - 517
     - 404
   * - top
     - reset synchronisers, clock gates, glue
     - 47
     - 8
     - 11
     - 7
   * - macros
     - SRAMs (18)
     - 18
     - 0
     - 0
     - 27,802
   * - partitions
     - ``slb_port`` (4, black boxes)
     - 4
     - 0
     - 0
     - not in the views
   * - total
     - units summed, hierarchy kept
     - 128,551
     - 11,344
     - 19,609
     - 43,998
   * - total
     - flow synthesis, flattened
     - 117,929
     - 12,204
     - 19,513
     - 43,155

The first estimate of 16,000 cells foresaw a much smaller buffer, and the
buffer alone now takes 80,570 cells. The eight slices' two-entry write
stages with their 4:1 select of the ports' 256-bit head cells take 34,894,
the crossbar's per-port write buffers 12,560, and the list manager with its
length queues of eight entries and two rewrite lanes a port 21,739. The
drain adds 44,647 cells, of which 16,233 are in the builder with its two
256-bit byte rotators, 16,512 in the seven-entry cell queue with its second
entry source, and 7,616 in the walk with its four fetched cells. The fetch
(R30) added 15,241 cells to the units (2,215 flops, 1,720 um2), of which
5,257 cells are the two sets of bank read registers, and the walk's stays
(R31) 84 cells and 6 flops. The list manager's RTL and the synthesis
scripts did not change in R31, and we have not found why its count fell
by 892 cells between the two syntheses.

Reservations
------------

A snippet may start at any byte of a cell. A cut snippet of ``S`` bytes plus
its trailer (``S + 16`` bytes) that starts at byte 31 has 1 byte in its first
cell and ``S + 15`` in the following ones, so it touches at most
``cut_cells = 1 + ceil((S + 15) / 32)`` cells: 4 cells at ``S = 64`` and 10 at
``S = 256``. A kept snippet is at most 2,048 bytes and touches at most 65
cells. The two cells allocated ahead for each port are counted in ``held``,
so the ports together never hold more than the sum of their quotas, which a
quota set may only make active when it fits in 2,048.

A partial cell waiting for its flush is part of the port's ``settled`` count
until it is written, so a flush never needs credit.

Egress efficiency
-----------------

A frame is built in one bank, one beat a cycle, while the other bank is sent,
one beat a cycle. The banks change roles when both are done, so a pair of
neighbouring frames of ``a`` and ``b`` beats takes ``max(a, b)`` cycles for
each, and the egress carries ``(a + b) / (2 max(a, b))`` beats a cycle.

With frames of equal length this leaves the builder no slack. It may start a
frame only when the sender reads that bank's last beat, and must have closed
it when the sender finishes the other bank, so every decision must write a
beat. A decision that writes none costs one egress beat.

The table gives the two-bank figure. The RTL reaches it when the drain's
reads keep up with the beats:

- A head that leaves the beat short needs the entry behind it in the same
  decision, or the decision writes no beat. The queue holds seven entries and
  the walk reads while it holds at most six, counting the read in flight, so
  the entries gained while the builder pauses are kept. In simulation of four
  ports at line rate with the buffer full, 76-byte snippets (62-beat frames)
  run at 1.00. Six entries with a credit of five leave 7 beats in 1,000
  unsent there.
- A snippet that ends in a flushed cell, which holds no start of a next
  snippet, needs more cell reads than beats: seven for 216 bytes (6.75
  beats), five for 144 bytes (4.5 beats). Once the buffer is full and every
  port drops packets, most snippets end that way, so one read a cycle cannot
  keep up. The fetch (see the drain's pipeline) takes the read cycle out of
  every take whose head is in store, so a snippet of ``n`` new cells costs
  ``n - 1`` walk cycles, fewer than its beats. In the bench's
  ``backlog_kept`` phase (four ports of back-to-back 200-byte packets at
  ``SNAP_LEN`` 256, 216-byte snippets, 61-beat frames) and ``backlog_cut``
  phase (129 to 160-byte packets at ``SNAP_LEN`` 128 with quotas of 66,
  144-byte snippets, 63-beat frames), ``eg_valid`` stays high in all 4,941
  and 2,709 judged cycles (R30, seeds 1 and 2). A probe of the same traffic,
  not kept in the bench, found every take's head in store, and 44 of 517 and
  93 of 690 fetches lost their slice to the walk and were made again. The
  same probe with four ports of 17, 24, 32, 40 and 48-byte packets (33 to
  64-byte snippets of one or two new cells, frames of 2,016 to 2,048 bytes)
  kept ``eg_valid`` high in every steady cycle.
- The late close (see the drain's pipeline) removed the other lost decision,
  so 144-byte snippets run at 1.00.

How far ahead the fetch must run follows from a port's turn. A port can be
fetched from the cycle after the link entry of its snippet's end cell
arrives, and a take can use the fetched cell two cycles after the fetch, so
a port whose snippets of ``n`` new cells all start from fetched heads is
taken at most once in ``n + 2`` cycles. With four ports backlogged the port's
next take comes three snippets later, after ``3(n - 1)`` cycles when every
take finds its head in store, so the store is in time from ``n = 2``. At
``n = 2`` a fetch is needed in every cycle, and a lost fetch costs the next
take one cycle. From ``n = 3`` on there are spare cycles to repeat a lost
fetch. One store per port is enough, because a port is fetched at most once
between two of its takes. A one-cell snippet gains nothing, since its take
still takes a cycle, but it never needs more reads than beats either.

With two or three ports the turn is shorter than the fetch's round trip, and
the walk's stays (see the drain's pipeline) fill the gap. A take through the
link entry reads all ``n`` cells but needs no fetch, so with two ports and
two-cell snippets the takes alternate between a fetched head and the link
entry, 1.5 cycles a snippet. That is exactly the 1.5 beats of a 48-byte
snippet, and 2.5 cycles cover the 2.5 beats of an 80-byte one.

The list itself bounds the rest. A cell's address is known only from the
link entry of the cell before it, so a port's list advances one cell a cycle
through the walk's loop, and one cell in two cycles through the fetch, whose
address and returned entry both pass a register. With one port backlogged a
frame therefore takes as many cycles as it has cells. With two or three
ports, snippets whose flushed last cell holds fewer than 16 bytes need more
cells a cycle than the walk and the fetch give together. A second pointer
would need a second link word per cell, but the requirements fix the link
RAMs at 256 x 32 and a start cell's entry uses all 32 bits. A fetch whose
entry the take used in the cycle it arrives would shorten the round trip by
one cycle, but it would put a second path from a link RAM's output onto the
cell macros' address pins beside the walk's (see the drain loop budget), and
we have not built it.

The walk's stays also depend on a hand-over rule: a first stay is allowed
only to the port that the last stay passed, and that mark clears only when
the passed port runs out of complete snippets. With three ports of 48-byte
snippets the passed port can stay backlogged without ever ending a snippet
while its candidate's head is being fetched, and then no port may stay
again. This is read from the RTL and matches the bench at seed 2 below. It
was not counted in the RTL in R32.

Behind a held egress, with ``FLUSH_CYCLES`` 16 and packets spaced past the
flush so that every snippet ends in a flushed cell, the bench's
``equal_frames`` phases (R32, seeds 1 and 2) and a probe outside the bench
(R31, seed 1) measured these idle cycles between neighbouring equal frames.
Every entry other than "none" is a miss against the interface's rule, which
sets no condition on how many ports the frames come from:

.. list-table::
   :header-rows: 1

   * - ports
     - 40, 48, 72, 80, 144 and 216-byte snippets (bench)
     - other lengths from 33 to 128 bytes (probe)
   * - one
     - 38, 21, 21, 12, 7 and 2 at every boundary, so a frame takes as many
       cycles as it has cells
     - not probed
   * - two
     - 12 or 13 at every boundary with 40 bytes and 7 with 72 bytes; none
       at the other lengths
     - 33 to 47 and 65 to 79 bytes: 11 to 435 in 15 to 27 frames; none
       otherwise
   * - three
     - 174 to 378 in 18 frame pairs (up to 21 at a boundary) with 40
       bytes, by port set; 7 at every boundary with 48 bytes at seed 2,
       none at seed 1; none at the other lengths
     - 33 to 44 bytes: 13 to 342 in 16 to 21 frames; none otherwise
   * - four
     - none
     - none

One port at line rate brings 0.44 beats a core cycle, so such a backlog
builds up only behind a stalled egress. In the bench's ``backlog_one_port``
phase the port's 200-byte packets come back to back, so its snippets share
cells except at the drops, and ``eg_valid`` stays high in all 671 judged
cycles.

.. list-table::
   :header-rows: 1

   * - snippet mix
     - frames
     - beats a cycle
   * - all 128 bytes (workload)
     - 64 beats each
     - 1.00
   * - all 144 bytes (cut at 128)
     - 14 snippets, 2,016 bytes, 63 beats each
     - 1.00
   * - 1,216 and 1,016 bytes alternating
     - 38 and 32 beats alternating
     - 0.92
   * - a backlogged port of 128-byte snippets, and a light port whose
       80-byte snippets fall into its frames
     - 63 beats (15 x 128 + 80 bytes) and 64 beats
     - 0.99
   * - kept 2,048-byte snippets with a lone 80-byte snippet between each two
     - 64 and 3 beats alternating
     - 0.52

Because a frame takes snippets of every port, a light port's snippets ride in
the heavy port's frames and the one-port frames of DR-5 do not arise. The last
row is the case that the two-bank scheme cannot help: a snippet that fills a
frame alone leaves any other snippet a frame of its own.

Drain loop budget
-----------------

The drain's walk reads one cell a cycle. Within a snippet the next address is
the link entry's ``next`` field of the cell read in the cycle before, and its
slice bits also decide which slice the drain owns in this cycle. The loop at
the slow corner:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - clock period
     - 888.9
   * - setup uncertainty on ``clk_core``
     - -27
   * - link RAM clock to output, 218 ps plus 10% for a typical-only view
     - -240
   * - cell macro address setup, 50 ps plus 10%
     - -55
   * - left for select, slice decode, address mux and wire
     - 567
   * - less 5% derate on that logic
     - about 540

The fetch stays out of this loop. Its select and address come from
registers and are chosen against the stage and the link work before the
walk's decode, so at the macro pins the decode still picks between the
walk's address and a value that has settled from registers. The slices'
write enables take one more register term.

Two new paths start at the link RAM output and end at registers. The walk
picks the next fetch after its take decision, which follows ``link_end``,
and ``dr_fetch_valid`` compares the fetch's slice with the walk's read
address before it reaches the list manager's freed stage across the die. At
R30's clock stage, with placement parasitics, no path from a slice into the
walk fails. Paths from the slices into the list manager fail on 41
endpoints (worst -31.8 ps, at the length queues' rewrite entries), and we
have not split out the fetch's freed stage among them.

The eight link RAMs stand in one row at the middle of the band, 20 um above
its floor, with the AND-OR of their words beside them. The longest wire, from
the outermost link RAM (slice 7) to the select and on to the farthest cell
macro's address pins (slice 0, near its north-west corner), is about 200 um
along x and 35 um along y, which costs about 80 ps buffered on M4 and M5. The
run records give the placed and routed figures.

Clock plan
----------

- ``clk_core`` enters the west edge at the foot of the band, 85 to 89 um up
  the 297 um edge, and runs as one placed trunk on M6 and M7 (double width
  and spacing) to an H-tree root at the middle of the partitions' south
  edge, then to the four partition clock pins (arrivals within 30 ps), with
  one branch to the bank group and one to the drain. The tree builder works
  only below the gates.
- The insertion target is 595 ps at the latest ``clk_core`` flop at SS with
  OCV, and every ``clk_core`` flop (enable registers, reset synchronisers
  and ungated flops included) must lie within 100 ps. The budget below puts
  the flops' mean at about 540 ps with 50 ps either side. It is worked back
  from the 595 ps: a partition's own tree (230 ps) and its pins' spread
  from the root (60 ps) leave about 255 ps from the pin to the root. In R26
  the partitions' flops were the latest region (589 to 594 ps), so the root
  sets the insertion.
- Each enable is a register of an OR of registered terms, placed beside its
  gate. Both enable registers are clocked at the mean arrival of the ungated
  flops, like the flops that feed them, so that every ``clk_core`` flop lies
  within the skew target. Each enable's own path then has a whole cycle, and
  its output reaches the gate's next edge with the depth of the gate's tree
  to spare. Clocked at the gate's own input (the first plan), the drain's
  enable lost that depth instead: about 450 ps in the drain region, where
  ``eg_ready`` missed setup by 520 ps (R17). The bank's enable register is
  also the buffer's ``bank_open``. It stood on the gate's branch until R26,
  300 ps ahead of the other flops (275.2 ps against a latest flop at 655.4
  ps), which alone broke the 100 ps skew target. Its paths into the bank
  region lost 250 ps with it as a leaf in R17, so they are the ones to watch.
- Buffer macros are clocked about 50 ps ahead of the flops that drive their
  inputs, from their own early branch behind the bank gate. Their 50 ps hold
  (55 ps with the typical-view derate) is then met mostly by the clock offset
  instead of about 3,000 hold buffers, and their write paths give up the
  same 50 ps of setup. The frame banks hang on their own branch behind the
  drain gate but are clocked with the drain's flops, because the builder's
  write data into them has no setup to give (R30: -106.8 ps with the lead),
  so their hold is met by hold buffers.
- ``clk_cfg`` is a generated clock at its own port. Its tree is balanced to
  the ``clk_core`` leaf insertion so that both ends of every crossing lie
  within 60 ps.
- ``rx_clk`` trees are local to each partition: 350 ps insertion, 80 ps skew.

.. list-table:: Clock budget at SS with OCV
   :header-rows: 1

   * - segment
     - budget, ps
     - R26
   * - ``clk_core`` pin to the trunk root
     - 250
     - 300
   * - root to the partition clock pins (within 30 ps of each other)
     - 60
     - 59 to 64 (pins 359 to 364, within 1.9)
   * - partition pin to the partition's flops
     - 230
     - 230
   * - root to each gate's input
     - 70
     - not reported
   * - gate to its region's flops, mean
     - 225
     - region means 561 to 579 in all
   * - region means about the common mean
     - 10 either side
     - 561 to 579, and 589 to 594 for the partitions' flops
   * - each region's own spread about its mean
     - 40 either side
     - not reported
   * - every flop about the common mean
     - 50 either side
     - 275.2 to 655.4
   * - latest flop
     - 595
     - 655.4

The trunk report (``make trunk-report``) gives each of these figures at SS,
TT and FF for the routed top.

The trunk is built by ``flow/slb_top/clock.tcl`` on the placed top:

- Two BUFx24 stages about 100 um apart run from the pin east along the band's
  floor and north to the root below the middle of the partitions' south
  edge, about 290 um in all. R26 reached the root at 300 ps on it, against
  the 250 ps of the budget. The root drives only the H-tree, a BUFx24
  midway between each pair of partition pins, so that its wire is
  symmetric. A second buffer beside the root drives one branch to each gate
  and one to the ungated flops.
- Each top gate is upsized to ICGx4. The bank gate stands above the link
  RAM cluster, 3 um above the frame banks' top edge, with its enable flop
  beside it. The drain gate stands at the centre of its own flops, since
  above the frame banks its tree spanned 230 um of flops and took 450 ps,
  which set the insertion of every region (R17). The drain's
  enable flop and the logic of its D pin stand beside ``eg_ready``, whose
  445 ps input budget binds them. The gates' branches are BUFx24, since each
  runs up to 150 um from the root.
- The tree builder runs only on the gated nets, the ungated branch and
  ``clk_cfg``. Branch buffers are of a size it does not use, so it takes
  them for sinks and leaves them alone.
- The macros leave their gate's net during the tree build and hang on a small
  branch of their own (one buffer for each pair of cell macros, one for each
  pair of link RAMs, one for the frame banks). One buffer for all eight link
  RAMs gave their clock pins 307 ps of slew. After the tree, buffers at the
  branch root delay it until it is no more than its lead ahead of its
  region's flops (50 ps for the cell macros, 150 ps for the link RAMs, none
  for the frame banks).
- Once the trees stand, the regions are brought to one mean arrival: the
  partitions' flops (pin arrival plus the partition's own 230 ps), the bank
  and drain regions and the ungated flops. Buffers in front of each early
  branch delay it to within 10 ps of the latest region. The spread that this
  removes (ungated flops near 400 ps, the drain region near 740 ps in R12)
  was what 17,693 hold buffers answered. The latest region sets the
  insertion. With the drain gate at its flops' centre the regions met at
  646 ps (R18), and in R26 the partitions' flops were the latest region.
- Buffers at the ``clk_cfg`` pin delay its tree to the mean arrival of the
  ``clk_core`` flops in ``slb_regs``.
- Inside a partition the tree builder runs from the clock pin, so the trunk
  ends at ``u_gate``'s clock pin through two buffers.

Power and IR drop
-----------------

The static IR-drop budget is 3% of the supply per rail in all, shared as 0.5%
inside a partition and 2.5% at the top, since the drops add. The buffer
macros draw 3.0 mW per ``fakeram7_256x256``, 0.6 mW per ``fakeram7_256x32`` and
1.5 mW per ``fakeram7_64x256``, 31.8 mW in all, which the top grid carries
from M9 down to the macros' pins.
