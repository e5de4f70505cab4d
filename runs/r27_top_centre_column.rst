R27: the partition under the corrected limits, and a centre column floorplan for the top
========================================================================================

The limits were corrected at RTL freeze: planned cells of 82,000 for the top
and 24,000 for the partition, IR shares of 0.5% in the partition and 2.5% at
the top, and die area goals of 6,530 and 89,000 um2. The top's outline of
R26 (340.16 x 297.27 um, 101,119 um2, 1.14 to 1) misses the new area goal,
and its band holds 36 um more than 52% needs, because at 52% the global
route overflowed on the horizontal layers (R17, R18, R22). This run
re-signs the partition under the new limits, redesigns the top's floorplan
around a centre column, and judges it by a global route of its placement.

The partition under the new limits
----------------------------------

The machine was replaced before this run, so both levels were built again
from the committed files (``make port-route views``, eight threads). The
partition's whole ``signoff run signoff/slb_port.toml -j 4 --record``:

.. code-block:: text

   PASS  size         2 of 2 items passed, 26 s
   PASS  ir           2 of 2 items passed, 635 s
   PASS  slack        36 of 36 items passed, 299 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS slb_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The 15 figures written are those of R25, unchanged in ``runs/signoff.csv``.
A later rebuild of the partition (a shared margins file had changed) gave
the same ``final.odb`` and ``final.gds``, byte for byte, as the run's
inputs.

The centre column
-----------------

Banks 0 and 1 stand west of a column at the middle of the die and banks 2
and 3 east of it, each below its partition. The column holds the eight link
RAMs in two rows of four in the macro row and the two frame banks stacked
between partitions 1 and 2 (doc/floorplan.rst). The band between the macro
row and the partitions is sized for 52% of the free rows, as before.

.. list-table::
   :header-rows: 1

   * -
     - R26
     - R27
   * - die
     - 340.16 x 297.27 um
     - 386.64 x 228.69 um
   * - area
     - 101,119 um2
     - 88,420 um2
   * - aspect
     - 1.14 to 1
     - 1.69 to 1
   * - band
     - 122.76 um (86.58 at 52%)
     - 54.15 um
   * - rows filled at the floorplan
     - 35.2% (R24)
     - 52.0% of 25,244 um2

The die width is four bank pitches and the column (46.25 um, a frame bank
with its pin channel and halos). A first try with four link RAMs on 4.0 um
channels gave a 49.44 um column and 1.716 to 1, which no height within
89,000 um2 brings under 1.7.

East-west wires and the first placement's global route
------------------------------------------------------

``flow/slb_top/route_trial.tcl`` counts, on a placed top, the nets whose pins
lie on both sides of each vertical cut (every 8 um) and the horizontal
tracks that cross it, then routes the placement globally with the global
route stage's layers and adjustments and no repair. On the first placement
(a scratch build with the partition's placed views, commit d56de05 less the
egress ring change) the cuts read (doc/floorplan.rst has the table):

.. code-block:: text

   x_um      M2     M4     M6  wires
   17.1    1739   1304   2290   1233
   129.1   4072   3054   2290   3412
   193.1   3685   2763   3535   2987
   257.1   1739   1304   2290   3231
   353.1   1739   1304   2290   1289

A route with three congestion rounds (plain, 3 min 40 s) ended so:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              821767        479484           58.35%             5 /  1 / 10748
   M3             1172810        625990           53.38%             1 /  7 / 30645
   M4             1016129        601074           59.15%             6 /  0 / 13382
   M5             1346795        406511           30.18%             1 /  4 / 7330
   M6             1323532        806147           60.91%             5 /  0 / 8239
   M7             1339001         96218            7.19%             0 /  3 / 132
   Total          7020034       3015424           42.95%            18 / 15 / 70476

The congestion report's gcells, summed in 25 um bins, put almost all of the
overflow over the partition band, not in the band between the macro row and
the partitions (horizontal overflow by row of bins, y from the die's south
edge):

