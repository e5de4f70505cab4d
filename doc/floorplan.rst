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
     - 4.0 um
     - west of each link RAM, for its 75 pins
   * - macro halo
     - 2.0 um
     - no standard-cell row within this distance of a macro or partition
   * - partition gap
     - 2.5 um
     - between neighbouring partitions, crossed only by the top's M7 straps
   * - north strip
     - 8.64 um
     - between the partitions and the core's north edge, for the hold
       buffers of the partitions' MAC-side pins, which crowded 4.32 um (R20)
   * - corridor
     - 20.0 um
     - between the cell macro row and the band's macros, so that east-west
       wires need not cross the macro row on M6 alone (R19)
   * - band margin
     - 1.2 um
     - between the frame banks' halo and the partitions
   * - egress strip
     - 10.0 um
     - east of the frame banks, for the egress registers
   * - routing allowance
     - 36.0 um
     - added to the band for the east-west wires (R18), 36.18 um on the row
       grid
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

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - core width
     - four bank pitches
     - 338.0 um
   * - cell macro row
     - cell macro height, flush with the core's south edge
     - 84.0 um
   * - band, least
     - corridor, frame bank of 46.8 um, two halos and band margin
     - 72.0 um
   * - band at 52%
     - grown until the top's cells fill 52% of the free rows
     - 86.58 um
   * - band, built
     - the band at 52% and the routing allowance
     - 122.76 um
   * - partition band
     - partition height and north strip
     - 88.29 um
   * - die
     - core and margins, the core height on the row grid
     - 340.16 x 297.27 um, 101,119 um2, 1.14 to 1

The values are those of run R24 at the frozen RTL, which R26 routed. The
top's netlist is far larger than the plan's first estimate (Irtysh-SLB plan,
Top size), so at its least height the band would hold the top well above
52%. We keep the macro row and the partitions fixed and let the band grow,
since each um of band adds a whole core width of rows. The script measures
the free rows after the taps are placed and repeats until the utilisation is
within one row of 52%. It then adds the routing allowance, and the rows are
35.2% used at the floorplan (R24) and 40.16% after the route (R26).

This misses the outline target. The specification asks for near 1.6 to 1
(1.5 to 1.7), at most 89,000 um2 of die and 52% of the rows at the top, and
the band floorplan gives 1.14 to 1, 101,119 um2 and 35.2%. Without the
allowance it would be 340.16 x 261.09 um (88,812 um2, 1.30 to 1), which did
not route (below). A centre column between banks 1 and 2, holding the link
RAMs and frame banks, met the outline at its floorplan (386.64 x 228.69 um,
88,420 um2, 1.69 to 1) but did not route with timing: its global route still
had 107 gcells of overflow after thirty rounds, with detours that put the
route's estimate at -2.4 ns (R27). The flow builds the band floorplan.

East-west wires
---------------

The partitions leave the top only M7, which is vertical, over a third of the
die, and the cell macros leave it only M6 over their row, so every east-west
wire uses the band. At 52% the top did not route (R13, R17): a global route
of R17's tree overflowed on M2, M4 and M6 while M5 was at 42% and M7 at 13%,
and most of the overflow lay in the macro row, where the eight slices' read
data head for the drain. With the routing allowance a global route of the
tree ended with 3 gcells of overflow after 15 rounds (R18). The corridor
below the link RAMs and frame banks keeps M2 and M4 free above the macro row
for the same wires (R19).

``flow/slb_top/route_trial.tcl`` counts the nets whose pins lie on both
sides of each vertical cut, every 8 um, and the horizontal tracks that cross
it. It was run on the centre column only (R27). The band floorplan's
placement has not been counted.

Macro placement
---------------

.. list-table::
   :header-rows: 1

   * - macros
     - place
     - orientation
   * - ``fakeram7_256x256`` (8)
     - one row on the south edge, slice 0 at the west, one 9.0 um channel west
       of each
     - R0, pins facing west
   * - ``fakeram7_256x32`` (8)
     - a cluster centred on the die's middle, above the corridor, slice 0 at
       the west, a 4.0 um channel west of each
     - R0, pins facing west
   * - ``fakeram7_64x256`` (2)
     - the band's east end above the corridor, bank 0 at the west, a 9.0 um
       channel between them and the egress strip east of them
     - R0, pins facing west
   * - ``slb_port`` (4)
     - the north band, port 0 at the west, each above its own bank
     - R0

Macros are snapped to 0.432 um in x, a common multiple of the site and the M5
track pitch, and to 0.048 um in y, the M4 track pitch of their pins. A
partition's pins then fall on the top's tracks. Snapping leaves the cell
macro channels between 8.65 and 9.09 um, the link RAM channels between 3.74
and 4.17 um, 9.09 um between the frame banks, the egress strip at 10.33 um
and the partition gaps between 2.27 and 2.70 um, all within the
specification's 12 um (R26 layout figures: 9.09 um for the cell macros, 2.70
to 10.33 um for the others).

The drain's list walk runs from a link RAM's read data through the next-cell
select to the address pins of all 16 buffer macros. The farthest cell macro
address pins (slice 0, near its north-west corner) lie about 160 um along x
and 45 um along y from the cluster's centre. From the outermost link RAM
(slice 7) to those pins the floorplan's coordinates give about 200 um along x
and 35 um along y, and the route was about 230 um in run R07, against the
200 um of the design review (Irtysh-SLB design review, DR-7).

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
- The SRAMs' supply pins are M4 bars, which the core grid's M5 stripes cross
  and connect.
- The via arrays from M6 to M7 and from M8 to M9 use cut pitches of 0.078 um
  and 0.114 um. The default arrays break the cut spacing of V6 and V8.
- Each rail is fed from bumps on a 50 um grid, one on every other M9 strap of
  that rail. A bump is entered as four points along the 12 um of strap under
  its 16 um pad. The floorplan writes the points to
  ``build/slb_top/power.toml``, which ``signoff/slb_top.power.toml`` copies.
- The IR drop budget is 0.5% inside a partition and 2.5% at the top. The
  sign-off ir check measures it. The partition meets it (R16, R25). The top
  misses it with 2.66% on VDD and 2.72% on VSS, worst at slice 5's link RAM
  (R26). The design review puts the cause in the upper grid and the 50 um
  bump grid (Irtysh-SLB design review, FR-6), and that fix is open.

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

The top's global route stage assigns layers by resistance, repairs slew,
capacitance and hold on the route's own parasitics, routes again in full and
repairs slew, capacitance and hold once more with an incremental route. The
detailed route then starts from that database. Setup is repaired only at the
clock stage.

Up to R26 the route also repaired setup, on the global route and again on a
pilot route (the detailed route's first passes, extracted), and an ECO
repaired the routed top on its own extraction and routed it again. The
global route's estimate reads some long nets far too fast (R24: -73.0 ps
extracted where the stage read +6.3 ps, endpoints up to 57 ps worse on the
slices' and frame banks' write data), which is why the pilot route and the
ECO were added. At R30's and R31's RTL, with about 4,300 failing endpoints
after the tree, the setup repair on the route did not end within a session
(R30's printed no iteration after its first in two hours), so no top at
those RTLs was routed. Those scripts are
kept in ``flow/slb_top/unused``, outside the build, and last ran at commit
75c73bd (R26). A top that meets setup at its clock stage with margin can
take them back.

