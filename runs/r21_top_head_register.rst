R21: the crossbar's write buffer head as a register, on the corridor floorplan
==============================================================================

R19's trial of the corridor above the cell macro row left the crossbar's
write data as the worst path at a global route of the placement: the slot
select of each port's two-cell write buffer (``read_slot``) drove a 256-bit
mux whose outputs then crossed the die to the eight slices' pick gates
(-613.0 ps). This run takes that mux out of the path in the RTL and builds
the top again from synthesis on the committed corridor floorplan, as far as
the clock stage, in a scratch build of its own while R20 used the main one.

RTL change
----------

Each port's write buffer in ``slb_xbar`` now holds its head cell in a
register of its own and the cell behind it in a second one. A grant loads
the head from the second cell when the buffer is full and from the port
otherwise, and an accept into an empty buffer loads the head; an accept into
a buffer of one loads the second cell. The slot pointers are gone, and the
buffer has the same two cells, so the flop count does not grow. The words
that go to the slices now leave flops, and the late grant reaches only the
head's load enables beside the buffer (``doc/plan.rst``, Write stage). The
head end flag, which the old buffer kept as a separate copy, is now the
head's own bit, and its assertion became one that no cell is accepted into a
full buffer.

.. code-block:: text

   design       14 of 14 items passed
   bench        19 of 19 items passed, drain_beats_per_kcycle=1000, rx_stall_cycles=0
   coverage     3 of 3 items passed
   mutants      25 of 30 'all' (83.3%, at least 85), 18 of 20 control

The mutant draw follows the RTL text, so it changed with the file. Its one
new survivor inverts slice 2's availability in port 3's allocation search at
one step. A probe in a scratch copy found the condition it needs in none of
the bench runs nor in about twenty other traffic patterns, and the mutant
costs at most one allocation cycle when it acts. The bench may not reach
inside the design, so an assertion on the search cannot stand in. The miss
is on the pending list and in ``doc/verification.rst`` (Mutant survivors).

The same probe found a weakness that predates this change: with 17- to
32-byte packets at one beat every ``rx_clk`` cycle on two or more ports,
``rx_ready`` falls (ports 0 and 1 at 32 bytes: low on 653 and 648 offered
cycles in 6,000 core cycles), because each end cell waits for room in its
port's length queue and the crossbar's buffers fill. A 32-byte packet makes
1.5 cells and one length rewrite every ``rx_clk`` cycle, about 0.667 cells a
core cycle, above the 0.556 that the plan's rates take from 64-byte packets.
No bench test covers it yet; it is on the pending list.

Synthesis and placement
-----------------------

Synthesis takes 3 min 43 s and gives 88,917 cells (R18's netlist 88,989),
chip area 39,176 um2 with the macros (R18 39,094). Placement on the
corridor floorplan (four threads, about 45 minutes) ends at WNS 0.00 ps
with placement parasitics after its repair
(``doc/images/slb_top_place_r21.png``). The logic stays out of the macro
channels, as in R19's trial.

The global route of the placement, timed with its own parasitics (ideal
clocks, 30 iterations, one thread, the measure of R19):

.. list-table::
   :header-rows: 1

   * - global route of the placement
     - R18 placement
     - R19 corridor trial
     - R21
   * - runtime, overflow
     - 37:58, 0
     - 40:26, 0
     - 30:06, 0
   * - wire length (um)
     - 1,891,665
     - 1,816,274
     - 1,734,460
   * - WNS (ps)
     - -836.6
     - -613.0
     - -324.1
   * - TNS (ns)
     - -987.8
     - -579.7
     - -218.3

The crossbar's write data leaves the worst endpoints. What is left is the
drain queue's read data, from a slice's read select:

.. code-block:: text

   u_buffer.u_slice4.data_held/QN -> place22941 (BUFx2) -> INVx1
     -> place19668 (BUFx5, 24 loads) -> place19665 (BUFx5, 20 loads)
     -> place19663 (BUFx6f, 67 loads, 72.0 fF)
     -> _138951_ (AO22x1, 555.3 ps with the wire) -> OR4x1 -> OA21x2
     -> u_drain.u_queue.entry_data[0][943]/D          slack -324.1 ps

These figures come before any repair against the route.

Clock stage
-----------

The clock stage ran unchanged. It took about 2 h 35 min (the tree's
database after 36 minutes; the rest in repair). The regions meet at
676.6 to 683.8 ps (R18: 629 to 637) against the specification's 595:

.. code-block:: text

   [INFO FLW-0044] partitions delayed by 5 buffers: 586.4 -> 676.6 ps (target 681.1 ps)
   [INFO FLW-0044] drain delayed by 4 buffers: 622.4 -> 682.1 ps (target 681.1 ps)
   [INFO FLW-0044] ungated delayed by 15 buffers: 402.7 -> 677.5 ps (target 681.1 ps)
   [INFO FLW-0041] clk_cfg delayed by 26 buffers: clk_core 677.6 ps, clk_cfg 663.9 ps at slb_regs
   [INFO RSZ-0032] Inserted 126 hold buffers.
   wns max -16.02   tns max -475.71   worst slack min -13.70

.. list-table::
   :header-rows: 1

   * - after the clock stage, placement parasitics
     - R18
     - R21
   * - setup WNS (ps)
     - -55.2
     - -16.0
   * - setup TNS (ps)
     - -1,136
     - -476
   * - hold WNS (ps)
     - +2.0 after 7,584 delay cells
     - -13.7 after 126 delay cells

The global-route stage (``flow/slb_top/global_route.tcl``, four threads)
was started on this tree. Its first route, ahead of any repair:

.. code-block:: text

   [INFO FLW-0040] removed 16 buffers that drove no load
   [INFO GRT-0303] Global routing runtime = 00:29:24
   wns max -365.31   tns max -318810.53   worst slack min -94.03

R19's first route of R18's tree gave -1,089.1 ps and TNS -1,422.9 ns at the
same point. Not done in this run: the rest of that stage (repair and the
second route), which had not ended when the run was recorded, and the
detailed route. The bank region's latency (682.8 ps
before any delay) sets the target, and why it rose by about 45 ps against
R18 was not looked into.
