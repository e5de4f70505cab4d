R08: partition at RX_FIFO_DEPTH 8, and the first CI run from a clean clone
==========================================================================

The partition was synthesised and placed again with ``RX_FIFO_DEPTH`` 8
(commit "Partition: RX_FIFO_DEPTH 8, the depth nearest the planned 24,000
placed cells") and with the slicer's enable and backpressure levels staged
(commit "Slicer: stage the port enable and backpressure levels before the
decision").

.. code-block:: text

   cell area 3584.6 um2, outline 81.972 x 79.650 um
   utilisation 58.4% (floorplan)
   cells (no taps)      23427
   tap and end cells    1007
   utilisation          59.7% of 6184.6 um2 of rows
   setup WNS            0.8 ps
   setup TNS            0.0 ps

.. list-table::
   :header-rows: 1

   * - 
     - R07 (depth 6)
     - R08 (depth 8)
   * - synthesised cells
     - 21,405
     - 24,015
   * - placed cells with taps
     - 21,825
     - 24,434
   * - outline
     - 81.972 x 70.2 um
     - 81.972 x 79.65 um
   * - setup WNS, TNS (ps)
     - -35.7, -174
     - +0.8, 0
   * - SLVT share
     - 5.6%
     - 3.5%

The partition meets placed timing at the slow corner, and its placed size
(24,434 cells) is the nearest that ``RX_FIFO_DEPTH`` allows to the planned
24,000. The wake test at depth 8 measured 4 core cycles (5 with a late
capture), a writer-side peak of 5 of 8 entries and no stall.

The CI entry point (``.ci/run``, ``make -j 4 ci``) then ran in a clean clone
with an empty build folder and an empty ``HOME``, in 10 minutes:

.. code-block:: text

   PASS  bench        19 of 19 items passed, 130 s          (slb_top)
   PASS  coverage     3 of 3 items passed, 134 s
   PASS  mutants      2 of 2 items passed, 596 s
   PASS  bench        14 of 14 items passed, 68 s           (slb_port, through slb_top)
   PASS  sdc          21 of 21 items passed   (slb_port --early, placed)
   PASS  sdc          25 of 25 items passed   (slb_top --early, netlist)
   FLOORPLAN CHECK PASS slb_port
   FLOORPLAN CHECK PASS slb_top settings only

The lock check reads N/A in a clone that has no specification lock beside it.
