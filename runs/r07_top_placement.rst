R07: both levels placed on the designed floorplan
=================================================

The flow took both levels through detailed placement with timing repair at
the slow corner (ideal clocks, placement parasitics, 5% OCV, the func SDC).
The partition is from the RTL of 18:36 (flush time registered) and the top
from the RTL of 18:42, before the buffer's write stage and the slicer's
staged levels. Figures that cross the fakeram views rest on their typical
view with a 10% derate, and are estimates.

.. list-table::
   :header-rows: 1

   * - 
     - ``slb_port``
     - ``slb_top``
   * - outline
     - 81.972 x 70.2 um
     - 340.16 x 226.26 um (1.50 to 1)
   * - placed cells
     - 20,940 and 885 taps
     - 80,369 and 7,426 taps, 22 macros
   * - cell area, utilisation
     - 3,250 um2, 59.9%
     - 10,836 um2, 64.0% of rows
   * - scan flops
     - 4,267
     - 7,802
   * - SLVT share
     - 5.6%
     - 11.2%
   * - setup WNS, TNS
     - -35.7 ps, -174 ps
     - -519.6 ps, -1,924 ns
   * - run time, 4 threads
     - about 5 minutes
     - about 36 minutes

The top's worst paths, all deep logic that crosses the die:

.. code-block:: text

   -520  u_buffer.u_xbar.read_slot[3] -> u_slice0.u_cell.u_ram/wd_in     16-22 cells
   -485  u_slice4.u_link.u_ram/rd_out[8] -> u_slice7.u_cell.u_ram/addr_in  17 cells, about 230 um
   -479  u_rst_core_sync.stage2 -> u_xbar.buffer_data                       15 cells
   -476  u_drain.u_queue.head_select -> u_frame1.u_ram/wd_in              27-29 cells
   -292  eg_ready -> u_drain.u_skid.stage_data                            10 cells

What followed:

- The buffer's write data and address paths got a write stage beside each
  slice (commit "Buffer: a write stage beside each slice"); unplaced, the
  cell macro pins went from -92 to +555 ps. The allocation path (-516 ps
  unplaced) is being pipelined.
- The drain's frame builder (27 to 29 cells) is being retimed.
- The drain walk's loop (-485 ps) runs about 230 um, over the plan's 200 um,
  and through 17 cells, where the plan allows a few gates. It is not solved.
- ``eg_ready`` reaches 768 skid flops through a deep buffer tree after its
  445 ps input budget. It is not solved.

Only the worst paths of the top were repaired (``-repair_tns 0``), because a
full repair had not finished one pass in 7 minutes. 169 slew violations remain
at the top (worst 389 ps against 320 ps). Hold, IR drop, routability of the
macro channels and the scan chains themselves were not analysed.

The picture of the top is ``doc/images/slb_top_place.png``, of the partition
``doc/images/slb_port_place.png``.
