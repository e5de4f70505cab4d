Buffer manager model check
==========================

The buffer manager covers cell ownership, credit, per-port order and progress
in ``slb_xbar``, ``slb_list_mgr`` and ``slb_drain``. We check it with two
Murphi models at two ports and two slices, which is the smallest size at which
two ports and the drain compete for one slice. ``make model`` generates each
verifier with rumur, compiles it with ``cc -O2 -mcx16`` and runs it on two
threads. It fails on any assertion, invariant or liveness failure. The run is
not part of CI.

In both models a cell holds two units of 16 bytes. A snippet is 2 to 4 units,
so it touches one to three cells, and a cell holds at most one snippet end and
one snippet start, as in the design.

Models
------

``murphi/slb_messages.m`` works at the message level. Each step is one atomic
event of a unit:

- the slicer's first beat with its reservation, its view of ``cr_freed`` and
  of the quota in use
- the packer's cells and flushes
- the crossbar write into ``cur`` with its link entry, and ``nxt`` allocation
- the list manager's length write, ``bm_len``, and free-list refills of the
  cache
- the drain's take and its cell reads
- quota posts and activation

The model covers cut (2 cells reserved) and keep (3 cells reserved) decisions.
Quota sets are (4, 4) at reset, and the posted sets are (6, 2) and (2, 6).
A second post replaces a pending set.

``murphi/slb_pipeline.m`` works at the cycle level. One rule is one core cycle
with the packers' and drain's choices as inputs. The cycle holds these steps,
in order:

- the drain takes the link entry of last cycle's read and then any ``bm_len``
- the take, using the registered complete count
- the drain's terms (``dr_walk_*``), each slice's decode of them, and the
  drain's read, which owns its slice
- ``nxt`` allocation, which a grant may use in the same cycle
- one pick per slice by rotating priority, granted into the slice's free
  stage entry
- stage writes into the macros on every slice that the drain leaves
- free-list pushes, then the length queue, then pop reads, in link cycles
  with an empty stage and no drain read
- length queue masks and cache updates at the edge

The pipeline model holds every table of the list manager: heads, caches,
never-used counters, link entries (next, flushed, end, offset, length,
length valid), ``cur`` and ``nxt``, the length queue with its slice masks,
start copies and ``bm_len``. It also holds both entries of each slice's write
stage, with the link RAM contents kept apart from the entries that have not
reached it.

Both models check the following:

- Every cell is reached from exactly one of: ``cur``, ``nxt``, a port list
  walked from the drain's head, a cache, a free list walked through the link
  entries, the never-used range, or a push register. Every port list ends at
  its ``cur``. A cell in a write stage takes its next pointer from the stage
  entry.
- A cell is written (in the pipeline model, granted) only as its port's
  ``cur`` and read only as the head of its port's list. A length is written
  only into a cell of that port's list.
- Snippets leave each port in order, and the drain's length equals the
  snippet's true length, whether it comes from the link entry, the residue or
  ``bm_len``.
- The drain never reads a start cell, or takes a snippet from a residue,
  before its length is valid or delivered.
- ``held`` equals 2 plus the cells written and not freed, reserved, packed and
  queued, so it never leaks. The sum of ``held`` is at most the number of cells.
- Liveness. From every state, the state in which every snippet has drained is
  reachable, and every port gets a ``nxt`` again.

Write stage and drain decode
----------------------------

The cycle model now follows the top as reworked for placed timing:

- Each slice has a two-entry write stage. A pick is granted only while an
  entry is free, and the cell enters the free entry at that edge. The entry
  is chosen from registers (``entry_full``). A busy stage writes its older
  entry in every cycle in which the drain does not select the slice.
- Grant and write are separate steps. The list manager's bookkeeping (start
  copy, length count, length queue entry) is done at the grant, and the cell's
  link entry reaches the link RAM only at the stage write.
- Every end cell, one-cell snippets included, gets a length queue entry with a
  mask of the slices whose stage holds cells of its port, plus its own slice.
  The mask clears from registers, and the entry acts (completion, ``bm_len``
  or rewrite) only once it is empty.
