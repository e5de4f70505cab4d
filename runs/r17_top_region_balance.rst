R17: the reworked top through its clock trees, balanced by region
=================================================================

The top of R14's RTL, with the drain builder's empty-frame fix, was
synthesised, placed and given its clock trunk and trees with the current flow
and the routed partition of R16 (eight threads). Placement gave setup WNS
-38.3 ps and TNS -0.27 ns at SS. ``flow/slb_top/clock.tcl`` changed in four
ways, each after a tree build of this run showed the cause:

- Region balance. Once the trees stand, the partitions' flops (pin arrival
  plus the partition's 230 ps), the bank and drain regions and the ungated
  flops are brought to the latest region's mean arrival by BUFx4f buffers in
  front of each branch, in batches sized from the delay of the last batch.
  One buffer at a time with a new parasitic estimate each took over 20
  minutes for ``clk_cfg`` alone, and a first batch sized at 15 ps a buffer
  overshot the ungated flops by 66 ps, so a batch now aims 10 ps short at
  20 ps a buffer.
- The drain's enable flop is a leaf of the ungated tree. Clocked at the
  gate's input (340 ps, against 815 ps at the leaves), its path from
  ``eg_ready`` missed setup by 521 ps. The bank's enable flop is also the
  buffer's ``bank_open``; as a leaf its paths into the link RAM addresses
  missed by 252 ps, so it went back to the gate's branch. The gates'
  branches are BUFx24.
- Link RAMs hang in pairs, like the cell macros. One BUFx10 for all eight
  gave their clock pins 307 ps of slew.
- Each macro pair has its own delay. With one delay for a whole branch, the
  link RAMs of slice 3 were clocked at 596 ps against 796 ps at their flops.

The tree stage also repairs slew and long wires ahead of setup repair, takes
setup repair to ten passes, and saves the tree before repair as
``4_cts_tree.odb`` for path reports.

.. code-block:: text

   FLW-0044 partitions delayed by 13 buffers: 560.5 -> 792.3 ps (target 787.9 ps)
   FLW-0044 bank delayed by 9 buffers: 639.1 -> 794.2 ps (target 787.9 ps)
   FLW-0044 drain delayed by 0 buffers: 788.3 -> 788.3 ps (target 787.9 ps)
   FLW-0044 ungated delayed by 19 buffers: 444.8 -> 795.2 ps (target 787.9 ps)
   FLW-0041 clk_cfg delayed by 34 buffers: clk_core 795.7 ps, clk_cfg 786.7 ps at slb_regs
   FLW-0043 bank macros u_buffer.u_slice3.u_link.u_ram delayed by 6 buffers: macros 754.6 ps, 8667 flops 796.8 ps
   FLW-0043 drain macros u_drain.u_frame1.u_ram delayed by 2 buffers: macros 746.4 ps, 4791 flops 790.3 ps
   drain_enable D  -220.9 ps before repair (eg_ready, 390 ps of wire to the drain gate)
   RSZ-0046 Found 7069 endpoints with hold violations.
   RSZ-0032 Inserted 16756 hold buffers.
   wns max -210.05   tns max -41676.07   worst slack min -94.71
   cells 114,430 and 8,089 taps, 15,110 um2, 62.8% of the rows

.. list-table::
   :header-rows: 1

   * - 
     - R12 (earlier RTL)
     - R17
   * - region means (partitions, bank, drain, ungated)
     - about 550, 625, 689, 400 ps
     - 792, 794, 788, 795 ps
   * - ``clk_cfg`` against ``clk_core`` in ``slb_regs``
     - 8 ps
     - 9 ps
   * - hold buffers
     - 17,693
     - 16,756
   * - setup WNS after the tree (ps)
     - -349.2
     - -210.1
   * - cells after the tree, rows used
     - 106,326, 65.9%
     - 114,430, 62.8%

Balancing the regions did not take the hold buffers down. A hold report of
the tree before repair (fast corner, scan enable free, 20,000 paths) shows
why: the partitions' ``cw_data`` outputs into the crossbar's write buffers
(about 2,000 endpoints, worst -73 ps) and scan shift paths between regions
(about 1,100, worst -127 ps) dominate. The balance holds at SS, but the
partition's own tree is 230 ps at SS and 129 ps at FF, while the top's
branches and delay chains scale less, so at FF the partitions launch about
100 ps early against the top's flops. The insertion is set by the drain
region, whose tree below the gate takes about 450 ps; it is 790 ps against
the 595 ps target.

Global route
------------

The flow's global route of this tree (50 congestion iterations) ran for 78
minutes without a result and was stopped. A second run of the same database
in a scratch folder (10 iterations, congestion allowed, verbose) repeats
R13: after nine extra iterations the router takes the double rule off the
clock trunk nets to reduce congestion and starts a second round.

.. code-block:: text

   Layer   Direction   Resources   Derated   Reduction
   M2      Horizontal    1204872    867424    28.01%
   M3      Vertical      1547220   1149012    25.74%
   M4      Horizontal    1182569    884249    25.23%
   M5      Vertical      1596985   1148570    28.08%
   M6      Horizontal    1473222   1000112    32.11%
   M7      Vertical      1486120   1002555    32.54%
   [INFO GRT-0102] Start extra iteration 9/10
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_root_net35146
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_drain_regs
   [INFO GRT-0102] Start extra iteration 1/10

The top therefore has no detailed route, GDS or sign-off run yet. The rows
hold 114,430 cells after the tree, and 16,756 of them are hold buffers. What
the next run changes, in order:

- Hold at FF: a minimum output delay on the partition's ``cw_*`` outputs in
  its own constraints, so that the partition pads them once (and the top
  stops padding 2,000 crossbar inputs), and scan chains stitched within one
  region, so that shift paths do not cross from the bank tree to the drain
  tree.
- The drain region's tree: the gate at its flops' centre rather than above
  the frame banks, which sets the insertion for every region.
- The outline: the rows are at 62.8% after the tree against 52% planned, and
  the partitions leave only M7 to the top over a third of the die. A taller
  band, judged at global route, is the remedy if the two changes above do
  not free enough.

Not done in this run: detailed route, GDS, sign-off run, flat timing, the
trunk report and the IR split of the top. The picture is
``doc/images/slb_top_place_r17.png`` (after placement).
