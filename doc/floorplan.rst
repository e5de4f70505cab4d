Irtysh-SLB floorplan
====================

The die follows the data flow from north to south. The four port partitions
stand in a band along the north edge, each straight below its MAC pins. The
eight cell macros stand in one row on the south edge, and the top logic fills
the band between them, with the link RAMs at its middle and the frame banks at
its east end beside the egress pins. Every size below is computed by the
floorplan scripts from the synthesised netlist and a few named margins, so
the outline follows the measured cell area.

Margins
-------

These are the only sizes that the scripts take as given. Everything else is
derived from them and from the macro and cell areas.

.. list-table::
   :header-rows: 1

   * - margin
     - value
     - reason
   * - cell macro channel
     - 9.0 um
     - west of each cell macro, where its 523 pins face. It holds their hold
       buffers and the escape on M3, M5 and M7
   * - link RAM channel
     - 3.2 um
     - west of each link RAM, for its 75 pins; the centre column's width
       less four link RAMs, divided by four
   * - macro halo
     - 2.0 um
     - no standard-cell row within this distance of a macro or partition
   * - partition gap
     - 2.5 um
     - between neighbouring partitions, crossed only by the top's M7 straps
   * - north strip
     - 8.64 um
     - between the partitions and the core's north edge, for the hold
       buffers of the partitions' MAC-side pins, which crowded 4.32 um (R20).
       A soft blockage keeps global placement out of it (R27)
   * - core margin
     - 1.08 um
     - between die and core on every side, at both levels

Partition
---------

The partition is sized first, because the top places it as a fixed block.

- The cell area is measured after the scan flops are swapped in, so that it
  includes scan. At ``RX_FIFO_DEPTH`` 8 it is 3,585 um2 (24,015 cells from
  synthesis, run R08).
- At 58% utilisation this needs 6,180 um2 of core.
- The width is set by the bank below the partition. Two cell macros of
  33.25 um with their 9.0 um channels give a bank pitch of 84.5 um, and the
  partition takes the pitch less the 2.5 um gap, 82.0 um, which rounds down to
  81.972 um on the site grid.
- The height is the core area over the core width plus the margins, rounded up
  to whole rows. This gives 79.65 um (70.2 um at depth 6, run R07).

MAC pins (``rx_*``) are on the north edge. Every other pin (``cw_``, ``cr_``,
``cfg_``, ``st_``, the clock, the reset and the test pins) is on the south edge,
facing the top logic. Pins on these edges are on M5, and the pin order along
each edge follows the placement. Signals route on M2 to M6.

The partition grid has M1 and M2 rails and M5 and M6 stripes at a 5.4 um
pitch. Its M6 stripes are its supply pins, on which the top's M7 straps land.

Top outline
-----------

The top has a centre column between banks 1 and 2. Banks 0 and 1 stand west
of it and banks 2 and 3 east of it, each below its partition. The column
holds the eight link RAMs in the macro row and the two frame banks between
partitions 1 and 2, so that the banks' read data, the list walk and the drain
meet at the middle of the die from both sides.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - bank pitch
     - two cell macros of 33.25 um with their 9.0 um channels
     - 84.5 um
   * - centre column
     - a frame bank of 33.25 um, its 9.0 um pin channel and two halos
     - 46.25 um
   * - core width
     - four bank pitches and the centre column, on the site grid
     - 384.48 um
   * - cell macro row
     - cell macro height, flush with the core's south edge
     - 84.0 um
   * - band
     - grown until the top's cells fill 52% of the free rows
     - 53.81 um
   * - partition band
     - partition height and north strip
     - 88.29 um
   * - die
     - core and margins
     - 386.64 x 228.42 um, 88,316 um2, 1.69 to 1

The values come from the floorplan of run R27 at the netlist of commit
d56de05. The floorplan script measures the free rows after the taps are
placed and grows the band until the top's cells and taps fill 52% of them
(52.0% of 25,232 um2). We measure the specification's utilisation there, on
the netlist with its scan flops and before any placement buffer, repair or
tree. The same cells fill 57.6% of the rows after placement and repair in
R27, and the routed figure is reported beside the floorplan figure by
``make floorplan-targets``.

The width sets the ratio, since the height follows from 52%. Without the
centre column the banks alone give 340.16 um, and at 52% the die was 340.16
x 261.09 um, 1.30 to 1 (R24). The column's link RAMs and frame banks left
the band, which is why the band is now 53.81 um against 86.58 um at 52% in
R24. A wider column (four link RAMs with 4.0 um channels, 49.44 um) gave
1.716 to 1, which no height within 89,000 um2 brings under 1.7, so the link
RAM channels take what the frame bank leaves (3.2 um).

East-west wires
---------------