- A port's length queue holds two entries, which complete in order from the
  front. The entry behind the front may be rewritten first, on a slice that
  the front does not use in that cycle, and then waits as done. Only the
  front is cancelled by a drain read, and an assertion fails if the drain
  reads the start cell of the entry behind it.
- Each slice decodes the drain's read from ``dr_walk_link``, ``dr_walk_stay``,
  ``dr_walk_go``, ``dr_walk_other``, ``dr_walk_cell`` and the arriving link
  entry, as ``follow``, ``next_select`` and ``other_select`` do. The decode,
  not the drain's own address, holds the stage. ``dr_walk_cell`` is a
  register, so the model does not let it hold the next pointer that arrives in
  the same cycle.
- A port without ``nxt`` takes a cell in the cycle of its grant. The arbiter
  moves on at every pick, including a pick that is dropped.

It checks these properties besides those above:

- A stage entry is loaded only while empty.
- A stage entry is written only in a cycle in which the drain does not read
  its slice, and the slice decode equals the drain's read in every cycle.
- The drain never reads a cell that is still in a write stage, and a length is
  never rewritten into one.
- A full stage entry holds a listed cell of its own port and slice, and no
  cell is in two entries.
- Liveness. From every state, a state with every stage empty is reachable.

At four cells a slice, the shared credit never lets two cells wait in one
stage, so the model now has five cells a slice. It found no counterexample
against the design with these changes.

Size and run time
-----------------

The figures below come from ``make model`` at this version, on two threads.
The run time is rumur's own figure and includes the liveness proof. The whole
``make model``, with rumur and the C compiles, took 2 min 22 s.

.. list-table::
   :header-rows: 1

   * - model
     - ports, slices, cells
     - workload
     - states
     - rules fired
     - run time
   * - message
     - 2, 2, 8 (cache depth 1)
     - 2 snippets per port, one quota activation
     - 1,176,221
     - 4,877,392
     - 60 s
   * - pipeline
     - 2, 2, 10 (cache depth 1, stage depth 2)
     - 2 snippets per port, 2 or 3 units, shared credit
     - 363,501
     - 885,076
     - 50 s

Idle fields are undefined, and snippet numbers are kept relative to the oldest
snippet of each port. Without a workload bound the message model passed
10 million states in five minutes and did not finish, so we cut it down.

The pipeline model's rule is guarded against choices that act exactly as the
idle choice, for example a take of a port with nothing complete or a first
beat on an open port. The guard leaves the states as they were and cut the
rules fired at eight cells from 4.0 million to 0.2 million. Without it the
ten-cell model took 308 s before its liveness proof.

The pipeline run reaches these covers: both stage entries full (1,610 times),
a stage held by the drain (39,080), an end cell granted in the cycle the
drain reads its start cell (2,364), a queued rewrite cancelled by a drain read
(7,781), a rewrite behind the front (20), and the drain waiting for a push
(3,696).

What the models leave out
-------------------------

- Each port sends at most two snippets a run. At most one quota set is
  activated a run.
- Four ports, eight slices, parity, resets, clock gates, frame building and
  egress are not modeled. The drain's choice of port and its frame close are
  free choices.
- In the message model the cell queue is merged into the write, and a freed
  cell goes back to its slice at the read. Three-cell snippets are not reached.
  Only a keep that starts in a boundary cell touches three cells, and it needs
  a quota of 7.
- The pipeline model replaces per-port quotas with one shared pool and uses
  cut snippets of one or two cells only.
- In the pipeline model no pick is dropped, and a stage never holds two cells
  of one port. Both need more cells than the credit allows at this size. The
  drain's stall for frame queue credit and the gate's ``bank_open`` are not
  modeled, and the allocation search is made in the cycle of the take rather
  than a cycle ahead, so a take never fails.
- The pipeline model's length queue has two entries per port where the
  design has eight, and an entry acts in the cycle in which it settles. In
  the design each of two rewrite lanes (even and odd slices) picks its entry
  a cycle ahead, and a lane does not offer one entry in two cycles running.
- ``bm_complete`` rises with ``bm_len`` in the model, where the design raises
  it a cycle later.
