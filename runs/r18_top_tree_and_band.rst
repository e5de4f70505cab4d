R18: the top's hold repair and global route brought within reach
=================================================================

R17 left two faults at the top: hold repair at FF took 16,756 buffers after
the trees, and the global route of the 114,430 cells never ended. This run
found the cause of each on R17's databases before changing the flow, then
built the top again from its synthesis netlist (six and eight threads).

Hold
----

A hold report of R17's tree at FF alone (scan enable free) counted 5,525
endpoints below zero. With both corners loaded the count was 5,453, so the
misses are not an artefact of a session with two corners. By endpoint:

.. code-block:: text

   2127   -72.7 ps  u_buffer.u_xbar D pins (worst path: u_port2/cw_data[99])
   1014  -127.3 ps  SI pins (worst path: a crossbar write buffer flop on the
                    bank tree into a drain flop)
    267   -84.9 ps  u_drain.u_skid D pins
    113  -110.3 ps  u_drain.u_walk D pins

Every path between two regions carries the 5% derate on the whole clock path
below the point where the regions part, which at 790 ps of insertion is about
50 ps, and the drain region, whose tree ran 450 ps across 230 um of flops,
scaled worse than the others from SS to FF (790 to 542 ps, against 797 to
503 ps for the bank region). The clock stage now:

- stitches the top's ``clk_core`` chain again before the trees, region by
  region, so that it crosses between trees twice (``FLW-0017 chain 8 on
  clk_core: 13814 flops in 3 clock regions``);
- places the drain gate at the centre of its own flops, so that the drain
  tree no longer sets the insertion;
