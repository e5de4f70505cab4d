R28: four function mends, the partition laid out again, the top on the band floorplan
=====================================================================================

Four function faults were found on 60b5fb9, each with a case that failed
there. This run mends them, adds a testbench case for each, lays the
partition out again at the mended RTL and takes the top as far as the
session allowed. The partition's bench now runs the top's twelve runs.

The faults and their mends
--------------------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
     - test (fails on 60b5fb9)
   * - a packet right behind a kept one is decided with the kept snippet's
       whole reservation (quota 67: the 300-byte packet dropped 0 or 1
       ``rx_clk`` cycles behind a 100-byte one)
     - the give-back reached the room flags about four core cycles after
       the last beat, through the packer's trailer
     - the slicer settles the snippet's cells the cycle after its last beat
       (settled cells and the open reservation kept apart in the credit), so
       the next first beat sees them; a first beat after an aborted snippet
       waits that one cycle
     - ``review_quota``: 8 of 24 pairs dropped on 60b5fb9; bursts against the
       reference model's lowest credit
   * - a statistics request just after a core reset is taken and never
       answered (partition alone)
     - ``st_ready`` was the gate enable, which is high while the core reset
       holds the statistics unit
     - ``st_ready`` is qualified by the synchronised core reset
     - ``make stats-reset``: 12 of 28 requests lost, ``st_ready`` high on 142
       edges in reset
   * - ``eg_valid`` falls with equal frames backlogged (128-, 200- and
       60-byte packets)
     - a close that took a cycle of its own when the next entry had not
       arrived, and a five-entry drain queue that fell to its head alone
     - the builder closes a frame beside the next frame's first decision,
       and the drain cell queue holds seven entries with a read credit of six
     - ``workload``: ``eg_valid`` low on 8, 14 and 51 of 2,000 cycles
   * - one port alone stalls ``rx_ready`` on back-to-back 17-byte packets
     - the two-entry length queue finished at most one rewrite every two
       cycles, and lost its cycle to the drain's read of the same start cell
     - a ring of eight entries a port with two rewrite lanes (even and odd
       slices), rewrites out of order, cancel only at the front
     - ``line_rate`` phase 6: ``rx_ready`` low on 31 or 32 of 1,422 offered
       cycles

The stale reset comment of the partition's function-mode constraints was
reworded to the split as it stands.

The burst check of ``review_quota`` first failed on the mended RTL with
three packets read as dropped. A trace showed them delivered 12 to 16 core
cycles after the check: the drain frees a cell when it reads it into a frame
bank, before its frame leaves, so ``CELLS_HELD`` back at 2 did not mean the
frames were out. The bench now waits for 50 quiet egress cycles after that
read. The quota in effect equalled the bench's in each case, and no
assertion fired.

The four-state simulation stopped building on the new length queue (Icarus
rejects an assignment of a whole array slice). The copy is now written lane
by lane (commit 8de33ca), with the same logic.

What is still open
------------------

With four ports of back-to-back 32-byte one-beat packets, ``rx_ready`` still
falls in ``line_rate`` on 5, 13, 0 and 7 offered ``rx_clk`` cycles on ports
0 to 3 (the sign-off bench at the RTL of this run). In that phase end cells waited for the length queue on 3 cycles only, and
the write buffers filled on lost write grants. Two changes were tried in
local builds and not kept: search origins 0 to 3 for the cell allocation
(same figures at the sign-off period), and a deeper crossbar write buffer
(four and eight cells a port still stalled 2 and 3 cycles with seed 7). The
limit is the grant rate.

While ``line_rate`` fails, sign-off's coverage and mutants cannot run at
either level, and the partition's gate-level ``line_rate`` runs fail with it.
For information only, a configuration in the build folder with the eleven
other runs gave:

.. code-block:: text

   coverage lines    99.934 % (at least 90), 1504 of 1505 covered
   coverage branches 99.057 % (at least 90), 630 of 636 covered
   mutants all       86.667 % (at least 85), 26 of 30 caught
   mutants control   85 % (at least 70), 17 of 20 caught

Two survivors lie in logic changed by the mends. ``next_prefix`` stuck at 0
after slot 2 of the drain queue (survivor 101) is equivalent, since it
changes the prefix only when two head selects are set and ``head_select``
stays one-hot. Bit 0 of ``state_next`` inverted for ``LENGTH_SEND`` in the
list manager (survivor 30, port 1, slot 7) swaps a done entry with one that
still has a length to send. A scratch copy with that mutant fails
``review_frames`` at 120 ns on the drain walk's assertion of a length with
no residue waiting, but the mutant runs simulate the synthesized netlist
without assertions, and a stimulus phase aimed at it (a long snippet behind
two short ones on port 1 while the other ports load the drain) passed on
the mutant as on the real RTL. It has no better test yet, and whether it is
observable at the ports is not settled.