- The model compares the drain's read with the start cell in the cycle of the
  read, both for a queued rewrite and for an end cell granted in that cycle.
  The design compares a cycle late, from the freed stage, and cancels the
  queue entry then, including one pushed in the cycle of the read. The outcome
  is the same, because the drain holds the slice in the cycle of its read and
  no entry acts within two cycles of its end cell's grant.
- The drain's wait for a push in the pipeline model stands in for the
  design's four-entry push queue, which is not modeled.
- The drain's second read, the fetch of a port's head cell ahead of its take
  (R30), is not modeled. The pipeline model has one drain read a cycle, so
  the slice decode that it checks is the walk's alone. The fetch's yield to
  the walk in a slice, frees into two slices in one cycle, the second freed
  stage's compare with the length queue front and the rewrite lanes, and a
  ``bm_len`` held for a fetched cell until its take are checked only by the
  RTL's assertions in the bench. The walk's stays past a candidate whose
  head is being fetched (R31) change only which port the drain takes next,
  which both models leave free. The models were not run again for R30 or R31.
- rumur's liveness asks only that progress is possible. Starvation, for
  example a length write that is kept from its slice by writes and the drain
  for ever, or a stage kept full by a drain that reads its slice in every
  cycle, is not checked.
- Deadlock detection is off, because a spent workload ends in drained states.
  A state stuck with work left fails the first liveness property.

Decisions not stated in the plan
--------------------------------

- The reset state at two slices is ``cur`` = {0, 0} and ``nxt`` = {1, 0} for
  port 0, and ``cur`` = {1, 1} and ``nxt`` = {0, 1} for port 1. Both
  never-used counters start at 2.
- A snippet that ends in a partial cell keeps that cell counted in
  ``committed`` until the cell is written. A snippet that starts in that
  boundary cell reserves its full worst case, but it releases at its end
  everything except the cells after its start cell that it filled. Then
  ``held`` returns to exactly 2 when the port is idle and drained.
- Each port has one start copy and two length queue entries. A grant of an
  end cell, a boundary cell included, waits while both are in use.
- When two ports have length rewrites queued for one slice, port 0 goes first.
- The list manager raises the complete count in the same cycle as it registers
  ``bm_len``. The drain applies ``bm_len`` before its take decision, so the
  snippet can be taken in the cycle the length arrives.
- Allocation takes from the cache first, then from the never-used counter. The
  free list refills the cache with a pop only when the cache is empty. At most
  one ``nxt`` is allocated from a slice per cycle, in port order.
- A free-list push waits while a pop read of the same slice is in flight. A
  pop whose cell no longer fits in the cache when its data returns is dropped,
  and the cell stays at the head of the free list.
- Rotating priority is kept per slice, and the port picked gets the lower
  priority whether or not its grant is dropped.
- A quota set is activated only after every slicer uses the lower of its
  active and posted quota. In the model this stands in for the 16-cycle wait of
  the Irtysh-SLB interface, Quotas.

Findings
--------

The pipeline model gave three counterexamples. The last two came up in its
first runs. The first is the plan's rule for ``bm_len`` taken word for word,
run as a broken copy. The models in the repository contain the fixes below,
and both pass.

**Drain read in the cycle the length becomes known.** The plan sends
``bm_len`` when the drain has read the start cell before the length is known,
or in the cycle of the length write. It says nothing about a drain read in the
cycle in which the snippet's end cell is written. With a registered "start
read" flag, that case queues a length write to a cell that the drain has just
freed. The trace runs over 11 cycles:

- Port 0 writes snippet A, 48 bytes from byte 0 of cell 0. A ends at byte 15
  of cell 4, and snippet B starts at byte 16 of the same cell. A's length is
  written to cell 0.
- The drain takes A and reads cell 0.
- In the next cycle the drain reads cell 4, and port 0 writes B's flushed end
  cell. The flag is still clear, so B's length is queued for cell 4, which has
  just gone into slice 1's cache.
- The next cycle writes a length into a free cell. If the cell had been
  allocated again, the length write would corrupt another port's link entry.

Rule: the end-cell write compares ``dr_rd_cell`` with the port's start cell
in the same cycle, and on a match it sends ``bm_len`` instead.

