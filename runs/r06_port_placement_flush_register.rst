R06: partition placement with the flush time registered
=======================================================

The same floorplan and flow as R02, with the packer's flush time taken into a
local register (commit "Packer: register the flush time before its compare")
and the crossbar and drain changes of R04 elsewhere in the design.

.. code-block:: text

   cells (no taps)      20940
   utilisation          59.9% of 5430.4 um2 of rows
   setup WNS            -35.7 ps
   setup TNS            -173.8 ps
   input to register: slack (ps), cells on the path, start, end
      -35.7  14  cfg_backpressure  u_slicer.u_credit.committed[10]$_SDFFE_PN0P_/D
   register to register
      158.6  12  u_packer.idle_cycles[0]  u_packer.place_keep[2]

.. list-table::
   :header-rows: 1

   * - 
     - R02
     - R06
   * - WNS (ps)
     - -98.0
     - -35.7
   * - TNS (ps)
     - -4,575
     - -174
   * - worst start point
     - ``cfg_flush_cycles``
     - ``cfg_backpressure``

The partition is now within the 45 ps that placement may leave for the tree
and routing to recover. The remaining misses start at the ``cfg_backpressure``
pin and end in the credit counter, the same kind of path as before: a
configuration level from the top that enters deep logic after the 527 ps the
top keeps. Register-to-register paths have 158 ps of slack. No setup repair
was run (repair_design only).