.. list-table::
   :header-rows: 1

   * - bins at y
     - horizontal overflow
     - vertical overflow
   * - 225 um to the north edge (north strip)
     - 673
     - 0
   * - 200 to 225 um (partitions and north strip)
     - 7,053
     - 3,995
   * - 175 to 200 um (partitions)
     - 4,775
     - 3,954
   * - 150 to 175 um (partitions)
     - 1,430
     - 3,434
   * - 125 to 150 um (band top, partitions' foot)
     - 148
     - 1,633
   * - 0 to 125 um (macro row and band)
     - 501
     - 0

These sums count the report's overflow per gcell (27,596 in all), which is
less than the router's total of 70,476 over layers.

The placer had filled the north strip with 8,800 cells of band logic (5,877
logic cells, 1,739 placement buffers, 936 drain flops, 234 register flops),
whose wires crossed the partitions on M7 alone and crowded the strip's
horizontal tracks. A soft blockage over the strip keeps global placement
out of it, and the rows stay for the hold buffers that repair places later.

The same placement also missed timing badly, at -168.7 ps after the
placement's repair (TNS -64,137 ps): ``eg_data`` at -164.7 ps (the egress
ring was placed beside the frame banks at the middle, 190 um from the east
pins), frame bank 0's write data at -123.8 ps, and slice 5's cell macro
address at -125.3 ps (the list walk). A region holding the ring's flops at
the band's east end was tried in the first run of the flow: global
placement ignored it and the legaliser failed on 25 egress port buffers that
it kept out of the region (DPL-0036), so it was taken out again.

The second placement: the north strip blocked
---------------------------------------------

