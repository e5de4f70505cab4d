R02: partition placement
========================

The partition was floorplanned at 58% utilisation (81.972 x 70.2 um, its
width set by the bank pitch below it), scan flops swapped in (2,283 on
``clk_core``, 1,976 on ``rx_clk``, 34 synchroniser flops kept off the
chains), placed timing-driven, repaired and legalised.

.. code-block:: text

   cells (no taps)      20905
   utilisation          59.7% of 5430.4 um2 of rows
   setup WNS            -98.0 ps
   setup TNS            -4574.7 ps
   input to register: slack (ps), cells on the path, start, end
      -98.0  15  cfg_flush_cycles[1]  u_packer.place_keep[4]$_SDFFCE_PN1P_/D

Every failing endpoint starts at ``cfg_flush_cycles``. The partition's budget
for ``cfg_`` inputs leaves 362 ps after the top's share, and the flush compare
then runs 15 cells into the packer's placement registers. We now take the
flush time into a local register before the compare (commit "Packer: register
the flush time before its compare"), which removes the input from these paths.
Register-to-register paths had at least 133 ps of slack.

.. list-table::
   :header-rows: 1

   * - 
     - before
     - after
   * - WNS (ps)
     - -98.0
     - not yet re-placed