- moves the drain's enable flop and three levels of its D logic beside
  ``eg_ready`` (with the flop alone moved, 160 ps of wire buffers remained
  on the path in a first try on R17's placement);
- lets hold repair use the kit's RVT delay cell HB4xp67, which the platform
  bars with the other fractional drives;
- clears the double rule from the nets of the delay chains, which the router
  had dropped one by one in congestion rounds.

.. list-table::
   :header-rows: 1

   * - 
     - R17
     - R18
   * - region means after balance (ps, SS)
     - 788 to 795
     - 629 to 637
   * - drain region before balance (ps)
     - 788.3
     - 602.2
   * - hold cells
     - 16,756 buffers
     - 7,584 HB4xp67
   * - hold WNS after repair, flow (ps)
     - -94.7
     - +2.0
   * - cells after the tree
     - 114,430
     - 101,613

On R17's placement the same clock stage gave 5,742 delay cells, and hold at
FF alone was -18.8 ps on 172 endpoints afterwards, 166 of them from
``eg_ready`` into the egress skid buffer.

Global route
------------

A global route of R17's tree with three congestion iterations and
congestion allowed (57 minutes) showed where the demand lies:

.. code-block:: text

   Layer   Resource   Demand    Usage   Overflow
   M2       867424    538484    62.1%     40619
   M4       884249    554379    62.7%     53000
   M5      1148570    478692    41.7%     14513
   M6      1000112    657917    65.8%     54472
   M7      1002555    132583    13.2%      4637
   Total                                 207385

The horizontal layers overflow and the vertical ones do not. The partitions
leave the top only M7, which is vertical, over a third of the die, and the
cell macros leave it M6 alone over their row, so every east-west wire must
use the band between them. Binned by 20 um, the overflow lay in the macro row
(the cell macros' read data, ``cell_rdata`` of all eight slices, on its way
to the drain), in the middle of the band, and over partition 0, where the
1,320 MAC port buffers of the top and their hold cells crowded the 4.3 um
strip above the partitions and spilled over them. The partition buffers its
own pins, and each MAC pin stands straight above its partition pin, so the
top no longer buffers them.

Layers above M3 carry no cell pins, so the global route now keeps more of
their tracks (adjustments of 0.3 on M2, 0.25 on M3, 0.15 on M4 and M5 and 0.1
on M6 and M7, against 0.25 everywhere). With that, R17's floorplan and this
run's clock stage still overflowed by 69,536 after one iteration, and the
flow's route with 30 iterations had not ended after 100 minutes when it was
stopped. The band was then made 36 um taller than the 52% utilisation needs
(122.7 um, die 340.16 x 292.95 um).

.. list-table::
   :header-rows: 1

   * - global route of the tree, scratch run
     - R17 floorplan, R18 clock stage
     - R18 floorplan
   * - overflow after one iteration
     - 69,536
     - 29,247
   * - overflow after 15 iterations
     - not run to the end
     - 3
   * - M4 and M6 usage after 15 iterations
     - 
     - 36.4%, 37.5%

The taller band misses the specification's 52% utilisation: the rows are
34.7% used at the floorplan, 37.4% placed and 40.0% after the tree. The
floorplan check of ``make signoff`` reports it as a failure, and
``signoff/pending`` lists it. Placement gave setup WNS -16.7 ps and TNS
-86 ps at SS, and the tree stage ended at WNS -55.2 ps and TNS -1.14 ns
(placement parasitics), on ``eg_valid`` from the egress reset synchroniser
and on the drain's queue and frame bank write data.

The flow's global route of this tree (30 iterations at most) then ended
without overflow:

.. code-block:: text

   Layer   Resource   Demand    Usage   Overflow
   M2      1118488    401839    35.9%      0
   M4      1346968    462166    34.3%      0
   M6      1546312    581537    37.6%      0
   M7      1565231    257124    16.4%      0
   [INFO GRT-0303] Global routing runtime = 00:31:53
   wns max -965.45
   tns max -1115142.38
   worst slack min -114.93
   [INFO RSZ-0034] Found 925 slew violations.
   [INFO RSZ-0035] Found 752 fanout violations.
   [INFO RSZ-0038] Inserted 2674 buffers in 1656 nets.

With global-route parasitics the slow corner misses by 965 ps, against
55.2 ps with placement parasitics after the tree. A second global route of
the same tree in a scratch folder (15 iterations, four threads), timed with
its parasitics before any repair, shows why: the select nets of the slices'
read data, buffered by placement into trees of up to 42 loads, reach the
drain's queue with slews near 2 ns.

.. code-block:: text

   u_buffer.u_slice7.data_held/QN -> place28108 (BUFx5, 42 loads, 122 fF)
     -> _139709_/A1 (AO22x1) slew 2003.9 ps, delay 1084.9 ps
     -> u_drain.u_queue.entry_data[0][685]/D      slack -965.4 ps
   max slew: _140800_/A1 2154.3 ps, _139709_/A1 2003.9 ps (limit 320)

These are the slew violations that the stage's repair answers with 2,674
buffers. The same repair in the scratch folder, timed on the unrepaired
route without a new one, left the crossbar's write data short instead:

.. code-block:: text

   wns max -469.74
   u_buffer.u_slice3.entry_data[1][49]/D          -469.7 ps
   u_buffer.u_slice7.entry_data[1][97]/D          -415.4 ps
   u_buffer.u_slice4.u_cell.u_ram/wd_in[45]       -407.3 ps
   max slew: clkbuf_leaf_161_clk_bank_regs/A 356.2 ps (limit 320), 53 pins over

So the long east-west nets of the write crossbar and the slices' read
selects are several hundred ps slower with global-route parasitics than the
placement estimate put them, and the flow's own stage, whose incremental
route after the repair was still running after two hours, is not expected to
close that. The next run has to give those nets upper layers or shorter
spans (layer assignment by length, a wire length limit in repair, or a
register stage in the crossbar) and be judged again at global route before
detailed routing starts.

The tree database holds 26 placement buffers whose only load was a scan
input that the new stitching moved, so they drive nothing. They are listed
for removal by an ECO on the routed database.

Not done in this run: timing after the global route's repair, detailed route, GDS, sign-off
run, flat timing, the trunk report and the IR split of the top. The picture
is ``doc/images/slb_top_place_r18.png`` (after placement).
