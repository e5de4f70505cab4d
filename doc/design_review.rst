Irtysh-SLB design review
========================

The plan was reviewed against the requirements in independent passes by
readers who had no part in it and saw only the requirements and the plan.
Each worked concrete cases through the plan and reported only faults that it
could show with a failing case. A second pass on the plan and requirements
alone added the SR cases. The plan and the specification were corrected for
every row below. The last column names the bench run, assertion or flow run
that covers the row; a run that is not built yet is marked so.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - Each FIFO side reset by its own reset alone. An idle port at pointers
       5 of 12 sees ``rx_rst_n0`` pulse, the write pointer jumps to 0 in three
       Gray bits, and the core side reads stale beats. ``rst_core_n`` alone
       replays old beats without sop. No path carried the receive reset to
       the slicer.
     - Both pointers reset together through a request and acknowledge
       handshake. ``rx_ready`` stays low until the core side's release is
       seen. The synchronised receive reset aborts the open snippet and holds
       the port's gate open.
     - bench ``test=rx_reset`` (idle port at a non-zero pointer, then
       traffic), ``test=core_reset``
   * - DR-2
     - serious
     - Credit ignored the two cells allocated ahead per port, so quotas
       summing to 2,048 promised 8 cells that do not exist. A quota rewrite,
       or ``rst_cfg_n`` restoring defaults, while cells are held also
       overcommits.
     - ``held`` counts ``cur`` and ``nxt`` and reservations. Credit is clamped
       at 0. Quotas reach the core only by ``QUOTA_COMMIT`` and become active
       only when the sum of max(posted, held) fits 2,048. ``rst_cfg_n`` alone
       changes no active quota.
     - bench ``test=backpressure`` (until every credit is spent, with no
       ``rx_ready`` stall), ``test=review_quota``, ``test=cfg_reset``; Murphi
       message model
   * - DR-3
     - serious
     - The frame-closing rule needs the next snippet's length, which sat only
       in its trailer at its end. A 1,216-byte and a 1,016-byte snippet
       overrun a frame, or the drain must close after every snippet.
     - The top counts ``cw_fill`` per port and writes the length into the
       link entry of the snippet's first cell. The snippet is complete only
       after that write.
     - bench ``test=review_frames`` (kept and cut snippets around the
       2,048-byte frame boundary); Murphi pipeline model
   * - DR-4
     - serious
     - A cell offered while the bank gate is closed is lost, because the
       registered enable opens two edges after ``cw_valid``. The same holds
       for an egress beat when the drain gate closes.
     - ``cw_ready`` includes the bank gate's enable register, and every
       ``cw_valid`` is a term of that enable. Statistics requests likewise.
       The drain gate stays open while ``eg_valid`` is high.
     - bench ``test=gating``; assertions in the buffer manager and drain
       (no read while the bank gate is closed)
   * - DR-5
     - serious
     - One-port frames under unequal load: a backlogged port makes 63-beat
       frames and a light port 3-beat ones, so egress carries 66 beats in 126
       cycles.
     - A frame carries complete snippets of every port in round robin and
       closes only when the next snippet would not fit or none is complete.
     - bench ``test=review_frames`` (one heavy and one light port: 998
       beats per 1,000 cycles)
   * - DR-6
     - serious
     - Flushing a partial cell whenever the FIFO looks empty fires on every
       packet, since the core reads 2.25 times faster than beats arrive.
       80-byte snippets then take 3 cells each.
     - A partial cell is flushed only after a programmed number of idle core
       cycles, at least 8, counted from the snippet's end.
     - bench ``test=workload`` (``drain_beats_per_kcycle``),
       ``test=review_frames`` (cells per 80-byte snippet)
   * - DR-7
     - serious
     - The drain's one-cycle walk spanned 280 to 315 um with link RAMs above
       their cell macros, and the slice ownership decode was missing from
       the 530 ps budget.
     - Link RAMs clustered at the middle of the band beside the select. The
       budget includes the decode. Longest path under about 200 um.
     - placed timing of the walk at SS, in the run records (routed timing
       not yet run)
   * - DR-8
     - moderate
     - After ``rst_core_n`` alone a 256-cycle free-list build blocks every
       write, and the FIFOs fill.
     - Each slice hands out its never-used cells from a counter before it
       uses its free list.
     - bench ``test=core_reset`` (``rx_ready`` and stalls after release)
   * - DR-9
     - moderate
     - Pointer synchroniser stages stitched into scan chains feed two flops,
       which the crossings check rejects.
     - Every synchroniser flop stays off the chains.
     - crossings check after scan (not yet run); the floorplan and scan check
   * - DR-10
     - moderate
     - In shift mode an ungated flop beside a gate clocks about 200 ps early,
       and stitched ahead of a gated flop it misses hold.
     - Ungated flops go at the tail of their chain or behind a lockup latch.
     - shift-mode hold at FF and the scan shift simulation (not yet run)
   * - DR-11
     - moderate
     - A 200 um tall outline leaves a 48 um band, too little for the 46.8 um
       frame banks with their halos.
     - First outline about 330 by 206 um, with a band of about 52 um.
     - first floorplan run, with its picture
   * - DR-12
     - moderate
     - With two banks the longer of two neighbouring frames sets the pace,
       so variable frame lengths cannot give one beat every cycle.
     - The plan derives the egress efficiency for snippet mixes. The
       throughput point is 112-byte packets, which give 2,048-byte frames.
     - bench ``test=workload``; ``test=review_frames`` reports the mixed
       efficiency
   * - DR-13
     - serious
     - With synchronous reset a port accepts a transfer while in reset:
       ``rx_ready0`` stays high until the next edge after ``rx_rst_n0``
       asserts. The AXI readies do the same on ``rst_cfg_n``.
     - Every ready output and ``eg_valid`` is gated at once by the
       asynchronously asserted synchroniser outputs of every domain behind
       it, with a bounded delay in the SDC.
     - bench ``test=rx_reset``, ``test=core_reset``, ``test=cfg_reset``
       (resets between clock edges); the four-state reset simulation
   * - SR-1
     - serious
     - A snippet's length is written into a boundary cell that the drain has
       already read and freed: snippet A ends at byte 9 of cell C, B starts
       at byte 10, the drain reads C while B still arrives, and B's length
       later overwrites the link entry of a reused cell.
     - If the drain has read the start cell, or reads it in the cycle of the
       length write, the length goes to a per-port register in the drain
       beside the residue instead of the link RAM. A pending write is
       cancelled when the drain reads its cell first.
     - bench ``test=review_frames`` (100-byte packets with the drain keeping
       up); Murphi pipeline model
   * - SR-2
     - serious
     - The receive reset's core-side synchroniser output asserts
       asynchronously into the slicer's abort, the read pointer and the gate
       enable, so flops see it on different edges and the gate can glitch.
     - The asynchronous assertion only forces ``rx_ready`` low. The core side
       uses the receive reset after two synchroniser flops and two more
       registers, and the write pointer is reset only after the core side
       has stopped reading.
     - bench ``test=rx_reset``; crossings check of the partition (run on
       an unplaced database; not yet after scan)
   * - SR-3
     - serious
     - A quota change ignores reserved cells: port 0 holds 256 cells and has
       reserved 64 more, the new set sums to 2,048 and becomes active, and
       the buffer is overcommitted by 64 cells.
     - Each port sends ``cr_held``, which counts its reserved cells, and the
       sum is tested only 16 core cycles after the set is posted, once lower
       quotas have reached the slicers.
     - bench ``test=review_quota`` (quota lowered while a 2,032-byte packet
       is reserved); Murphi message model
   * - SR-4
     - serious
     - Packets under 16 bytes put two snippet ends in one cell, which the link
       entry cannot record.
     - Payloads under 16 bytes are padded to 16, so every snippet is at least
       32 bytes and a cell holds at most one end.
     - bench ``test=sizes`` and ``test=review_frames`` (1, 8 and 15-byte
       packets between others)
   * - SR-5
     - serious
     - A quota reduction never takes effect while the ports stay overloaded,
       because the lowered port keeps refilling to its old quota.
     - While a set is pending each port uses the lower of its old and new
       quotas, so its holding falls and the set becomes active.
     - bench ``test=review_quota`` (reduction with every port
       overloaded); Murphi message model
   * - SR-6
     - serious
     - A finished snippet's tail waits in the packer while later packets are
       dropped, because the dropped beats keep the FIFO busy and the flush
       never fires.
     - The flush timer starts at a snippet's end and restarts only when new
       bytes enter the packer.
     - bench ``test=review_quota`` (port disabled after a kept packet)