**bm_len with the boundary cell's link entry.** With that rule, ``bm_len``
reaches the drain in the same cycle as ``bm_rd_link`` of the boundary cell in
which the snippet starts. The residue does not exist until that link entry has
been taken. A drain that accepts ``bm_len`` only for a residue it already
holds drops the length and takes the snippet without it.

Rule: in one cycle the drain takes ``bm_rd_link`` first and then
``bm_len``.

**Free-cell cache overflow.** The plan pushes freed cells to the free list
only in link cycles that neither the drain nor a write uses. The drain owns
its slice while it reads, so a drain that reads one slice on consecutive
cycles frees cells faster than they can be pushed. At cache depth 1:

- Port 1's list is cells 5, 1 and 6, in slices 1, 0 and 1. The drain reads
  all three, so cell 5 fills slice 1's cache and cell 6 waits in the push
  register.
- In the next cycle the drain reads port 0's cell 4, also in slice 1. The push
  has no cycle, and cell 4 has nowhere to go.

With a 4-entry cache the same loss needs five cells of one slice to be freed
without an idle link cycle on that slice. We have not shown that this is
unreachable.

Rule: the drain waits before it reads a slice whose cache is full while a
freed cell of that slice waits for its push. With the write stage, the push
waits for a cycle with an empty stage and no drain read, as the design's link
work does.

Checks shown to fail
--------------------

Each property below was run on a deliberately broken copy of a model, kept in
the build folder only. rumur reported the error and printed its
counterexample.

.. list-table::
   :header-rows: 1

   * - model
     - change
     - failure reported
     - trace
   * - message
     - credit is quota less ``committed``, without the 2 cells allocated
       ahead
     - invariant "ports never hold more cells than exist"
     - 2 steps: port 0 reserves a cut, then port 1 reserves a keep at
       quota 4
   * - message
     - a quota set is activated without waiting for the slicers
     - invariant "slicer quota never above the quota in use". Without that
       invariant, "ports never hold more cells than exist" fails after 8
       steps
     - post (6, 2) and activate at once, while port 1 still uses 4
   * - message
     - a drain read does not cancel a pending length write
     - assertion "length written to a cell the port does not own"
     - 15 steps
   * - pipeline
     - the end-cell write uses the registered "start read" flag only
     - assertion "length written to a cell the port does not own"
     - 11 cycles, as above
   * - pipeline
     - a length queue entry acts without waiting for its mask
     - assertion "drain read a cell still in a write stage"
     - 7 cycles
   * - pipeline
     - the mask leaves out the end cell's own slice
     - assertion "drain read a cell still in a write stage"
     - 7 cycles
   * - pipeline
     - the slices follow the link entry only within a snippet, without
       ``dr_walk_stay``
     - assertion "slice decode differs from the drain's read"
     - 11 cycles
   * - pipeline
     - a busy stage writes even when the drain selects its slice
     - assertion "stage written in a cycle the drain reads the slice"
     - 9 cycles
   * - pipeline
     - a granted cell always enters entry 0
     - assertion "stage entry loaded while full"
     - 5 cycles

Bench tests to add
------------------

.. list-table::
   :header-rows: 1

   * - finding
     - stimulus and check
   * - drain read in the cycle the length becomes known
     - Send two back-to-back packets on one port whose snippets both end
       mid-cell, for example 72 then 64 bytes, and then keep the port idle.
       Sweep ``FLUSH_CYCLES`` from 8 to 40 and the gap before the pair, so
       that the flushed end cell of the second snippet is written in the cycle
       the drain reads the shared cell. Check both captured lengths at
       egress, that ``CELLS_HELD`` returns to 2, and that ``STATUS`` bit 2
       stays 0. An assertion in ``slb_list_mgr`` checks that every length
       write goes to a cell of that port's list.
   * - ``bm_len`` with the boundary cell's link entry
     - Use the same stimulus. Check that the second snippet is placed in its
       frame with its true length, and that a frame closes at the right
       snippet when that length decides the fit.
   * - free-cell cache overflow
     - Hold ``eg_ready`` low with all four ports sending until the credits
       are nearly spent, so that allocation skips empty slices and runs of
       cells share a slice. Then raise ``eg_ready`` while the ports keep
       writing. An assertion checks that no cache overflows, and the
       testbench checks that free, cached, allocated and listed cells always
       add up to 2,048.
