R10: the top placed with the session's last RTL
===============================================

The same flow as R07, on the RTL of R09: the buffer's write stages and
allocation pipelining, the drain's two-stage builder, the per-block core
reset register and the depth-8 partitions. Ideal clocks, placement
parasitics, 5% OCV, the func SDC; figures through the fakeram views rest on
their typical view with a 10% derate and are estimates.

.. code-block:: text

   die 340.16 x 247.59 um, bank pitch 84.50 um, band 77.38 um
   utilisation 52.2% of 20950.5 um2 of rows          (floorplan)
   cells (no taps)      88400
   tap and end cells    7800
   scan flops           11607
   SLVT cells           10525 (11.9%)
   utilisation          59.2% of 20950.5 um2 of rows
   setup WNS            -225.5 ps
   setup TNS            -481990.0 ps
   -225.5  23  u_buffer.u_list_mgr.freed_cell[8] -> u_drain.u_queue.entry_break[1]
   -221.1  22  u_buffer.u_list_mgr.freed_cell[8] -> u_buffer.u_slice7.u_cell.u_ram/addr_in[2]
   -218.4  20  u_buffer.u_list_mgr.freed_cell[8] -> u_buffer.u_slice0.stage_data[24]
    -78.3   9  eg_ready -> u_drain.u_skid.stage_data[0][471]
    -88.8   8  u_rst_core_sync.stage2 -> eg_valid

.. list-table::
   :header-rows: 1

   * - 
     - R07
     - R10
   * - setup WNS (ps)
     - -519.6
     - -225.5
   * - setup TNS (ns)
     - -1,924
     - -482
   * - placed cells with taps
     - 87,795
     - 96,200
   * - die
     - 340.16 x 226.26 um (1.50:1)
     - 340.16 x 247.59 um (1.37:1)
   * - scan flops
     - 7,802
     - 11,607

The write stages removed the write-data and address paths of R07, and the
drain's builder no longer appears among the worst paths. What remains:

- The worst paths start at the list manager's registered drain read
  (``freed_cell``), the buffer's view of which cell the drain read in the
  cycle before, and run 20 to 23 cells into the drain's queue, the slice
  stages and the cell macro addresses. The read address is a fan-out of one
  register to all slices and both blocks across the band.
- ``eg_ready`` still reaches the skid buffer's stage data through 9 cells
  after its 445 ps input budget (-78 ps).
- ``eg_valid``'s reset gating runs 8 cells from the core reset synchroniser
  to the east edge (-89 ps).

The growth of the top (write stages, 2,400 more flops) grew the logic band
from 65.5 to 77.4 um at 52%, so the outline is now 1.37 to 1 against the
specification's 1.6 to 1. Fifteen slew violations remain after repair (worst
451 ps against 320 ps). Hold, IR drop, routability and the clock trees were
not analysed. The picture is ``doc/images/slb_top_place.png``.