The partitions use M2 to M6 over a third of the die's height, and the SRAMs
block M2 to M4 over their row, so every east-west wire crosses a vertical
cut on M2 or M4 in the band or on M6 over the macro row and band.
``flow/slb_top/route_trial.tcl`` counts the nets whose pins lie on both
sides of each cut, every 8 um, and the horizontal tracks that cross it. On
R27's placement:

.. list-table::
   :header-rows: 1

   * - cut
     - nets across
     - M2 tracks
     - M4 tracks
     - M6 tracks
   * - x = 17 um, bank 0
     - 1,233
     - 1,739
     - 1,304
     - 2,290
   * - x = 129 um, bank 1
     - 3,412
     - 4,072
     - 3,054
     - 2,290
   * - x = 193 um, centre column
     - 2,987
     - 3,685
     - 2,763
     - 3,535
   * - x = 257 um, bank 2
     - 3,231
     - 1,739
     - 1,304
     - 2,290
   * - x = 353 um, bank 3
     - 1,289
     - 1,739
     - 1,304
     - 2,290

Cuts through a cell macro channel count M2 and M4 over the macro row too
(the 4,072 and 3,054 at x = 129 um). With the global route's adjustments
(M2 0.3, M4 0.15, M6 0.1) a cut between channels has about 4,390 tracks for
up to 3,400 nets, before the band's local wiring. At the centre cut the
nets are the crossbar's port data to the slices (1,101), the bank read
registers into the drain's queue (230), the builder's write data to frame
bank 1 (222), the egress ring to the egress pins (183) and the sender to the
ring (91); the rest are local and control nets. The port data are the one
large flow that no placement shortens: each port's head cell goes to all
eight slices. R26's placement was not counted this way.

Macro placement
---------------

.. list-table::
   :header-rows: 1

   * - macros
     - place
     - orientation
   * - ``fakeram7_256x256`` (8)
     - one row on the south edge, slices 0 to 3 west of the centre column and
       4 to 7 east of it, one 9.0 um channel west of each
     - R0, pins facing west
   * - ``fakeram7_256x32`` (8)
     - two rows of four in the centre column's macro row, slices 0 to 3 in
       the lower row, a 3.2 um channel west of each
     - R0, pins facing west
   * - ``fakeram7_64x256`` (2)
     - stacked between partitions 1 and 2, bank 1 at the core's north edge,
       a 9.0 um channel west of them
     - R0, pins facing west
   * - ``slb_port`` (4)
     - the north band, port 0 at the west, each above its own bank
     - R0

Macros are snapped to 0.432 um in x, a common multiple of the site and the M5
track pitch, and to 0.048 um in y, the M4 track pitch of their pins. A
partition's pins then fall on the top's tracks. Snapping leaves the cell
macro channels between 8.65 and 9.09 um, the link RAM channels between 2.87
and 3.47 um and the frame banks' channel at 9.18 um, all within the
specification's 12 um (R27 floorplan).

The link RAM channels are too narrow for rows, and the hold buffers of the
link RAM inputs stand on the band's floor above them. With the frame banks
at the middle, the egress ring was placed beside them, and ``eg_data`` missed
its output budget by 165 ps at R27's first placement. A region for the
ring's flops at the band's east end was tried: global placement ignored it
and the legaliser kept the egress port buffers out of it (DPL-0036), so it
was taken out. That path is open.

The north strip above the partitions holds rows for the hold buffers of the
partitions' MAC-side pins. At R27's first placement the placer filled it
with 8,800 cells of band logic (5,877 logic cells, 1,739 buffers, 936 drain
flops), whose wires crossed the partitions on M7 alone and crowded the
strip's few horizontal tracks. A soft blockage over the strip keeps global
placement out of it, and repair still places its buffers there.

The drain's list walk runs from a link RAM's read data through the next-cell
select to the address pins of all 16 buffer macros. From the column the
farthest cell macro address pins (slice 0) lie about 170 um along x.

Pins
----

.. list-table::
   :header-rows: 1

   * - pins
     - side
     - layer
   * - MAC port p (``rx_*p``)
     - north, each exactly above the partition pin that it feeds
     - M5
   * - ``clk_core``, ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n``
     - west, the lowest 4 um of the band
     - M4
   * - AXI4-Lite (``s_axi_*``)
     - west, above the clocks up to 12 um below the partitions
     - M4
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west, the top 12 um of the band
     - M4
   * - egress (``eg_*``)
     - east, over the height of the band
     - M4

Pins on the west and east edges stand at least two tracks apart: on the next
track, ``rst_cfg_n`` came too close to ``clk_cfg``, whose non-default rule
doubles the spacing (R24).