With the soft blockage over the north strip (commit 7e1b052's floorplan
script; the flow's own ``make build/slb_top/final.gds`` run, eight threads),
the placement left 15 cells in the strip (9 logic cells, 4 input buffers, 2
placement buffers) and 1,779 in the channels beside the frame banks. The
placement's repair ended at WNS -95.5 ps and TNS -4,623 ps, against -168.7
ps and -64,137 ps with the strip open.

The same three-round global route of that placement:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              825212        400308           48.51%             4 /  0 / 1556
   M3             1179241        503828           42.72%             1 /  3 / 25
   M4             1019558        507298           49.76%             4 /  0 / 2555
   M5             1257138        338287           26.91%             1 /  4 / 33
   M6             1325495        784905           59.22%             4 /  0 / 1916
   M7             1344083         84548            6.29%             0 /  1 /  6
   Total          6950727       2619174           37.68%            14 /  8 / 6091

The overflow fell from 70,476 to 6,091, and what is left is horizontal
(M2, M4 and M6) in the band and over the macro row of banks 1 and 2 and the
centre column (x = 75 to 275 um), where the east-west count is highest. The
cuts on this placement read 3,005 nets at x = 129 um, 2,885 at the centre
and 3,022 at x = 257 um. The picture is the router's congestion map
(``doc/images/slb_top_r27_route_trial.png``, all layers, red over the
macros and partitions where their blockages take the tracks).

.. image:: ../doc/images/slb_top_r27_route_trial.png

The clock stage on the centre column
------------------------------------

Each lone flop now takes its own branch buffer from the regions' root and is
delayed to the ungated flops' mean: the bank's enable flop, which R26
clocked at its gate's input (275.2 ps against a latest flop of 655.4 ps),
the drain's enable flop, and both stages of the egress reset synchroniser
(R26: port skew 69.9 ps and clock slew 120.7 ps at TT there). A first run of
the stage stopped with ODB-1200 on a two-pin insertion at the synchroniser;
each pin now gets its own buffer. The stage's own figures with placement
parasitics at SS:

.. code-block:: text

   [INFO FLW-0045] bank gate at 193.3 89.1, drain gate at 280.3 118.9
   [INFO FLW-0044] partitions delayed by 7 buffers: 568.3 -> 689.6 ps (target 691.9 ps)
   [INFO FLW-0044] bank delayed by 4 buffers: 625.8 -> 691.1 ps (target 691.9 ps)
   [INFO FLW-0044] drain delayed by 0 buffers: 685.9 -> 685.9 ps (target 691.9 ps)
   [INFO FLW-0044] ungated delayed by 16 buffers: 394.5 -> 686.5 ps (target 691.9 ps)
   [INFO FLW-0046] bank_enable$_SDFF_PN1_/CLK delayed by 21 buffers: 677.5 ps, ungated flops 686.5 ps
   [INFO FLW-0046] drain_enable$_SDFF_PN1_/CLK delayed by 17 buffers: 692.6 ps, ungated flops 686.5 ps
   [INFO FLW-0046] u_rst_egress_sync.stage1$_DFF_PN0_/CLK delayed by 18 buffers: 693.1 ps, ungated flops 686.5 ps
   [INFO FLW-0046] u_rst_egress_sync.stage2$_DFF_PN0_/CLK delayed by 18 buffers: 693.7 ps, ungated flops 686.5 ps
   [INFO FLW-0041] clk_cfg delayed by 31 buffers: clk_core 687.6 ps, clk_cfg 676.6 ps at slb_regs

The lone flops now sit within 7 ps of the ungated mean, but every region
balances at about 690 ps, against R26's 561 to 579 ps and the plan's 540 ps
mean. The bank gate's input arrives at 315.8 ps (budget 320 ps: 250 to the root and 70 on to a gate),
so the trunk holds its budget; the trees below the gates take about 370 ps
against 225. The drain region now runs from the frame banks at the middle to
the egress pins in the east, 4,811 flops about its gate at (280.3, 118.9),
and it is the latest region before any delay; the bank region holds 9,711
flops across the whole width. The partitions' flops (568.3 ps) and the
ungated flops (394.5 ps) are delayed to them. The clock targets are missed
by about 95 ps of insertion; the spread over every flop is not measured
here, since the stage reports means. After the stage's repair setup reads
WNS -97.8 ps (TNS -73,304 ps), and hold repair placed 6,823 buffers on 5,464
endpoints.

The picture of the top after the clock stage (``make
build/slb_top/summary.png``'s script on ``4_cts.odb``) shows the
partitions, the macros, the placement density and the trunk and branch
nets as lines from driver to load, since they are not routed yet:

.. image:: ../doc/images/slb_top_r27_clock_stage.png

The same placement routed with thirty rounds (plain, without the timing
and resistance terms, four threads, 1 h 58 min) ends with 107 gcells of
overflow, at most one a gcell:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              825212        463466           56.16%             1 /  0 / 12
   M3             1179241        686999           58.26%             1 /  1 /  4
   M4             1019558        581146           57.00%             1 /  0 / 35
   M5             1257138        575540           45.78%             0 /  1 /  1
   M6             1325495        747290           56.38%             1 /  0 / 53
   M7             1344083        232822           17.32%             0 /  1 /  2
   Total          6950727       3287263           47.29%             4 /  3 / 107

So the band at 52% nearly routes on the centre column, where the old
floorplan's band at 52% overflowed (R22) and needed 36 um more (R18: 3
gcells after 15 rounds). The price is in the detours: the placement's
estimate on that route reads WNS -2,377.9 ps and TNS -8,810,631 ps, the
router having pushed the band's middle east-west nets around the
congestion (the three-round route read -152.7 ps). This is the design
review's FR-1: the worst cuts run near full, and a floorplan that routes
only by detours does not meet timing. The flow's own global route stage
(timing and resistance terms, repair on its route) was running on the
clock stage's database at the end of this run and had not reported.

What was not done
-----------------

- The redesigned top was not routed in detail, so none of the sign-off
  checks of the top ran on it, nor the project's own scripts that need a
  routed top (flat timing, clock targets, trunk report, layout figures, IR
  split, scan shift). The pending rows keep R26's routed figures and say
  so.
- The design review's findings FR-1 (east-west tracks), FR-2 (pin escape),
  FR-3 (list walk), FR-5 (clock pins at the corner) and FR-6 (IR upper
  grid) are open.
- The egress output path (``eg_data`` from the egress ring beside the frame
  banks to the east pins) missed its budget at placement and has no fix.
- The line-rate run with one-beat packets fails on this RTL; coverage and
  mutants cannot run while it fails.
- CI passed at commits ad17632 and 155f2d2 (``.ci/run`` with an empty HOME
  on a clean clone, about 10 minutes); later commits change records only.