Cell counts after synthesis (flat, buffers and ties in):

.. list-table::
   :header-rows: 1

   * - level
     - 60b5fb9
     - R28
   * - slb_port
     - 24,015
     - 23,120
   * - slb_top
     - 90,711
     - 111,596 (length queue +15,342, drain queue about +6,000)

The partition
-------------

The partition was built from its RTL to GDS at the mended RTL (seven
threads) and given a whole ``signoff run --record``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc, lvs, routing, grid, ir, power, crossings, equiv, placement, size
   OPEN  bench        15 of 16 items passed (line_rate, pending)
   OPEN  coverage, mutants, gatesim (line_rate, pending)

Setup at SS is +16.1 ps (``st_sel`` into the statistics unit), hold at FF
+7.3 ps, the die 6,418.4 um2 and power 9.44 mW.

The top
-------

The centre column of R27 met the outline at its floorplan but routed only
with detours (107 gcells of overflow after thirty rounds, -2.4 ns on that
route). The top's floorplan, grid and margins are back to the band
floorplan of R26, the last top that routed, with R27's clock stage (each
lone flop on a branch of its own at the ungated flops' mean).

At the mended RTL the band floorplan grows to 340.16 x 310.50 um (band
137.34 um), and the rows are 37.2% filled (42,348 um2 of rows). The outline
target is missed by it (1.10:1, 105,620 um2 against near 1.6:1 and at most
89,000 um2).

.. code-block:: text

   [INFO FLW-0030] die 340.16 x 310.50 um, bank pitch 84.50 um, band 137.34 um
   [INFO FLW-0031] utilisation 37.2% of 42348.1 um2 of rows

Placement ends at WNS -22.5 ps (TNS -2,941 ps, 379 endpoints), worst into
the list manager's ``rewrite_entry`` registers, the new length queue. Before
the placement repair the worst was -154.2 ps at a cell macro's address.

The clock stage balanced the regions at 723 to 737 ps with placement
parasitics, against the 595 ps target (R27 on the centre column: about 690
ps). The bank region now holds 11,387 flops, and its tree reaches 736.3 ps
without delay; the partitions (608.2 ps) and the ungated flops (416.5 ps)
are delayed to it. The lone flops sit within 8 ps of the ungated mean:

.. code-block:: text

   [INFO FLW-0044] partitions delayed by 7 buffers: 608.2 -> 736.6 ps (target 731.4 ps)
   [INFO FLW-0044] bank delayed by 0 buffers: 736.3 -> 736.3 ps (target 731.4 ps)
   [INFO FLW-0044] drain delayed by 1 buffers: 712.5 -> 727.2 ps (target 731.4 ps)
   [INFO FLW-0044] ungated delayed by 16 buffers: 416.5 -> 723.5 ps (target 731.4 ps)
   [INFO FLW-0046] u_rst_egress_sync.stage2$_DFF_PN0_/CLK delayed by 19 buffers: 719.0 ps, ungated flops 723.5 ps
   [INFO FLW-0041] clk_cfg delayed by 28 buffers: clk_core 724.7 ps, clk_cfg 714.2 ps at slb_regs

After the tree, setup read -212.9 ps (TNS -54,368 ps on 5,007 endpoints),
worst into the egress skid's ``read_lane`` and ``valid`` registers, and the
stage's repair had brought it to -140.8 ps in its first passes. The repair
was still in its last setup passes after about 110 minutes of the stage at eight threads
when the run was stopped, so ``4_cts.odb`` was not written, and the global
route, detailed route, ECO and the top's sign-off run did not start at this
RTL.

What was not done
-----------------

- The top at the mended RTL is not routed. Its sign-off layout checks, flat
  timing, clock targets, trunk report, IR split and scan shift were not run
  at this RTL; their pending rows keep R26's figures and say so.
- The four-port 32-byte ``rx_ready`` miss stays, and with it sign-off's
  coverage and mutants at both levels.
- The plan's per-unit cell table (Top size) is of an earlier synthesis and
  was not regenerated.
- The egress skid's input path, worst after the tree, was not analysed.

This top run was synthesized from the RTL as it stood at commit 7f37a06,
before the list manager's lane-by-lane copy (commit 8de33ca), which Icarus
needed.
That commit changes no logic, but the netlist differs, so ``make`` takes the
top again from its floorplan.

The picture is the summary script (``flow/lib/image_summary.tcl``) on the
database saved when the tree was built, before the stage's repair:
partitions, macros, placement density and the clock trunk and branches
drawn from driver to load.

.. image:: ../doc/images/slb_top_r28_clock_stage.png