The MAC inputs have no port buffer at the top, since each partition buffers
its own pins and 1,320 top buffers crowded the strip above the partitions
(R18). The four ``rx_ready`` outputs keep their top buffers, so that no port
of the top meets a partition pin directly (the sign-off electrical check).

Power grid
----------

The top repeats the partition grid on M1 to M6 outside the partitions, and
adds straps above it.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of a VDD and VSS pair
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
   * - M8
     - horizontal
     - 1.6 um
     - 25 um
   * - M9
     - vertical
     - 1.6 um
     - 25 um

- The M7 straps cross the partitions and connect to their M6 supply pins.
- The grid's M1 to M6 shapes keep a 2 um halo clear around each partition,
  the halo in which the rows are cut. Stopped at a partition's edge, the M5
  stripes ended 0.16 um above its north pins, which sit on every other M5
  track; nets from pins under a stripe could then neither leave on M5 nor
  turn onto M4, and the detailed route left 70 violations and one short
  there (R20, R24).
- The via arrays from M6 to M7 and from M8 to M9 use cut pitches of 0.078 um
  and 0.114 um. The default arrays break the cut spacing of V6 and V8.
- Each rail is fed from bumps on a 50 um grid, one on every other M9 strap of
  that rail. A bump is entered as four points along the 12 um of strap under
  its 16 um pad. The floorplan writes the points to
  ``build/slb_top/power.toml``, which ``signoff/slb_top.power.toml`` copies.
- The IR drop budget is 0.5% inside a partition and 2.5% at the top. The
  sign-off ir check measures it (R16 and R25 for the partition, R26 for the
  top: 2.66% on VDD and 2.72% on VSS, worst at a link RAM whose M4 bars met
  only two core M5 stripes a rail).
- Over the SRAMs the M5 stripes stand at a 1.8 um pitch, three times the
  core grid's, with their own connections to M4 and M6. A link RAM then
  meets three to five stripes a rail and a cell macro about 18. No signal
  crosses the macro row on M5, so they cost no routing there.

Scan
----

Plain flops are swapped for SDFH scan flops right after the netlist is read,
so the outline, placement and timing include scan. Flops of ``slb_sync`` and
``slb_reset_sync`` instances (names ``u_*_sync.stage*`` and
``u_*reset*.stage*``) are never swapped. After the first global placement the
chains are stitched by location, one for each clock domain, with the ungated
flops at the tail. At the top, the clock stage stitches the ``clk_core`` chain
again before the trees are built, region by region (bank, drain, ungated), so
that it crosses between gated trees twice. Stitched by location alone it
crossed about a thousand times, and each crossing missed hold at FF by up to
127 ps (R17).

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - domain
   * - partition
     - 0
     - ``clk_core``
   * - partition
     - 1
     - ``rx_clk``
   * - top
     - 8
     - ``clk_core``
   * - top
     - 9
     - ``clk_cfg``

Routing
-------

The top's global route stage assigns layers by resistance, repairs on the
route's own parasitics, routes again in full and repairs once more with an
incremental route (R24). Its estimate still read some long nets far too
fast: on R24's routed top the extraction gave -73.0 ps at SS where the stage
had read +6.3 ps, and 300-path lists of both showed endpoints up to 57 ps
worse on the slices' write data and the frame banks' write data, while the
median endpoint was 7 ps better.

A repair on the routed database with a detailed route of the touched nets
was tried on R24's layout and stopped after 20 minutes, because its log
seemed to show the router still setting up its guides at 37 GB. OpenROAD
writes its log in blocks, though: a stack trace of the pilot route below,
whose log showed the same, found it routing its first pass. So that trial
may well have been routing, and it was not run again. The top has a pilot
route instead, which adds one pass of the router rather than a second
detailed route of the touched nets: the
first pass of the detailed route from the global route database, extracted
and written as SPEF. The detailed route stage loads the global route
database again, reads that SPEF for each corner, repairs slew, capacitance,
setup and hold on it, routes the changed nets incrementally in the global
router, and then routes in detail.

An ECO on the routed database was tried again in R26, with the partition's
corrected views, on R25's routed top: the repair on the route's own
extraction went from -100.1 ps and hold -18.2 ps to +10.1 ps and hold +6.8
ps (new nets read without wires), and the wires of the 1,175 changed nets
were removed. The detailed route of those nets did not keep the other wires
as they were: its first pass reached 4,176,975 violations and it crashed
after 32 minutes (``checkConnectivity break``). The ECO repair now removes
every signal wire, so that the ECO route is a whole detailed route from the
repaired guides, and the final stage starts from it. On R26's rebuilt top
it repaired setup at SS from -61.6 to -10.5 ps and hold from -9.9 ps to met,
and routed with 0 violations in 52 minutes.