Top floorplan redesign
----------------------

The centre column floorplan (R27) was reviewed before its first full run by
a reader who had no part in it and saw only the requirements, the revised
plan and the floorplan note, with the kit's LEF files for pitches and macro
sizes. The rows below are its findings. The centre column did not route
with timing, and the flow builds the band floorplan of R26 again, so the
fix column says what holds for the band floorplan now.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - FR-1
     - serious
     - The east-west track count included the north strip, which band nets
       cannot reach, and tracks under the grid's M6 stripes (17% of M6) and
       M2 rails. Counting the band's M2 and M4 and the M6 over the macro row
       and band only, a cut in bank 1 has about 3,480 tracks for 3,412 nets,
       98% before any local wiring.
     - The centre column is not built. The band floorplan carries the
       east-west wires on a band 36.18 um taller than 52% needs, and routed
       with 0 violations (R26). Its cuts have not been counted. Halving the
       crossbar's port data (one write word a bank) is an RTL change that is
       not made.
     - R27 route trial for the centre column; R26 detailed route
   * - FR-2
     - serious
     - Pin escape: a cell macro's 523 nets leave a 9.0 um channel of about
       530 usable vertical tracks; frame bank 1's nets pass frame bank 0 in
       a 9.18 um channel between partitions that block M2 to M6, so 1,042
       nets meet about 540 tracks; two stacked link RAMs put 150 nets
       through a 2.87 um channel of 167 to 178 tracks.
     - The centre column is not built. In the band floorplan the link RAMs
       stand side by side on 4.0 um channels and the frame banks on a 9.0 um
       channel, with the band's rows open above and below them. The cell
       macros keep the same 9.0 um channels. R26 routed the whole top with
       0 violations.
     - R26 detailed route (0 violations)
   * - FR-3
     - moderate
     - The list walk's longest wire is about 290 um (a lower-row link RAM's
       read data 86 um below the select, then 198 um to slice 0's address
       pins), not 230 um, about 100 ps at the plan's rate. The loop budget
       has no row for the skew between the link RAM and cell macro clock
       branches.
     - The centre column is not built. In the band floorplan the longest
       wire is about 200 um along x and 35 um along y (Irtysh-SLB
       floorplan, Macro placement).
       The loop budget still has no skew row.
     - open
   * - FR-4
     - serious
     - The clock budget had the partitions as the earliest region, against
       R26, where they were the latest (589 to 594 ps), and no skew budget
       for a region's own tree (the bank tree spans 384 um and about 9,800
       flops).
     - Applies to the band floorplan too. The budget is worked back from
       595 ps with a region spread row. The trunk there is about 290 um and
       reached its root at 300 ps against 250 ps in R26, and the bank tree
       spans the 338 um core.
     - R26 trunk report; R27 clock stage for the centre column
   * - FR-5
     - moderate
     - ``clk_core`` enters the west edge 85 to 89 um up a 228 um edge, and the
       AXI4-Lite pins reach 127 um, which is not the southwest corner.
     - Applies to the band floorplan too: ``clk_core`` enters 85 to 89 um up
       the 297 um west edge, at the foot of the band, and the AXI4-Lite pins
       reach 196 um. Not made. At the foot of the west edge the pins would
       enter slice 0's pin channel.
     - open
   * - FR-6
     - serious
     - Denser M5 over the SRAMs changes only the last step from M6 to the M4
       bars, whose resistance is far below the 1.4 mV that must be saved;
       the drop comes from M7 to M9 and the 50 um bump grid, and the plan's
       power counts only the macros.
     - Applies to the band floorplan too, whose grid has no denser M5 over
       the SRAMs: 2.72% at slice 5's link RAM against 2.5% (R26). The upper
       grid where the drop is worst, and the cells' power from the
       workload's activity, are open.
     - open; sign-off ir of R26
   * - FR-7
     - minor
     - The floorplan note's margin table gave the north strip to the MAC
       pins' port buffers, which its pin section says the top does not have.
     - The margin table names the partition pins' hold buffers only.
     - Irtysh-SLB floorplan, Margins
